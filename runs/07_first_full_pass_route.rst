First detailed route, GDS and full sign-off
===========================================

The repaired global-route database of runs/06 was routed in detail, filled,
extracted and streamed to GDS with the platform's KLayout layer map. This is
the first pass of the full design to a routed GDS; it is not clean.

Detailed routing
----------------

Fill and decaps of all three flavors went in first (80,217 instances), then
the router. At eight threads its first iteration took 34 minutes and left
51,170 violations, and the second ran at about 35 minutes, so that run was
stopped. The stage now stops after iteration 3 (``-droute_end_iter 3``,
iterations 0 to 3) and runs on 14 threads with nothing else running; it took
99 minutes and 28.5 GB::

  iteration 0   51,170 violations
  iteration 1   29,083
  iteration 2   28,340
  iteration 3   20,338   (M2 8,845, M4 5,402, M3 3,879; shorts 7,325, end-of-line keep-outs 8,107)
  Total wire length = 615104 um, no net left without wires

The violations sit where global routing was most crowded, in the centre band
between the lane rows and in the pin channels of the register files (the
congestion picture in runs/06). The router had not converged: iteration 3
still removed 8,000 violations.

Final views and timing
----------------------

The final stage wrote the database, DEF, netlist (taps, fill and decaps
left out), SPEF from OpenRCX with the platform's rules, read at both corners,
and the GDS (178 s)::

  core_clk   setup SS WNS -27.0 ps TNS -303.0 ps (42)  hold SS -5.2 ps (1)  hold FF -3.4 ps (4)
  fabric_clk setup SS WNS 246.0 ps                     hold SS 31.0 ps      hold FF  8.5 ps
  slew, capacitance and fanout violations: 558
  core_clk    9619 sinks  insertion 360.9 to 483.9 ps, mean 406.6  spread 123.0 ps  slew at most 65.4 ps
  fabric_clk  1128 sinks  insertion 280.2 to 343.3 ps, mean 315.8  spread  63.1 ps  slew at most 81.3 ps
  cells 56061 (taps, fill and decaps aside), 8317 um2

The worst setup path is again a register file's read data into the update
register (u_lane1.u_store.g_small[0] to u_lane1.u_adapt.update_probs[14]).
The worst slew misses (up to 575 ps against 320 ps) are on nets that the
router detoured after the last repair. The clock slews above are at SS; the
specification's bound of 60 ps is at the typical corner and is judged by
sign-off.

.. image:: images/final_first_pass.png

Not done in this pass: an ECO round on the routed database for the last
setup, hold and slew misses, and more router iterations.
