Bus plan of cdf_emulator
========================

Each lane of ``cdf_emulator`` is a band that runs from west to east, lane 0
in the north half and lane 1 in the south half. A symbol enters at the west
pins, is adapted beside the lane's macro row and leaves as a cost message at
the east pins, so a lane's registers and the buses between them line up
along its band. This page places every register group of the pipeline in an
x window and a half of the core, and gives every bus its layers. Each window
comes from the floorplan and the wire budget, not from a placement.

The tables under Lane 0 and Lane 1 are the plan itself.
``scripts/check_bus_plan.tcl`` reads them from this page and holds a placed
or routed database to them (``make check-bus-plan``), so a window or a layer
is changed here and nowhere else.

The floorplan along the band
----------------------------

All coordinates are in um from the die's lower left corner. The core runs
from x 2.16 to 308.34 and from y 2.16 to 104.22, and the centre line between
the halves is at y 53.19.

.. list-table:: Regions along the band
   :header-rows: 1
   :widths: 24 18 58

   * - region
     - x (um)
     - contents
   * - saved store column
     - 2.2 to 62.1
     - the four saved-store macros, which block M1 to M4
   * - west gap
     - 62.1 to 92.1
     - each lane's port rows (intake, credit counter, ready) in front of its
       west pins, the copy datapath and the host interface
   * - macro rows
     - 92.1 to 192.8
     - each lane's eight register files along its long edge, with the band
       between the rows (y 35.8 to 70.6) holding the update loops
   * - east region
     - 192.8 to 308.3
     - the cost generators and the queues, with each lane's queue head
       rows at the core edge

Each row of register files has four pin channels, at x 100.5 to 106.7, 126.4
to 132.6, 152.3 to 158.5 and 178.3 to 184.5. The middle two belong to the
sixteen-symbol store, which supplies fifteen of the sixteen probabilities.

The pins stand in front of their lanes. Lane 0's 26 west pins span y 72.4 to
84.5 and lane 1's y 21.4 to 33.4, both over the saved store. Lane 0's 206
east pins span y 54.0 to 103.2 and lane 1's y 2.9 to 52.2. The north pins
(AHB-Lite, resets and scan) run from x 64.1 to 115.0 over the west gap, and
``core_clk`` enters at x 155.2.

Wire budget
-----------

The core cycle leaves about 1,150 ps from register to register at SS (Plan
of cdf_emulator, Budgets). Buffered M6 costs about 0.81 ps per um, so a
whole cycle of wire is about 1,400 um, more than four times the block's
length. Wire alone therefore sets no window. It matters only where the logic
already takes most of the cycle, and in this block that is the read path:
the macro read, the read and forward selects and the update leave about 80
ps, or about 100 um of wire, between a macro's pins and the update register.
The port paths have 760 ps (west) and 560 ps (east) inside the block, so
they are not bound by distance either.

The windows thus follow what each group connects to. A group that feeds a
port or the macros stands beside them. A group whose neighbours are all in
one region gets that region, so it can be placed freely there but fails the
check if it drifts into another one.

Where each group stands
-----------------------

**Port registers.** The placement stage holds each lane's intake register,
credit counter and ready register (``u_laneN.intake_word*``,
``u_laneN.event_accepted*``, ``u_laneN.u_intake.*``) in rows in a box in the
west gap, and each lane's queue head (``costN_data*``,
``u_laneN.u_queue.head_valid*``) in a box at the east core edge. A box is 12
um deep, from the saved store's halo (x 63.6 to 75.6) or from the core edge
(x 296.3 to 308.3), and spans the lane's pins in y plus 4 um, clipped to the
lane's half. These windows are the boxes. The intake then sits 64 to 76 um
from its pins, across the saved store, and drives the macros' read address
about 115 um further east with a whole cycle to do it. The queue head drives
its pin over at most 14 um. Left free, the placer had put the intakes
beside the read logic, 180 um from their pins.

