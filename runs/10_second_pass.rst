Second full pass: 30 um west gap to a routed GDS
================================================

The second full pass ran the flow of commit 8b8c8c2 from synthesis to the
routed database at eight threads, fourteen for detailed routing
(``make final THREADS=8 ROUTE_THREADS=14 ROUTE_END_ITER=3``), and its final
stage with ``FINAL_FROM=route`` as committed in 08c5453, the stage scripts
being otherwise unchanged. Its floorplan and the trials that led to it are
in the route demand record.

Placement and port registers
----------------------------

Synthesis with ``memory -nowiden`` gave 46,196 cells. The held port
registers stayed in their boxes, each queue-head flop in the row of its own
east pin, and the bus plan's 28 group items passed on the placed database
(``make check-bus-plan``; the 14 layer items wait for routing)::

  core_clk   setup WNS     -5.6 ps  TNS      -52.2 ps  failing endpoints     16  hold WNS     33.0 ps
  utilization 53.2% (cells and taps 7600 um2, macros 9011 um2, core 31249 um2)
  cells 47891 (taps aside), LVT 33.3%, RVT 63.5%, SLVT 3.2%

Clock tree
----------

In the first pass each macro's clock buffer hung beside the nearest
register leaf and reached the macro about 100 ps after the capturing flops,
so the read path, the critical one, lost that much. Each macro buffer now
climbs the tree one level a round until its macro leads the registers' mean
insertion delay by 50 ps::

  macro clocks at SS: registers' mean 344.7 ps, macros 396.1 to 417.3 ps before the climb,
    274.7 to 420.6 ps after (target 294.7)
  worst setup slack at SS before repair: macro reads -126.4 ps before, -111.9 ps after;
    macro writes 349.3 ps before, 210.5 ps after

The write side gave up 139 ps of setup margin and kept 210 ps, and hold
repair needed 2,546 buffers against 4,333 in the first pass, because the
register files' 50 ps hold on write data, address and enables now starts
earlier. One macro buffer climbed in every round without reaching the
target. At global route the worst read path starts at lane 1's four-symbol
bank 0, whose clock arrives at 383 ps, 21 ps after its capturing flop's: its
buffer stands at the south edge beside the macro's clock pins, is fed from a
repair buffer on the tree's trunk, and drives 51 fF.

The tree builder now sizes for 60 ps of slew at SS, and four gated leaves
whose sinks stood up to 100 um from their driver got a buffer at the centre
of those sinks (9 sinks). The spread grows because the macros are early on
purpose and the far sinks are late by one buffer::

  core_clk   setup SS WNS      0.0 ps  hold SS WNS    28.8 ps  hold FF WNS     3.1 ps
  core_clk    9619 sinks  insertion  276.5 to  479.6 ps, mean  410.6  spread 203.1 ps  slew at most  55.0 ps
  fabric_clk  1128 sinks  insertion  277.4 to  296.5 ps, mean  287.5  spread  19.0 ps  slew at most  24.5 ps

Global route
------------

Global routing took 3 minutes against 48 in the first pass, with zero
overflow after five of the router's default extra iterations (the first
pass had needed 30 with its layer rules removed)::

  Total          4090458        955693           23.36%             0 /  0 /  0
  core_clk   setup SS WNS    -99.6 ps TNS   -1392.5 ps (58)  hold SS WNS   -23.3 ps  hold FF WNS   -18.3 ps

.. list-table:: Band cuts at global route, first pass against this pass (M2, M4 and M6)
   :header-rows: 1

   * - cut
     - first pass
     - this pass
   * - west end of the rows
     - 899 nets, 44%
     - 1,226 nets, 60%
   * - one sixth along
     - 1,302, 63%
     - 1,385, 67%
   * - one third
     - 1,571, 76%
     - 1,517, 74%
   * - one half
     - 1,604, 78%
     - 1,365, 66%
   * - two thirds
     - 1,809, 88%
     - 1,502, 73%
   * - five sixths
     - 1,730, 84%
     - 1,374, 67%
   * - east end of the rows
     - 1,512, 73%
     - 1,085, 53%

The busiest band cut carries 1,517 nets on 2,059 tracks (74%), with M4 at
81% and M6 at 83%. The busiest pin channel mouth uses 49% of its tracks, the
west gap 25% and the saved store's channel 5%.

Repair on global-route parasitics brought setup to -21.9 ps (45 endpoints,
TNS -443.8 ps), every read of a register file into the update register,
with hold met at both corners and no slew, capacitance or fanout miss.

Detailed route
--------------

The route stage first ran with the router's own iteration limit. After
three iterations it had 17,512 violations left, against 28,340 at the same
point of the first pass, and each iteration took 14 to 24 minutes at
fourteen threads. At that rate it could not finish within the session, so
it was stopped and run again with ``ROUTE_END_ITER=3`` (iterations 0 to 3;
the first three repeat exactly at a fixed thread count), and the ECO stage
with ``ECO_END_ITER=2``. The committed default leaves both empty, and
``make signoff`` from a clean checkout routes without a limit::

  iteration          0        1        2        3
  first pass    51,170   29,083   28,340   20,338
  this pass     43,056   18,918   17,512    9,059   (79 minutes, 27.9 GB peak)

  iteration 3, by type: eolKeepOut 3,761, Short 2,958, EOL 857, Metal Spacing 917,
                        CutSpcTbl 429, Recheck 138; M2 3,828, M3 1,922, M4 2,313

