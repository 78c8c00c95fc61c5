First placement of the full design
==================================

The first synthesis of the complete RTL at ``COST_WIDTH`` = 16 gave 47,100
cells (10,125 flip-flops, 71 clock gates, 20 macros), so the width stays at
16: every narrower generator only removes cells, and 16 is the nearest to the
planned 50,000. The floorplan stage derived a 306.18 x 102.06 um core from
that area at 52% and 3:1, and global placement ran with the stock two
timing-driven reweightings, followed by ``repair_design`` only.

Timing at SS with OCV, ideal clocks and estimated wires::

  core_clk   setup WNS   -263.0 ps  TNS   -10810.5 ps  failing endpoints    181  hold WNS     -8.6 ps
    worst from u_lane1.u_store.small_selected[3]$_DFF_P_/QN to u_lane1.u_adapt.update_probs[178]$_DFF_P_/D
  fabric_clk setup WNS    527.6 ps  TNS        0.0 ps  failing endpoints      0  hold WNS     12.0 ps
  slew, capacitance and fanout violations: 10195
  utilization 53.3% (cells and taps 7649 um2, macros 9011 um2, core 31249 um2)

Every failing endpoint was in a lane's update loop. The worst path spent
about 165 ps buffering the registered bank select before the four-bank read
mux, then about 220 ps in a high-fanout tree (the count bits that pick the
rate for all fifteen adders), and then drove long wires (an OA211x2 into
27.7 fF at 167 ps of slew), because the update register also feeds the
macros' write data across the 100 um row and the cost generator to the east,
so the placer spread the loop. The 10,195 electrical violations were nearly
all on ``scan_enable``: the flow held it by case analysis, as sign-off does,
so repair never buffered its 10,000 loads.

What followed:

* The flow leaves ``scan_enable`` free, bounded by a 5 ns maximum delay, so
  that repair builds its tree (runs/02).
* Setup repair runs after buffering at placement (runs/02).
* The update loop is restructured in the RTL (runs/03).

The layout picture of this run was not kept.
