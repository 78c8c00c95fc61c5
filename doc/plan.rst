Plan of cdf_emulator
====================

``cdf_emulator`` sits in every encoder core of the transcoder, between the
entropy stage and mode decision. It replays the coded symbols of two tiles at
once and, for each symbol, tells mode decision what every symbol of the
updated probability array would now cost. Each lane reads an array's context,
applies the AV1 symbol adaptation, writes it back and turns the new
probabilities into costs, one symbol per cycle at 800 MHz. Symbols enter on
the west edge and cost messages leave on the east edge, so both lanes are laid
out as bands running west to east. A small AHB-Lite slave on the fabric clock
loads the default tables and runs frames.

What is seen at the ports and registers, the arithmetic and the frame, tile
and host rules are specified in the Interface of cdf_emulator.
This page explains how the design meets them, and derives the floorplan,
clocking, power and budgets. Figures measured on the built design are kept
with their runs in runs/, and every figure below that rests on the macros'
typical-only timing views is marked as an estimate.

Units
-----

Each lane has its own copy of the lane units. The shared units serve both
lanes and the host.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - unit
     - per
     - job
   * - ``symbol_intake``
     - lane
     - skid buffer, intake register, credit counter and the registered ready
   * - ``context_store``
     - lane
     - eight 1R1W macros behind their wrappers, and the read select
   * - ``context_adapt``
     - lane
     - forwarding, AV1 update and saturating count, the one-cycle loop
   * - ``cost_generator``
     - lane
     - two stages, gaps and normalisation, then the log2 table
   * - ``cost_queue``
     - lane
     - output FIFO whose head drives the port, and the credit return
   * - ``cdf_lane``
     - lane
     - the lane's top, tile markers, open and reload state
   * - ``saved_context_store``
     - block
     - four macros holding one context of all 640 arrays
   * - ``context_copy``
     - block
     - table writes and reads, frame loads, tile reloads and frame-end saves,
       one job at a time
   * - ``core_counters``
     - block
     - event counters and their snapshot
   * - ``fabric_core_bridge``
     - block
     - holding register and the four-phase request and acknowledge
   * - ``ahb_slave``
     - block
     - the AHB-Lite slave and the register map

Memories, clock gates, synchronizers and reset synchronizers are used only
through their wrappers (``regfile_128x64``, ``sram_256x64``, ``sram_64x256``,
``clock_gate``, ``sync_2ff``, ``reset_sync``).

Lane pipeline
-------------

Edges are counted from the symbol's acceptance. The place column is where the
register is put in the floorplan below.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - edge
     - register
     - place
   * - 0
     - intake register (skid output), forwarding match flags, alphabet
       class, store select and forwarded rate flags
     - west gap, in front of the lane's west pins (x 64 to 76)
   * - 1
     - the macros latch the read address (four-symbol bank or the four
       sixteen-symbol macros)
     - the lane's macro row
   * - 2
     - update register: read select, forward select, AV1 update, new count
     - beside the macro pins, between the row and the centre line
   * - 3
     - macro write of the update and write-stage copy
     - between the row and the centre line
   * - 3
     - first cost stage (gaps, clamp, leading one, normalisation)
     - east of the macro row (x 193 and beyond)
   * - 4
     - second cost stage (log2 table, sixteen costs)
     - east of the macro row (x 193 and beyond)
   * - 5
     - cost queue head, drives ``cost*_valid`` and ``cost*_data``
     - east edge, in front of the lane's pins
   * - 6
     - message transferred
     - port

The second cost stage drives the queue directly. Release 1.0 had three bus
stations between them (edges 5 to 7), chosen before any placement. On its
floorplan they carried the message 4 to 8 um each, and the whole way from
the second cost stage to the queue head was 69 um (lane 0) and 81 um (lane
1) for a mean bit, against about 1,400 um of buffered wire in one cycle (Bus
plan of cdf_emulator, sections Wire budget and The stations, and runs/
release 1.0 record). They held 3 x 204 flops a lane, and the three queue
entries that covered their part of the credit round trip held as many
again, so release 1.1 takes both out (see Budgets).

Forwarding
~~~~~~~~~~

A symbol one behind on the same array takes its context from the update
register, which closes the loop in one cycle. A symbol two behind takes the
write-stage copy, because its read met the write of that update at edge 3 and
a same-row read during a write returns X. Distance one wins over distance
two, which wins over the macro. Invalid symbols are never a forwarding source
and never match.

