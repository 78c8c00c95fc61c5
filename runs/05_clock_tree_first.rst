First scan stitch and clock tree
================================

The placed trial netlist (runs/04) was taken through the next stages, which
are not yet part of CI: ``flow/scan.tcl`` stitches the chains by location,
and ``flow/cts.tcl`` builds both trees with the macros' clock pins hung on
the register tree, sources the SDC again with the tree built, and repairs
setup at SS and hold at SS and FF. This run used six threads.

The chains balance exactly: seven core_clk chains of 1,371 flops and one
fabric_clk chain of 1,126, with every synchronizer's first stage stitched
straight into its second stage, so that no chain ends on a first stage.

Timing with propagated clocks and estimated placement wires::

  core_clk   setup SS WNS -10.9 ps (7)  hold SS WNS -52.3 ps (19)  hold FF WNS -51.8 ps TNS -2163.7 ps (204)
  fabric_clk setup SS WNS 499.6 ps      hold SS WNS  20.1 ps       hold FF WNS   5.6 ps
  core_clk    9619 sinks  insertion  353.8 to  541.3 ps, mean  438.8  spread 187.5 ps  slew at most 145.6 ps
  fabric_clk  1128 sinks  insertion  284.2 to  312.1 ps, mean  301.6  spread  28.0 ps  slew at most  28.4 ps
  cells: 55380 placed, 2543 by the tree builder, 20 macro clock buffers, 63 by setup repair, 16924 by hold repair, 74938 now

The run is not acceptable as it stands. Hold repair added 16,924 buffers and
still left -52 ps, and the core tree spreads over 187.5 ps. The worst hold
skew is from the context-copy load registers to the lanes' macro write
clocks, which arrive 145 ps after those registers, on 256-bit buses with the
macros' own 50 ps hold requirement. The stitched scan paths, flop to flop
with no logic, add many more short paths across that spread.

Most of the hold failures are on the scan-in paths between neighbouring
chain flops: with ideal clocks all 400 sampled scan-in endpoints meet hold
at FF with about 25 ps to spare, and after the tree 9,660 endpoints fail. The
clock slew of 145.6 ps at SS will likely fail the sign-off limit of 60 ps at
the typical corner.

Global routing on this database did not finish: its overflow survived ten
extra iterations, and the run was stopped. A development global route of an
earlier placement (22,000 hold buffers, the stock 0.25 layer adjustment)
gave 106,782 overflows (M2 46,269, M4 50,832, M6 8,619), two thirds of them
over the saved-store macros at x 132 to 192 um. That column blocks M1 to M4
over about 92% of the block's height, so the west-to-east traffic must take
M6 or the 9.4 um gap between the large macros. This rests on that one
development run.

Next: stitch the chains after the tree, ordered by clock leaf and then by
location; smaller leaf buffers for the clock slew; balance the macros'
clock pins (each now has its own BUFx12 beside its pins) before any hold
repair; and rework the saved-store column (split it, or widen the gap)
before routing again. The clock-tree stage took 1,100 s and 1.9 GB at six
threads.