**Update loop.** The update register and the write-stage copy (edges 2 and
3) take the read data from the pin channels, so they stand in the band
beside the row. The read path's 80 ps reach about 100 um past the
sixteen-symbol store's eastern channel (x 158.5), which gives the window from
x 90.6 (the row's west end with its halo) to 255. The read register (edge 1) holds the
select flags and the rate and direction bits that fan out over the update
datapath, so it shares that window. Its own input comes from the intake with
a whole cycle for at most 190 um of wire. Note that the window's east end
is a limit and not a place to fill. On the place stage's database the worst
paths (-3.8 ps in lane 0, -2.4 ps in lane 1) run from the eastern
sixteen-symbol macros into update flops near x 227 (lane 0), so the read
path's margin is nearly spent 70 um from its channel.

**Cost generator.** Both cost stages connect only to each other, to the
update register's output at the row's east end and to the queue. A hop
across the whole east region (116 um) costs about 94 ps, a twelfth of a
cycle, so neither is bound by wire. Each gets the east region, x 192.8 to
308.4, and fails when it moves into the macro rows or the west gap.

**Queue entries.** The seven entries (1,428 flops) feed the head's load
select. With the head and the select they need about 700 um² of cells
(0.365 um² for each scan flop), or 23 um of x across a lane's half at the
placement density of 0.60. The window runs from x 230 to the core edge,
which leaves room for the second cost stage in the same part of the band.

**Credit flop.** The credit flop is set when a message leaves, from
``costN_ready`` and the head's valid at the east pins, and its output runs
unregistered to the credit counter in the west gap. Either path fits the
whole lane, 245 um or about 200 ps, inside its budget (560 ps on the ready
input, a full cycle on the return), so its window is the lane from the west
box to the core edge. Only its half is really held.

The stations
------------

Release 1.0 carried the message through three stations between the second
cost stage and the queue (edges 5 to 7), a number chosen in the plan before
any placement. On this floorplan they carried it almost no distance. The
table gives the mean distance of each bit from one register to the next (x
plus y, flop to flop), on the place stage's database of the release 1.0
floorplan.

.. list-table:: Distance carried by each station, release 1.0
   :header-rows: 1
   :widths: 40 30 30

   * - hop
     - lane 0 (um)
     - lane 1 (um)
   * - cost stage 2 to station 1
     - 4.6
     - 3.8
   * - station 1 to station 2
     - 4.6
     - 7.8
   * - station 2 to station 3
     - 8.1
     - 7.1
   * - station 3 to queue head
     - 52.6
     - 62.7
   * - cost stage 2 to queue head
     - 68.7
     - 81.1

All three stood within 25 um of the second cost stage. The whole way from
the second cost stage to the queue head was 69 um (lane 0) and 81 um (lane
1) for a mean bit, 56 and 66 ps of wire, which one cycle covers many times
over. Release 1.1 therefore has no stations. The second cost stage feeds the
queue directly, the message is offered three cycles earlier, and the queue
is three entries shorter (Plan of cdf_emulator, Budgets). The bus from the
second cost stage to the queue is held to the east region's layers like the
station buses before it.

Windows and tolerances
----------------------

The check passes a group when at least one flop matches it, its centroid
lies inside the window, and the middle 90% of its flops in x lies inside the
window widened by the tolerance below. The group must also keep to its
lane's half, so its centroid and the middle 90% of its flops in y may reach
past the centre line by no more than the tolerance.

.. list-table:: Tolerances
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - tolerance (um)
   * - middle 90% past the x window
     - 5
   * - middle 90% past the centre line
     - 5

The patterns match the flat names of the synthesized netlist, flops only.
A pattern's brackets are literal and ``*`` matches any text. Synthesis names
a flop after the net that it drives, so the cost generator's message
register (the second cost stage) carries the lane's name for the message
(``u_lane0.message_data``), and the queue head carries the port's name
(``cost0_data``).

Layers
------

A bus is every net from its source through buffers and inverters, up to
the first cell that is neither. From a register group it starts at the
flops' outputs. From ports it starts at the input ports and runs forward,
and at the output ports and runs backward (the west port's ready output
comes from the ready register through a gate that adds the port enable, so
its wire is measured from that gate). The check adds up the routed length
of those nets on each layer, vias aside, and passes the bus when the share
on its planned layers reaches the planned share. A database without routed
signal wires gives a NOT RUN line for each bus, never a pass, and its last
line names them. On the final stage's routed database a bus that cannot be
measured fails instead.

The layers follow from what each bus crosses:

* The west port crosses the saved store column, which blocks M1 to M4, for
  60 um of its 64 to 76 um. Its pins alternate M4 and M6, and M6 is the
  horizontal layer left over the macros, so at least half of it must be on
  M6. Each port's input buffer stands in the store's gap between its small
  and large macros, in the row of its own pin, so that the wire crosses the
  store straight. Left to the legalizer, the buffers went to whichever gap of
  the store lay nearest, and in the second full pass the wire then ran along
  the die edge and through the store's channel (44% and 47% on M6).
* The buses in the east region (the cost stages and the queue) are short
  and cross no macro. They stay on M2 to M5, which leaves
  M6 to the grid's straps and to the long runs.
* The credit return runs the length of the band between the rows, where no
  macro blocks the lower layers, and may take any layer up to M6.
* The cost port is a short horizontal hop from the head's row to its pin,
  so its wire is held to the horizontal layers M2, M4 and M6. The pins
  themselves alternate M4 and M6, and the floorplan check holds that.

Cost port layers
~~~~~~~~~~~~~~~~

The plan first asked for half of the cost port's wire on M4 and M6. On the
first full pass (commit 7bbca99, final stage's database) the check found 47%
(lane 0) and 39% (lane 1). We measured every net of the two buses on that
database by layer. Nearly all of it is the path from the head flop to the
pin, which is two nets per bit, because the scan flop has only an inverted
output.

.. list-table:: Cost port wire on the first full pass, both lanes (um)
   :header-rows: 1
   :widths: 34 12 10 10 10 10 14

   * - nets
     - total
     - M2
     - M3
     - M4
     - M5
     - M6
   * - head flop to its inverter (408)
     - 1,396
     - 457
     - 817
     - 82
     - 40
     - 0
   * - inverter to pin (408)
     - 3,050
     - 924
     - 226
     - 1,545
     - 56
     - 299
   * - scan stitching (33) and the head's valid (1)
     - 113
     - 27
     - 34
     - 51
     - 2
     - 0

The hop is short. A head flop stood a mean of 7.9 um from its pin in x
(median 3.8 um in lane 0 and 5.2 um in lane 1, 90% under 25 um) and 1.3 um
in y. On such a hop the wire is mostly the climb from the cells' M1 pins to
the pin layer. The net from the flop to its inverter is a local one of a few
um, which the router draws on M2 and M3. On the net to the pin the router
ran the horizontal part on M2 for many bits (924 um, 30% of those nets),
with short M3 and M5 jogs to change tracks. The climb to the pin layer
takes the same vias wherever it is made, so over a few um the lowest free
horizontal layer costs the router nothing more. A bit whose pin is on M6
ran on M4 and climbed to M6 only at the pin, 1.5 um on M6 a bit. The vias
show the climb: 1,264 on V1, 2,456 on V2, 693 on V3, 228 on V4 and 204 on
V5.

We correct the rule rather than the routing. M2 instead of M4 over a hop of
8 um adds about 200 ohm and under 1 ps (3 ps at the 24 um of the longest
hops), against 560 ps of budget inside the east port. The first pass's
router left 2 of its 20,338 violations east of x 296, so the M2 wires at the
edge did no harm either. Forcing the hop up to M4 and M6 would buy nothing
and spend M4 tracks at the edge, where each lane's 103 M4 pins land. The rule
now asks that at least half of the cost port's wire lie on the horizontal
layers. On the first pass that share is 75% (lane 0) and 73% (lane 1)
(``make check-bus-plan`` on the final stage's database with this page). A
hop that runs along the edge instead of across it, on M3, M5 or M7, fails.

Lane 0
------

.. list-table:: Lane 0 register groups
   :header-rows: 1
   :widths: 17 8 35 13 8 19

   * - group
     - edge
     - instances
     - x window (um)
     - half
     - stands beside
   * - intake register
     - 0
     - ``u_lane0.intake_word*`` ``u_lane0.event_accepted*``
     - 63.6 to 75.6
     - north
     - west pins (box)
   * - read register
     - 1
     - ``u_lane0.u_adapt.read_*`` ``u_lane0.u_adapt.take_*``
       ``u_lane0.u_adapt.forward_rate*`` ``u_lane0.u_adapt.adapted*``
       ``u_lane0.u_adapt.fall*``
     - 90.6 to 255
     - north
     - update datapath
   * - update register
     - 2
     - ``u_lane0.u_adapt.update_*`` ``u_lane0.u_adapt.loop_*``
     - 90.6 to 255
     - north
     - macro pin channels
   * - write-stage copy
     - 3
     - ``u_lane0.u_adapt.copy_*``
     - 90.6 to 255
     - north
     - update register
   * - cost stage 1
     - 3
     - ``u_lane0.u_cost.stage_*`` ``u_lane0.u_cost.g_slot*``
     - 192.8 to 308.4
     - north
     - east region
   * - cost stage 2
     - 4
     - ``u_lane0.message_*`` ``u_lane0.u_cost.message_last*``
     - 192.8 to 308.4
     - north
     - east region
   * - queue entries
     - 5 or later
     - ``u_lane0.u_queue.entry*``
     - 230 to 308.4
     - north
     - queue head
   * - queue head
     - 5
     - ``cost0_data*`` ``u_lane0.u_queue.head_valid*``
     - 296.3 to 308.4
     - north
     - east pins (box)
   * - credit flop
     - 6
     - ``u_lane0.credit_return*``
     - 63.6 to 308.4
     - north
     - its lane
   * - credit counter
     - 7
     - ``u_lane0.u_intake.credits*``
     - 63.6 to 75.6
     - north
     - west pins (box)
   * - ready register
     - 7
     - ``u_lane0.u_intake.ready*``
     - 63.6 to 75.6
     - north
     - west pins (box)

.. list-table:: Lane 0 buses
   :header-rows: 1
   :widths: 24 18 20 12 13 13

   * - bus
     - source
     - layers
     - share on those layers
     - length (um)
     - wire (ps)
   * - west port
     - ``sym0_*``
     - M6
     - 50%
     - 64 to 76
     - 52 to 62
   * - stage 2 to queue
     - cost stage 2
     - M2, M3, M4, M5
     - 80%
     - at most 116
     - at most 94
   * - cost port
     - queue head
     - M2, M4, M6
     - 50%
     - 2 to 14
     - at most 11
   * - credit return
     - credit flop
     - M2, M3, M4, M5, M6
     - 80%
     - at most 245
     - at most 198

The length is the distance in x that the windows allow between the source
and the destination (the pins, for a port), and the wire figure is that
length at 0.81 ps per um.

Lane 1
------

Lane 1 is lane 0 mirrored about the centre line, so its windows in x are
the same.

.. list-table:: Lane 1 register groups
   :header-rows: 1
   :widths: 17 8 35 13 8 19

   * - group
     - edge
     - instances
     - x window (um)
     - half
     - stands beside
   * - intake register
     - 0
     - ``u_lane1.intake_word*`` ``u_lane1.event_accepted*``
     - 63.6 to 75.6
     - south
     - west pins (box)
   * - read register
     - 1
     - ``u_lane1.u_adapt.read_*`` ``u_lane1.u_adapt.take_*``
       ``u_lane1.u_adapt.forward_rate*`` ``u_lane1.u_adapt.adapted*``
       ``u_lane1.u_adapt.fall*``
     - 90.6 to 255
     - south
     - update datapath
   * - update register
     - 2
     - ``u_lane1.u_adapt.update_*`` ``u_lane1.u_adapt.loop_*``
     - 90.6 to 255
     - south
     - macro pin channels
   * - write-stage copy
     - 3
     - ``u_lane1.u_adapt.copy_*``
     - 90.6 to 255
     - south
     - update register
   * - cost stage 1
     - 3
     - ``u_lane1.u_cost.stage_*`` ``u_lane1.u_cost.g_slot*``
     - 192.8 to 308.4
     - south
     - east region
   * - cost stage 2
     - 4
     - ``u_lane1.message_*`` ``u_lane1.u_cost.message_last*``
     - 192.8 to 308.4
     - south
     - east region
   * - queue entries
     - 5 or later
     - ``u_lane1.u_queue.entry*``
     - 230 to 308.4
     - south
     - queue head
   * - queue head
     - 5
     - ``cost1_data*`` ``u_lane1.u_queue.head_valid*``
     - 296.3 to 308.4
     - south
     - east pins (box)
   * - credit flop
     - 6
     - ``u_lane1.credit_return*``
     - 63.6 to 308.4
     - south
     - its lane
   * - credit counter
     - 7
     - ``u_lane1.u_intake.credits*``
     - 63.6 to 75.6
     - south
     - west pins (box)
   * - ready register
     - 7
     - ``u_lane1.u_intake.ready*``
     - 63.6 to 75.6
     - south
     - west pins (box)

.. list-table:: Lane 1 buses
   :header-rows: 1
   :widths: 24 18 20 12 13 13

   * - bus
     - source
     - layers
     - share on those layers
     - length (um)
     - wire (ps)
   * - west port
     - ``sym1_*``
     - M6
     - 50%
     - 64 to 76
     - 52 to 62
   * - stage 2 to queue
     - cost stage 2
     - M2, M3, M4, M5
     - 80%
     - at most 116
     - at most 94
   * - cost port
     - queue head
     - M2, M4, M6
     - 50%
     - 2 to 14
     - at most 11
   * - credit return
     - credit flop
     - M2, M3, M4, M5, M6
     - 80%
     - at most 245
     - at most 198

Status
------

On the final database of the release 1.1 run, one ``make signoff`` on a
clean checkout of commit d7f147a (release 1.1 context copy record in runs/),
every register group and every bus passes (``make check-bus-plan``, 22
group items and 8 layer items). The west port has 76% (lane 0) and 80%
(lane 1) of its wire on M6 against 50%, the cost port 68% in each lane on
M2, M4 and M6 against 50%, and the bus from the second cost stage to the
queue 96% in each lane on M2 to M5 against 80%. Release 1.0's run passed
its 28 group items and 14 layer items, the stations among them.

``make check-bus-plan-negative`` shows that the check fails each of five
edited copies of the placed database: lane 0's second cost stage moved 100
um west, lane 1's queue head moved 60 um across the centre line, lane 0's
intake register moved 120 um east out of its box, and two copies with drawn
wires, one with lane 0's bus from the second cost stage to the queue on M7
and one with lane 0's cost port on M7.

Open points
~~~~~~~~~~~

The placement stage holds each queue-head flop in the row in front of its
own pin and each west port's buffer in the row of its pin (second and third
full pass records); on the routed database of the release 1.0 run the cost port
and west port rules pass.

In the release 1.1 run the credit return's routed setup slack at SS is
834.9 ps (lane 0) and 770.9 ps (lane 1), final stage; in release 1.0 it
was 809.9 and 703.2 ps.
