First full sign-off run
=======================

``signoff run signoff/cdf_emulator.toml -j 11 --record`` ran on the routed
GDS of runs/07 (commit 7bbca99, with the scan ports' constraints and the
unread-input list of commit 7025de3), in both modes, ``func`` and
``scan_shift``. It took about 19 minutes and renewed runs/signoff.csv. The
project's own checks ran beside it (``make own-checks``).

::

  SIGNOFF FAIL cdf_emulator (not signed off): 20 passed; failed: rtl, routing, drc, lvs, slack, clocks, electrical, sdc;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup -27.0 ps on 42 endpoints at SS in func; hold -4.7 ps (1) at SS and -3.4 ps (4) at FF in both modes
     - register-file read data into the update register; the macros' clock arrives late (runs/06)
   * - electrical
     - 558 pins over the 320 ps slew limit at SS; 33 input ports without a buffer
     - detours after the last repair; no buffer_ports in the flow
   * - clocks
     - 72.8 ps clock slew at TT on 7 fabric_clk pins, against 60 ps
     - the staging bank's gated clock leaves
   * - sdc
     - scan_in and scan_out have delays but no stated budget, and scan_out no load
     - the specification gives no tester timing, and scan_ports.sdc sets no load
   * - routing, drc, lvs
     - router rule markers, 6,607 traced shorts, 13 deck rules in the sampled windows, 273 LVS shorts
     - the detailed route stopped after four iterations with 20,338 violations
   * - rtl
     - 44 registers differ by name
     - Yosys widened two register arrays of the cost generator and renamed their flops; the netlist was proved equal slot by slot
   * - passed
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, power (132.81 mW), ir, corners, parasitics, constrained, exceptions, goals
     -

Sign-off's setup and slew figures equal the flow's final stage to the
picosecond. Power at the typical corner came out at 132.81 mW against the
plan's estimate of 60 to 80 mW; the difference is not analysed yet.

Own checks on the final layout: the floorplan and scan check passed, every
scan chain shifts in simulation, the latency on the netlist equals the RTL's
(9 cycles on each lane), the four-state reset check passed, and the bus plan
check failed on the cost ports' layers (47% and 39% on M4 and M6 against
50%).

Each failing item has a row in signoff/pending, with the bus plan's two
items under a key of the project's own. None is a 'tool:' row: no check was
seen to be wrong.

For the next pass: ``memory -nowiden`` in synthesis (tried on the whole
design, the ``rtl`` check then passed on an unplaced netlist); the macros'
clock one level higher in the tree; buffer_ports at placement; the centre
band's congestion (the frame-end save path carries all 512 read bits of each
lane to the saved store) and more router iterations; scan port budgets and
loads; an ECO stage on the routed database for the last setup, hold and
slew misses.