Of the 9,059 violations 8,918 lie in the band between the rows, 5,061 of
them at x 120 to 140 um and 2,337 at x 140 to 160 um. That is where the
global route's busiest cut was (x 126, 74% of the horizontal tracks), and
where the copy datapath's save and load words cross the update loops. The
west gap, the east region and the pin channels have 141 between them. The
band at x 120 to 160 um is therefore still the design's limit, and the next
step is to take demand out of it, not more router iterations.

ECO round
---------

On the extracted parasitics of the routed database the core clock missed
setup by 7.9 ps on 8 endpoints, hold was met at SS (11.6 ps) and FF
(3.1 ps), and 151 pins missed slew, capacitance or fanout::

  before the ECO: timing at SS and FF, extracted parasitics
    core_clk   setup SS WNS     -7.9 ps TNS     -32.8 ps (8)  hold SS WNS    11.6 ps  hold FF WNS     3.1 ps
    fabric_clk setup SS WNS    260.7 ps  hold SS WNS    28.3 ps  hold FF WNS     8.7 ps
    slew, capacitance and fanout violations: 151

The ECO stage as written failed, for two reasons that the next pass must
fix. The resizer did not use the extracted parasitics (``EST-0027 no
estimated parasitics. Using wire load models``), so hold repair saw 283
violating endpoints that the extracted timing did not have and inserted
291 buffers. Then ``detailed_placement`` was free to move every cell, not
only the new and resized ones, and the incremental detailed route found
1,030,184 violations at 30% of its first iteration: cells had moved under
wires that were kept. The stage was stopped. The fix is to lock every
existing instance around the legalization and to repair on global-route
parasitics after ``global_route -start_incremental``, as the repair stage
does; neither was tried in this pass. The final stage and sign-off of this
pass read the route stage's database (``FINAL_FROM=route``).

Final stage and sign-off
------------------------

The final stage read the route stage's database::

  detailed route: 9059 DRC violations in the router's report, 0 nets without wires
  core_clk   setup SS WNS     -7.9 ps TNS     -32.8 ps (8)  hold SS WNS    15.4 ps  hold FF WNS     1.4 ps
  fabric_clk setup SS WNS    266.1 ps  hold SS WNS    24.6 ps  hold FF WNS     8.7 ps
  slew, capacitance and fanout violations: 151
  core_clk    9619 sinks  insertion  276.3 to  505.0 ps, mean  417.0  spread 228.7 ps  slew at most  60.1 ps
  fabric_clk  1128 sinks  insertion  277.2 to  303.0 ps, mean  290.3  spread  25.8 ps  slew at most  36.2 ps
  credit return, lane 0: setup slack at SS 800.5 ps over 24 um in x
  credit return, lane 1: setup slack at SS 831.1 ps over 48 um in x
  cells 53536 (taps, fill and decaps aside), 8101 um2

The worst setup paths are no longer the register files' reads alone: the
update register into the second cost stage (-7.9 ps), the intake register,
now held 100 um west of the store's select logic, into the sixteen-symbol
select (-6.1 ps), and a read into the update register (-5.6 ps). The core
tree's spread of 229 ps has two causes made on purpose: the macros lead the
registers (276 ps at the earliest) and the far sinks of four gated leaves
sit one buffer later (505 ps at the latest). The placer put both credit
flops beside their counters, so the credit return crosses the block on the
cost ready input side and keeps 800 ps; no station is needed.

The full sign-off run on the routed GDS, both modes, with ``--record``::

  SIGNOFF FAIL cdf_emulator (not signed off): 20 passed; failed: rtl, clocks, electrical, sdc;
    open: routing, drc, lvs, slack

rtl, clocks and sdc failed only because their pending rows had nothing left
to cover (``nothing fails under the pending row``), and the electrical
class's port buffers likewise; those rows are removed. The memory change
closed the register names, the tree's slew setting the typical-corner clock
slew, the scan ports' constraints the sdc items, and ``buffer_ports`` the
port buffers.

.. list-table:: Sign-off, first pass against second pass
   :header-rows: 1

   * - item
     - first pass
     - second pass
   * - setup, SS
     - -27.0 ps, 42 endpoints
     - -7.9 ps, 8 endpoints
   * - hold
     - -4.7 ps (SS), -3.4 ps (FF)
     - -0.3 ps (FF), one endpoint
   * - slew misses at SS
     - 558, worst 575 ps
     - 151, worst 502 ps
   * - clock slew at TT
     - 72.8 ps on 7 pins
     - within 60 ps
   * - router violations
     - 20,338
     - 9,059
   * - LVS shorts
     - 273
     - 233
   * - power at TT
     - 132.81 mW
     - 132.13 mW
   * - wire length
     - 615,104 um
     - 559,082 um

The project's checks on the final database: the floorplan check, the
four-state reset check, the scan shift through all eight chains and the
latency run (9 cycles on both lanes, RTL and netlist) pass. The bus plan
passes its 28 groups and 12 of its 14 buses, including the cost ports under
the corrected rule, and fails the west port's layers (44% and 47% on M6
against 50%), because the intakes now stand in the west gap and the port's
wire is 82 to 84 um a bit, most of it over the saved store. The hand-off
read-back passes its port steps and fails the Liberty models' tolerance.

.. image:: images/final_second_pass.png

Global-route congestion of this pass (``images/congestion_second_pass.png``)
and its placement (``images/placement_second_pass.png``) are kept beside it.

Not done in this pass: a route to the router's own limit, a working ECO
round, and any change that takes demand out of the band at x 120 to 160 um.