The match flags, the alphabet class, the store select and the rate flags of
a forwarded context (count above 15 and above 31, which are count[5:4]) are
registered a cycle early. A context read from the macro brings its count
only in the update cycle, so on that path count[5:4] is decoded in the update
cycle itself. The loop therefore holds a three-way select, a two-bit rate
decode and fifteen 15-bit shift-and-add updates.

Back-pressure and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline never stalls. ``symbol_intake`` holds one credit for every free
``cost_queue`` entry and takes a symbol only with a credit in hand. The queue
returns a credit westward when a message leaves. The queue depth equals the
credit round trip, so one symbol a cycle is sustained while ``cost*_ready``
stays high (see Budgets).

With ``COST_WIDTH`` below 16, a symbol on a sixteen-symbol array is wider
than the generator and takes two passes, the intake inserts one bubble
behind it, and its message leaves a cycle later (edge 7). Forwarding counts
the bubble as a pipeline slot. At the planned ``COST_WIDTH`` of 16 this
never happens.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 8 46

   * - role
     - macro
     - count
     - organisation
   * - four-symbol store, per lane
     - fakeregfile_128x64 (1R1W)
     - 4 x 2
     - bank = index[1:0], row = index[8:2], one 64-bit context a row
   * - sixteen-symbol store, per lane
     - fakeregfile_128x64 (1R1W)
     - 4 x 2
     - four side by side, one 256-bit context a row, row = index - 512
   * - saved store, four-symbol arrays
     - fakeram_256x64 (1RW)
     - 2
     - macro 0 even indexes, macro 1 odd, row = index[8:1]
   * - saved store, sixteen-symbol arrays
     - fakeram7_64x256 (1RW)
     - 2
     - macro 0 indexes 512 to 575, macro 1 576 to 639, row = (index - 512)[5:0]

Write masks are tied to all ones, and both clock pins of a register file are
on ``core_clk``. The kit ships no simulation model that fits, so each macro
has its own model in the testbench. A read of a row being written at the same
edge returns X there, and the design never does it.

A load reads one row of each fakeram_256x64 a cycle, which is two four-symbol
arrays in banks {0, 1} or {2, 3} of one lane row, and one sixteen-symbol
array. The 512 four-symbol arrays set the load at 256 cycles. Frame loads
write both lanes from one pass.

Frames and tiles
----------------

``context_copy`` runs one job at a time and serves the saved store. When
requests wait together, tile reloads go first (both lanes in one job when both
wait), then the host command. A frame command becomes a job only once both
lanes are closed and empty, so a waiting FRAME_START or FRAME_END never blocks
the reloads that the lanes need in order to close.

A lane asks for a reload when it takes a tile end that is neither the
context-update tile's nor its last. Its ready drops at once, and the reload's
first write is issued only after the tile-end symbol's own update has been
written (edge 4 or later), so the old tile's last updates can never overwrite
the fresh context. The lane stays open during the reload, so a waiting frame
command cannot slip in.

The saved store holds a single context, which every later tile's reload
still reads, so the context-update tile must be its lane's last tile and
TABLE_WRITE is refused while a frame is active. FRAME_END saves the update
tile's context only after both lanes have closed.

Clock domains and crossings
---------------------------

``core_clk`` (1.25 ns) and ``fabric_clk`` (2.5 ns) are asynchronous. Every
crossing is listed below. The data buses rely on their request or acknowledge
having passed a two-flop synchronizer, so they are constrained by a maximum
delay and have no hold check.

.. list-table::
   :header-rows: 1
   :widths: 26 16 30 28

   * - crossing
     - direction
     - scheme
     - constraint and reason
   * - request
     - fabric to core
     - two-flop synchronizer, four-phase
     - none beyond the synchronizer
   * - acknowledge
     - core to fabric
     - two-flop synchronizer, four-phase
     - none beyond the synchronizer
   * - holding register (command, array, 256 staging bits)
     - fabric to core
     - held stable from before the request rises until the acknowledge
       returns, captured once by the core
     - maximum delay of one ``core_clk`` period, because the core captures
       no earlier than two core edges after the request reaches its
       synchronizer
   * - reply register (result, 256 bits)
     - core to fabric
     - held until the request falls, captured on the synchronized
       acknowledge
     - maximum delay of one ``fabric_clk`` period, for the same reason
   * - status levels (FRAME_ACTIVE, lane open, flags)
     - core to fabric
     - two-flop synchronizer per bit
     - none, each bit is read on its own
   * - engaged (the core holds a job) and blocked (core reset until the
       request is seen low)
     - core to fabric
     - two-flop synchronizer per level
     - none, each keeps BUSY or CORE_RESET set on its own
   * - ``core_rst_n``, ``fabric_rst_n``
     - port to domain
     - reset synchronizer, asynchronous assertion, synchronous release
     - recovery and removal timed on the release

