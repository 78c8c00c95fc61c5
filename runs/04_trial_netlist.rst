Trial netlist through placement
===============================

This is the design as landed for the trial netlist: the RTL with the update
loop of runs/03, the flow with the setup repair of runs/02, eight threads,
run by ``make ci`` on a clean checkout of commit ee4d864 (``make flow-ci``:
synthesis, floorplan, placement, the floorplan check and ``signoff run
--early``). The whole of ``make ci`` took 17 minutes.

Outline and area, from the floorplan stage::

  synthesized cells         6390.1 um2
  scan flops, 10723           781.7 um2
  macros, 20                9011.0 um2
  at 52% utilization      31120.8 um2
  core at 3:1            306.18 x 102.06 um (height in row pairs, width in sites)
  utilization of that core  51.8%

Timing at SS with 5% OCV, 10% on the macros, the specified uncertainties,
ideal clocks and estimated placement wires::

  core_clk   setup WNS    -14.8 ps  TNS     -148.1 ps  failing endpoints     27  hold WNS     -5.8 ps
    worst from u_lane1.u_store.g_large[3].u_slice.u_macro/rdata_out[37] to u_lane1.u_adapt.loop_probs[194]$_DFF_P_/D
  fabric_clk setup WNS    547.6 ps  TNS        0.0 ps  failing endpoints      0  hold WNS      8.9 ps
  crossings, resets and scan enable, worst slack against their bound    950.6 ps
  slew, capacitance and fanout violations: 3
  utilization 54.0% (cells and taps 7850 um2, macros 9011 um2, core 31249 um2)
  cells 49501 (taps aside)
    LVT    17216  34.8%
    RVT    30549  61.7%
    SLVT    1736  3.5%

Synthesis gave 46,242 cells (10,723 flip-flops). The core misses setup by
14.8 ps on 27 endpoints, inside the 60 ps (5% of the period) that this stage
allows before the clock tree. The worst paths are the macro read data into
the update register, in both lanes. The same flow on the RTL before its two
Icarus rewrites (runs/03, proved equal by Yosys) placed at -5.7 ps, so the
placement moves by about 10 ps with small changes of the netlist.
Everything through the macros rests on their typical-only views, so these
figures are estimates. Hold is not repaired before the clock tree, so its
small negative figures here are expected.

The floorplan check passed all 15 of its items (outline 3.000:1, starting
utilization 51.8%, placed utilization 54.0%, halos, 18 channel blockages,
macro orientation, 574 pins on their sides and layers, nothing above M7,
SLVT 3.5%, eight chains planned, 9,597 core and 1,126 fabric scan flops). ``signoff run --early`` on the placed database
passed lock, placement, sdc, constrained and exceptions.

Not run: clock tree, routing, parasitic extraction, hold repair, IR drop,
DRC and LVS, and the full sign-off run. The fabric domain holds 1,126 flops
against the plan's estimate of about 450, which the fabric scan chain will
show.

.. image:: images/placement_trial.png
