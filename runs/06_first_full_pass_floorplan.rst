Saved store at the west edge, clock gate balance
================================================

The first clock tree (runs/05) left three problems: global routing could not
clear its overflow, hold repair needed 16,924 buffers, and the clock slew
reached 145.6 ps at SS. This record covers the floorplan, clock-tree and
global-route changes that took the trial netlist's RTL, unchanged, to a
global route without overflow. Every stage ran at eight threads.

Floorplan
---------

The saved store's column stood east of the lane rows at x 130 to 190 um.
Its two stacked 64x256 RAMs block M1 to M4 over all but 8.5 um of the
block's height, so every bus from the centre band to the east half had to
squeeze through that gap or climb to M6. A development global route put two
thirds of its 106,782 overflows over the column. The column now stands flush
with the west edge (the 256x64 pair at x 2 to 19, the 64x256 pair at x 29 to
62, all facing east), and the lane rows follow at x 72 to 173. Only the 52
symbol wires cross the column.

Placement of the same netlist gave about the same timing, so the move costs
nothing there::

  before  core_clk setup WNS -14.8 ps  TNS -148.1 ps (27)   utilization 54.0%
  after   core_clk setup WNS  -6.5 ps  TNS  -47.2 ps (12)   utilization 53.2%

Global route of the placed design, with no extra iterations, now overflows
5,259 times (M4 3,115, M2 1,315, M6 829), all in the centre band and the lane
rows at x 100 to 160 um. The nets there are mostly the four-symbol banks'
and the sixteen-symbol macros' read data, which go both to the update logic
and, for the frame-end save, west to the saved store. A routability-driven
placement was tried and changed nothing: its own estimate stayed under its
target, so it never inflated a cell.

Clock tree
----------

The tree builder puts the 73 clock gates on a tree of its own and balances
it against the registers' tree only roughly. The clock-tree stage now
measures, for each gate, the mean clock arrival of its registers against
the ungated registers of the same clock, and sets a BUFx4 in front of the
gate's clock pin for every 20 ps missing, in rounds until none is more than
10 ps early. Three rounds added 91 buffers (worst deficit 68.0, 42.5, 17.0,
then 9.6 ps). The scan chains now keep the flops behind one clock gate
together within each chain's strip, so that few shift paths cross between
branches of the tree.

.. list-table::
   :header-rows: 1

   * - clock-tree stage
     - runs/05
     - now
   * - core_clk insertion at SS
     - 353.8 to 541.3 ps (187.5)
     - 375.1 to 487.2 ps (112.1)
   * - clock slew at SS, most
     - 145.6 ps
     - 50.5 ps
   * - hold repair buffers
     - 16,924
     - 4,333
   * - core_clk setup WNS, SS
     - -10.9 ps
     - -5.5 ps (19 endpoints, -43.2 ps)
   * - hold WNS, SS and FF
     - -52.3 and -51.8 ps
     - +25.1 and +5.2 ps
   * - cells
     - 74,938
     - 60,115

These figures use estimated placement wires. The worst hold skew left is
between the saved store's write registers and its RAMs' clock (-135 ps at
FF), which hold repair covers with buffers on the write data.

Global route
------------

After the tree the raw overflow was 9,972. The router's extra iterations
then stalled: against overflow it drops the double-spacing rule of one clock
root net at a time and starts its iterations over, and 167 nets carry that
rule. The groute stage now removes the rule from those nets before routing
and allows 30 extra iterations. The stage's own run ended with no overflow
after 30 iterations (48 minutes, mostly on one thread)::

  M2  37.20%  M3  31.79%  M4  32.54%  M5  17.33%  M6  27.48%  M7  5.14%   overflow 0
  Total wirelength: 733827 um

.. image:: images/congestion_first_pass.png

The centre band between the lane rows, in front of the macros' pin
channels, is the most crowded part of the block.

The routed detours cost timing that the placement estimate did not show::

  core_clk   setup SS WNS -135.6 ps TNS -5977.1 ps (191)  hold SS -18.3 ps  hold FF -40.7 ps (80)
  fabric_clk setup SS WNS  413.5 ps                       hold SS -11.7 ps  hold FF -22.9 ps (205)
  slew, capacitance and fanout violations: 491

The worst path starts at a sixteen-symbol macro's read data, where an
INVx1 drives 36 fF of routed wire with a 569 ps edge. That macro's clock
arrives at 483 ps, about 100 ps after the update registers that capture its
data, because its own BUFx12 hangs below the net that feeds a register leaf
and then drives 51 fF of macro clock pins.

A new stage (grepair) repairs on the global-route parasitics and reroutes
what it changed incrementally. It inserted 228 buffers for slew, resized 155
cells for setup and added 1,073 hold buffers (7 minutes)::

  core_clk   setup SS WNS -17.0 ps TNS -106.1 ps (15)  hold SS -8.0 ps (1)  hold FF -3.9 ps (5)
  fabric_clk setup SS WNS 362.7 ps                     hold SS 32.6 ps      hold FF  9.3 ps
  slew, capacitance and fanout violations: 40
  cells 61424 (taps included)

Detailed routing starts from this database.

Not checked here: the effect of the lost spacing rule on the clock nets'
coupling, which only the extracted timing will show. The macros' late clock
is left as it is in this pass. Hanging each macro one level higher in the
tree, so that it is clocked ahead of the registers that read it, would give
the read path back about 100 ps at the cost of hold on the write data.