The reset synchronizer's asynchronously cleared output also gates the ports'
ready and valid outputs, so the reset-to-port path is an asynchronous path
into the neighbours. It is constrained as a port-to-port maximum delay.

Floorplan
---------

Outline
~~~~~~~

The outline is derived from the first synthesis's cell area at the required
starting utilization of 52% and an aspect ratio of 3:1, long side west to
east. The estimate before synthesis is about 50,000 cells, roughly 11,000 of
them flip-flops, near 7,500 um² with scan. The macros take 9,011 um²
(sixteen 8.36 x 33.6 um register files, two 16.72 x 42.0 um and two
33.25 x 46.8 um single-port RAMs, from the kit's LEF).

  (7,500 + 9,011) um² / 0.52 = 31,752 um², so the core is 308.6 x 102.9 um,
  rounded to 309 x 103 um (51.9%).

The outline is fixed at RTL freeze from the synthesized cell area, and the
figure then used is recorded in runs/. The floorplan stage takes the fixed
core and die sizes below and reports the starting utilization of each
netlist in them. The first synthesis of the full RTL gave 47,100 cells at
``COST_WIDTH`` = 16, so the generator keeps its planned width, the nearest
to 50,000 in the accepted range. With the RTL of the trial netlist it gives
6,390 um² of cells, 782 um² more for the scan flops and the macros' 9,011
um², hence a core of 306.18 x 102.06 um (51.8%) in a die of 310.50 x 106.38
um (runs/ trial netlist record).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ee4d864, the RTL of the trial netlist, which the
first full pass to GDS took unchanged (runs/ first full pass record). The
outline is fixed with it. Its 6,390 um² of synthesized cells, 782 um² more
for the scan flops and the macros' 9,011 um² give, at 52% starting
utilization and 3:1, a core of 306.18 x 102.06 um (31,249 um²) in a die of
310.50 x 106.38 um (33,031 um²). A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message and in
runs/.

Release 1.1 removes the bus stations and three queue entries a lane (see
Lane pipeline), about 2,450 flops. The outline, the pins and the M7 straps
stay those of release 1.0, so that a chip that placed 1.0 takes 1.1 in the
same place, and the band between the macro rows keeps its height. The
starting utilization falls to about 48% (the floorplan stage reports the
figure for each netlist), and the floorplan check holds the placed design to
the fixed outline.

Macros
~~~~~~

All three macros have their pins on one short edge (west in R0) on M4, and
block M1 to M4 over their whole area, so M5 to M7 route over them. Every
macro has a 1.5 um halo, channels between macros carry soft placement
blockages, and macros sit flush with the core edge so that no short row loses
its taps.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - group
     - place (x in um)
     - arrangement
   * - saved store, four-symbol arrays
     - 2 to 19
     - one fakeram_256x64 flush north, one flush south, at the west edge,
       pins east into a 10 um channel in front of the larger RAMs
   * - saved store, sixteen-symbol arrays
     - 29 to 62
     - one fakeram7_64x256 flush north, one flush south, pins east toward
       the lanes, an 8.5 um gap on the centre line
   * - lane 0 store row
     - 92 to 193, flush north
     - four mirrored pairs (MY and R0), each pair's pins facing a shared
       6 um channel, 3 um between pairs. Pairs from west: four-symbol banks
       0 and 1, sixteen-symbol macros 0 and 1, 2 and 3, four-symbol banks 2
       and 3, so the wide store sits nearest the update logic.
   * - lane 1 store row
     - 92 to 193, flush south
     - the mirror image of lane 0 about the centre line (R180 and MX)

The saved store first stood east of the lane rows (x 130 to 190), as a wall
across the block with only its 8.5 um centre gap open below M5. Every bus
from the update logic to the east half had to pass that gap or climb to M6,
and global routing of the trial netlist left two thirds of its overflow over
the column (runs/ clock tree record). At the west edge the column is crossed
only by the 52 symbol pins' wires.

A pin channel carries the pins of its two macros, 146 signal pins each on
M4, out to the band on the vertical layers. M3, M5 and M7 give 28, 21 and
16 tracks per um, so the 292 pins need 4.5 um of channel at full use and
6.2 um leaves a third of the tracks for the M5 supply straps and for wires
that pass along the channel. At global route the busiest channel mouth used
44% of its tracks in the first full pass and 47% in the trial of the present
floorplan (runs/ route demand record).

The gap between the saved store's column and the lane rows was 10 um in the
first full pass. The host interface, its staging banks and the copy
datapath then had nowhere to stand but the band between the rows, where 510
staging flops and 170 of the slave's took room that the update loops needed,
and global routing found 1,809 nets crossing 2,059 tracks at the band's
busiest cut (88%). The gap is now 30 um, the rows start at x 92, and the
north pins stand over the gap (runs/ route demand record).

Logic regions
~~~~~~~~~~~~~

* West gap (x 64 to 91): each lane's intake register, credit counter and
  ready register in front of its west pins, then the AHB slave, its
  registers, the bridge and the copy datapath, below their north pins and
  beside the saved store. The placement stage sets the intake flops there
  and holds them through global placement, since the placer left to itself
  put them 180 um from their pins, beside the read logic.
* Centre band (between the two store rows): each lane's ``context_adapt``
  sits between its row and the centre line, lane 0 to the north, beside the
  macro pins.
* East region (x 193 to 308): both cost stages and the cost queues, the
  queue heads held at the east edge in front of their pins. The first cost
  stage stands here rather than in the band, which keeps its gap, clamp and
  normalisation logic out of the band's busiest routing.

Lane 0 runs in the north half and lane 1 in the south half throughout, so
each lane's bus stays in its own band. The Bus plan of cdf_emulator places
each lane's register groups in these x windows (um, core from 2.2 to
308.3).

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - group
     - edge
     - x window
     - reason
   * - intake register
     - 0
     - 63.6 to 75.6
     - box in front of the west pins
   * - read, update and write-stage registers
     - 1 to 3
     - 90.6 to 255
     - fed by the macro pin channels, read path reach
   * - cost stage 1
     - 3
     - 192.8 to 308.4
     - east region
   * - cost stage 2
     - 4
     - 192.8 to 308.4
     - east region
   * - queue entries
     - 5 or later
     - 230 to 308.4
     - beside the queue head
   * - queue head
     - 5
     - 296.3 to 308.4
     - box in front of the east pins
   * - credit flop
     - 6
     - 63.6 to 308.4
     - the whole lane
   * - credit counter and ready register
     - 7
     - 63.6 to 75.6
     - box in front of the west pins

