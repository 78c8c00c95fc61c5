Second full pass: 30 um west gap to a routed GDS
================================================

The second full pass runs the flow of commit b4f7a47 (and the credit report
of the next commit) from synthesis to GDS in one ``make final`` at eight
threads, fourteen for detailed routing and the ECO stage. Its floorplan and
the trials that led to it are in the route demand record.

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
