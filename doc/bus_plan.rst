Bus plan of cdf_emulator
========================

Each lane of ``cdf_emulator`` is a band that runs from west to east, lane 0
in the north half and lane 1 in the south half. Symbols enter on the west
edge and cost messages leave on the east edge, so a lane's registers and the
buses between them line up along its band. This page gives, for each lane,
the x window and the half in which every register group of the pipeline
stands, and the layers of every bus between them.

The tables below are the plan itself. ``scripts/check_bus_plan.tcl`` reads
them from this page and holds a placed or routed database to them
(``make check-bus-plan``), so a window or a layer is changed here and
nowhere else.

Along the band
--------------

The saved store is a column at the west edge (x 2 to 62 um). Each lane's
macro row runs from x 72 to 173 um along its long edge, and the core ends at
x 308 um. Lane 0's west pins sit at y 72 to 85 um, over the north macros of
the saved store and of lane 0's row, and lane 1's are their mirror image in
the south half. The east pins stand in front of each lane's half.

In the first placement of this floorplan nearly all of a lane's logic lies
east of the middle of its macro row. The read and update registers and the
write-stage copy spread over x 100 to 235 um, between the macros' pin
channels and the cost stages. The cost stages, the stations and the queue
fill x 200 to 308 um. Note that the Plan of cdf_emulator (Lane pipeline,
Logic regions) puts the intakes and the credit counters in the west gap
between the saved store and the macro rows (x 62 to 72 um). The placer puts
them at about x 175 to 220 um instead, next to the read logic that the
intake feeds, and the west port's wires cross the saved store and run the
length of the macro row to reach them.

Timing budget
-------------

The core cycle in the Plan of cdf_emulator (Budgets) leaves about 1,150 ps
from register to register at SS, and buffered M6 crosses the whole 309 um in
about 250 ps, which is 0.81 ps per um. Even a bus that spans the block
spends less than a quarter of the cycle in its wire. The longest buses of
this placement belong to the west port. The intake register stands about 180
um from the pins and the ready register about 205 um, which is 150 to 170 ps
of wire against the 760 ps that the port budget leaves inside the block.
Every hop from the second cost stage through the stations to the queue is
under 40 um, or under 35 ps.

No window is therefore bound by wire delay. The order of the groups along
the band follows the pipeline, and their positions follow the placement.
The windows are there to catch a later change (to the floorplan, the
placement settings or the RTL) that moves a group, before it shows up in
routing or timing. Note that the three stations stand within 25 um of the
second cost stage, so in this placement they carry the message almost no
distance. Fewer stations would shorten the latency and the queue, which is
a change to the RTL and the plan, not to the floorplan.

Windows and tolerances
----------------------

The windows were set from the first placement of this floorplan, the
database that the placement stage writes (``cdf_emulator.odb`` of the place
stage). Each window is the middle 90% of the group's flops in x, rounded out
to 5 um and widened by 5 um on each side, and ends at x 310 um on the east.
For example, station 2 of lane 0 spread over x 239.6 to 280.2 um, which
gives 235 to 285 um and then the window of 230 to 290 um.

The check passes a group when at least one flop matches it, its centroid
lies inside the window, and the middle 90% of its flops in x lies inside the
window widened by the tolerance below. The group must also keep to its
lane's half, so its centroid and the middle 90% of its flops in y may reach
past the centre line by no more than the tolerance. The centre line is the
core's, at y 53.19 um.

.. list-table:: Tolerances
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - tolerance (um)
   * - middle 90% past the x window
     - 5
   * - middle 90% past the centre line
     - 5

Instance names
~~~~~~~~~~~~~~

The patterns match the flat names of the synthesized netlist, flops only.
A pattern's brackets are literal and ``*`` matches any text. Synthesis names
a flop after the net that it drives, so the cost generator's message
register (the second cost stage) carries station 1's input name
(``g_station[1].u_station.in_data``), and the queue head carries the port's
name (``cost0_data``).

Layers
------

A bus longer than 100 um runs west to east on M6, because it crosses
macros, which block M1 to M4 over their whole area. That is the west port,
whose pins alternate M4 and M6 at the edge. Shorter buses stay on M2 to M5,
which leaves M6 to the long runs and the grid's M6 straps. The cost port
ends on the east pins, which alternate M4 and M6, so its wire is planned on
those two layers.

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
measured fails instead. The lengths
below are the distance in x between the source's centroid and the
destination's (the pins, for a port), and the wire figure is that length
at 0.81 ps per um.

Lane 0
------