The buses between them are the west port (M6), the second cost stage to the
queue (M2 to M5, at most about 116 um), the cost port (M2, M4 and M6) and
the credit return (M2 to M6, at most 245 um).

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 34 18 30

   * - edge
     - ports
     - layers
     - arrangement
   * - west
     - ``sym0_*``, ``sym1_*`` (52 pins)
     - M4, M6
     - grouped in front of each lane's intake, lane 0 north
   * - east
     - ``cost0_*``, ``cost1_*`` (412 pins)
     - M4, M6 alternating
     - 206 pins on about 50 um in front of each lane's queue, lane 0 north
   * - north
     - ``ahb_*``, clocks, resets, scan (108 pins)
     - M5
     - ``core_clk`` at the centre (x 155.2), the others from x 64 over the
       west gap at 0.48 um pitch

Signal routing uses M1 to M7. M8 and M9 belong to the chip grid. The Bus
plan of cdf_emulator gives each station's placed position and each bus's
layers, and a project script holds the placed and routed design to it.

Clocks
------

``core_clk`` enters at the north centre, over the east end of lane 0's row,
and the tree builder sets its root near the centre of the registers. The
macros' clock pins hang on the same register tree as the flops, not on a
separate macro tree, each on a buffer of its own. A macro's read data starts
the update loop's critical path, so its clock is taken higher in the tree
than the registers' leaves, until it arrives at least 50 ps ahead of their
mean insertion delay. The write side then has 50 ps more hold margin and 50
ps less setup margin, of which it has most of a cycle. The tree builder
sizes its wires for 60 ps of slew at SS, so every clock pin meets
sign-off's 60 ps at the typical corner. The port registers
(intake, ready, queue heads) are kept near the tree's mean insertion delay,
within the sign-off skew bound. After the tree is built the constraints are
read again, so port budgets are taken against the propagated clock.

``fabric_clk`` enters over the west gap next to the AHB pins and drives
only the slave, its registers and the bridge's fabric half.

Clock gates (the ``clock_gate`` wrapper around ICGx1) gate every register
group that has an enable: queue entries, update and write-stage
registers, the holding and reply registers, staging and the host registers.
Their test enable is ``scan_enable``.

Scan
----

Full scan uses 8 chains, each within one clock domain, stitched by location
after placement. Seven chains are on ``core_clk`` and balanced within 10% of
each other (1,371 flip-flops each in release 1.0, about 1,020 in release
1.1). The eighth holds the ``fabric_clk`` flip-flops. The register map
alone puts about 1,150 of them in the fabric domain (staging, holding
register, READ_DATA and COUNTER, 256 bits each), so the fabric chain is not
held to the 10% balance. In release 1.1 it is the longest chain, so it sets
the shift length (about 1,130 shifts, 11.3 us a load at 10 ns). No chain ends on a synchronizer's first
stage. ``scan_mode`` bypasses the reset synchronizers, and in ``scan_shift``
mode both clocks run at 10 ns.

Power
-----

The specification takes each of the twenty macros at 2 mW when accessed
every cycle, 40 mW in all. The kit's macro views charge 1.345 pJ on each
edge of every clock pin whatever the enables, so a register file with its
two clock pins shows 4.3 mW and a single-port RAM 2.15 mW. Sign-off adds the
specification's 2 mW on top of that, so its 132.81 mW for the first full
pass counts the macros twice (make power-breakdown: logic 11.36 mW, macro
views 81.45 mW, the specification's macros 40 mW). The logic is below the 20
to 40 mW first estimated, because most registers sit behind clock gates and
the workload's lanes carry symbols in under half of its cycles. In the
release 1.0 run sign-off gives 132.26 mW, which the breakdown splits into
10.83 mW of logic, 81.44 mW of macro views and the specification's 40 mW.
In the release 1.1 run it gives 130.66 mW, of which 9.21 mW is logic, so
with the specification's macro figure the block takes about 49 mW on the
workload (estimate). Scan shift at 100 MHz takes about 17 mW, 12.44 mW of
it in the macros' views (estimate, make power-scan on the same run). The static drop allowed is 3% of the supply on each rail, as the
block's own share from the chip grid's feed points.

The block's grid has M1 and M2 rails on the rows, straps on M5 (vertical)
and M6 (horizontal) at 5.4 um pitch, and M7 straps (vertical) that form the
block's supply pins. The macros' M4 supply pins connect to the M5 straps
that cross them. M8 and M9 are the chip grid's. The chip grid's M8 straps
run west to east at 20 um pitch for each rail, VSS at y = 20n and VDD at
y = 20n + 10 um, and sign-off takes each crossing of such a strap with a
block M7 strap of its net as a source (``power.sources``).

Budgets
-------

Core cycle
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - ps
   * - period
     - 1,250
   * - setup uncertainty
     - 40
   * - 5% OCV on the data path
     - about 60
   * - usable register to register at SS
     - about 1,150
   * - macro read, clock to data (218 typical, 10% derate)
     - 240 (estimate)
   * - macro setup (50 typical, derated)
     - 55 (estimate)
   * - read path, macro through read select, forward select and update
     - about 1,070 (estimate)
   * - update loop, update register to update register
     - about 570
   * - buffered M6 across 309 um (BUFx4, 11.9 ohm and 0.18 fF per um)
     - about 250

The read path is the longest in the lane and leaves about 80 ps. The update
loop leaves about half a cycle. A buffered wire crosses the whole block in
about a fifth of a cycle, so no bus of this floorplan needs a station of its
own. The longest one, from the second cost stage to the queue head, is under
120 um (about 100 ps) wherever both stand in the east region.

Latency
~~~~~~~

The message is offered from the cycle after edge 5 and transferred at edge
6, so a symbol on a single-pass array takes 6 cycles with ``cost*_ready``
high.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - edges
     - release 1.0
     - release 1.1
   * - intake to update register (read, select, update)
     - 0 to 2
     - 2
     - 2
   * - two cost stages
     - 2 to 4
     - 2
     - 2
   * - bus stations
     -
     - 3
     - 0
   * - queue head load
     - 4 to 5
     - 1
     - 1
   * - transfer
     - 5 to 6
     - 1
     - 1
   * - accept to transfer
     -
     - 9
     - 6

This leaves 4 of the 10 cycles allowed. A station that a later floorplan
needs costs one cycle of latency and one queue entry, with no change
elsewhere.

A symbol on a sixteen-symbol array with ``COST_WIDTH`` below 16 spends one
more cycle in the generator, so its message is loaded at edge 6 and
transferred at edge 7 (7 cycles, 10 in release 1.0). The specification's
bound covers single-pass arrays only.

Queue depth
~~~~~~~~~~~

A credit is taken at acceptance (edge 0). The message is loaded into the
queue head at edge 5 and leaves at edge 6, which also sets the credit flop
beside the queue. The unregistered return wire reaches the credit counter,
and the registered ready is formed from the counter's next value, so ready
is high again after edge 7 and the credit is spent at edge 8. A credit is
thus out for 8 cycles, so 8 entries (the head and seven stored messages)
sustain one symbol a cycle. Each return station would add one edge and one
entry. The return wire crosses the block in about 250 ps, so none is
planned.

A two-pass symbol holds its credit for 9 cycles, but the intake leaves the
cycle behind it empty. When a symbol is offered at edge t, the credits out
belong to single-pass symbols accepted at edges t-7 to t-1 and two-pass
symbols accepted at t-8 to t-1. If a two-pass symbol was accepted at t-8,
edge t-7 was its bubble, so at most 7 credits are out and the symbol is
taken. Eight entries therefore sustain the intake's full rate for any mix of
arrays at every ``COST_WIDTH`` from 8 to 16.

With ``cost*_ready`` low, each lane takes 8 symbols (7 in the queue storage,
1 in the head once the pipeline drains) and then holds ``sym*_ready`` low.
Release 1.0 took 11.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - outside (ps)
     - inside (ps)
     - inside path
   * - west, ``sym*`` in and out
     - 450
     - 760
     - pin to intake and ready logic, ready register to pin
   * - east, ``cost*`` in and out
     - 650
     - 560
     - queue head to pin, ``cost*_ready`` to the pop logic
   * - north, ``ahb_*`` in and out
     - 1,100
     - 1,325
     - against ``fabric_clk``, 75 ps uncertainty

The inside figures are the period less the outside delay and the setup
uncertainty, before OCV. The east budget is the tightest, which is why the
queue heads stand at the east edge.

Other limits
~~~~~~~~~~~~

SLVT cells are at most 32% of all cells, counted by a project script. Setup
and hold are met at SS with 5% OCV, and hold also at FF.

Verification
------------

A Python reference model (``model/``) implements the interface
specification's arithmetic and rules and writes the test cases in
tests/cases/. The self-checking
testbench is written from the specification and has these runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - ``+test=workload``
     - both lanes offered a symbol every cycle with same-array runs and
       ``cost*_ready`` high, reporting ``FIGURE lane_symbols_per_cycle`` and
       ``FIGURE latency_cycles``
   * - ``+test=backpressure``
     - random ``cost*_ready``, no message lost or reordered
   * - ``+test=frames``
     - multi-tile frames, back-to-back tiles on one lane, both lanes
       reloading together, one lane idle, the update tile on either lane,
       frame commands posted early, latency on each tile's first symbol
   * - ``+test=host``
     - table loads back to back, TABLE_READ, counters, AHB errors,
       TABLE_WRITE during a frame
   * - ``+test=invalid``
     - every kind of invalid symbol, between valid symbols on one array
   * - ``+test=saturation``
     - long same-symbol runs to the count limit and the minimum probability
   * - ``+test=reset_core``
     - core reset at every phase of a transfer in mid-traffic, an access in
       the first cycle after it ends
   * - ``+test=reset_fabric``
     - fabric reset at each phase of a command handshake, an access in the
       first cycle after it ends
   * - ``+test=protocol``
     - the update tile not marked last, FRAME_END with no update tile
   * - ``+test=abort``
     - core reset with a command outstanding, including a waiting frame
       command

Two small Murphi models (``make model``) cover the frame, tile and host
protocol and the lane pipeline cycle by cycle. Project scripts cover the scan
shift through every chain, a four-state reset check, the floorplan and scan
targets, the SLVT share, utilization and the bus plan.