.. list-table:: Lane 0 register groups
   :header-rows: 1
   :widths: 18 8 38 18 10

   * - group
     - edge
     - instances
     - x window (um)
     - half
   * - intake register
     - 0
     - ``u_lane0.intake_word*`` ``u_lane0.event_accepted*``
     - 165 to 215
     - north
   * - read register
     - 1
     - ``u_lane0.u_adapt.read_*`` ``u_lane0.u_adapt.take_*``
       ``u_lane0.u_adapt.forward_rate*`` ``u_lane0.u_adapt.adapted*``
       ``u_lane0.u_adapt.fall*``
     - 105 to 225
     - north
   * - update register
     - 2
     - ``u_lane0.u_adapt.update_*`` ``u_lane0.u_adapt.loop_*``
     - 120 to 235
     - north
   * - write-stage copy
     - 3
     - ``u_lane0.u_adapt.copy_*``
     - 95 to 230
     - north
   * - cost stage 1
     - 3
     - ``u_lane0.u_cost.stage_*`` ``u_lane0.u_cost.g_slot*``
     - 205 to 250
     - north
   * - cost stage 2
     - 4
     - ``u_lane0.g_station[1].u_station.in_*`` ``u_lane0.u_cost.message_last*``
     - 225 to 265
     - north
   * - station 1
     - 5
     - ``u_lane0.g_station[1].u_station.out_*``
     - 230 to 265
     - north
   * - station 2
     - 6
     - ``u_lane0.g_station[2].u_station.out_*``
     - 230 to 290
     - north
   * - station 3
     - 7
     - ``u_lane0.g_station[3].u_station.out_*``
     - 240 to 295
     - north
   * - queue entries
     - 8 or later
     - ``u_lane0.u_queue.entry*``
     - 255 to 310
     - north
   * - queue head
     - 8
     - ``cost0_data*`` ``u_lane0.u_queue.head_valid*``
     - 280 to 310
     - north
   * - credit flop
     - 9
     - ``u_lane0.credit_return*``
     - 245 to 260
     - north
   * - credit counter
     - 10
     - ``u_lane0.u_intake.credits*``
     - 210 to 225
     - north
   * - ready register
     - 10
     - ``u_lane0.u_intake.ready*``
     - 200 to 215
     - north

.. list-table:: Lane 0 buses
   :header-rows: 1
   :widths: 26 22 18 12 11 11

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
     - 182 to 206
     - 148 to 167
   * - stage 2 to station 1
     - cost stage 2
     - M2, M3, M4, M5
     - 80%
     - 4
     - 3
   * - station 1 to station 2
     - station 1
     - M2, M3, M4, M5
     - 80%
     - 7
     - 6
   * - station 2 to station 3
     - station 2
     - M2, M3, M4, M5
     - 80%
     - 10
     - 8
   * - station 3 to queue
     - station 3
     - M2, M3, M4, M5
     - 80%
     - 16 to 35
     - 13 to 29
   * - cost port
     - queue head
     - M4, M6
     - 50%
     - 8
     - 7
   * - credit return
     - credit flop
     - M2, M3, M4, M5
     - 80%
     - 35
     - 28

Lane 1
------

.. list-table:: Lane 1 register groups
   :header-rows: 1
   :widths: 18 8 38 18 10

   * - group
     - edge
     - instances
     - x window (um)
     - half
   * - intake register
     - 0
     - ``u_lane1.intake_word*`` ``u_lane1.event_accepted*``
     - 170 to 210
     - south
   * - read register
     - 1
     - ``u_lane1.u_adapt.read_*`` ``u_lane1.u_adapt.take_*``
       ``u_lane1.u_adapt.forward_rate*`` ``u_lane1.u_adapt.adapted*``
       ``u_lane1.u_adapt.fall*``
     - 110 to 220
     - south
   * - update register
     - 2
     - ``u_lane1.u_adapt.update_*`` ``u_lane1.u_adapt.loop_*``
     - 120 to 235
     - south
   * - write-stage copy
     - 3
     - ``u_lane1.u_adapt.copy_*``
     - 95 to 225
     - south
   * - cost stage 1
     - 3
     - ``u_lane1.u_cost.stage_*`` ``u_lane1.u_cost.g_slot*``
     - 200 to 255
     - south
   * - cost stage 2
     - 4
     - ``u_lane1.g_station[1].u_station.in_*`` ``u_lane1.u_cost.message_last*``
     - 220 to 265
     - south
   * - station 1
     - 5
     - ``u_lane1.g_station[1].u_station.out_*``
     - 230 to 265
     - south
   * - station 2
     - 6
     - ``u_lane1.g_station[2].u_station.out_*``
     - 235 to 285
     - south
   * - station 3
     - 7
     - ``u_lane1.g_station[3].u_station.out_*``
     - 240 to 300
     - south
   * - queue entries
     - 8 or later
     - ``u_lane1.u_queue.entry*``
     - 250 to 310
     - south
   * - queue head
     - 8
     - ``cost1_data*`` ``u_lane1.u_queue.head_valid*``
     - 275 to 310
     - south
   * - credit flop
     - 9
     - ``u_lane1.credit_return*``
     - 255 to 270
     - south
   * - credit counter
     - 10
     - ``u_lane1.u_intake.credits*``
     - 195 to 210
     - south
   * - ready register
     - 10
     - ``u_lane1.u_intake.ready*``
     - 200 to 215
     - south

.. list-table:: Lane 1 buses
   :header-rows: 1
   :widths: 26 22 18 12 11 11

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
     - 185 to 206
     - 150 to 167
   * - stage 2 to station 1
     - cost stage 2
     - M2, M3, M4, M5
     - 80%
     - 6
     - 5
   * - station 1 to station 2
     - station 1
     - M2, M3, M4, M5
     - 80%
     - 5
     - 4
   * - station 2 to station 3
     - station 2
     - M2, M3, M4, M5
     - 80%
     - 13
     - 10
   * - station 3 to queue
     - station 3
     - M2, M3, M4, M5
     - 80%
     - 13 to 36
     - 11 to 29
   * - cost port
     - queue head
     - M4, M6
     - 50%
     - 8
     - 7
   * - credit return
     - credit flop
     - M2, M3, M4, M5
     - 80%
     - 64
     - 52

Status
------

Every register group passes on the first placement of this floorplan
(``make check-bus-plan`` on the place stage's database) and on the clock-tree
stage's database that follows it. Neither has routed wires, so no bus is
measured there, and the layers above have not yet been held to a routed
database of the flow. ``make check-bus-plan-negative`` shows that the check
fails each of three edited copies of the placed database: a station moved
100 um west, a queue head moved 40 um across the centre line, and a bus
drawn on M7.
