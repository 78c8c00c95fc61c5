Release 1.0 run: clean checkout of commit 996fa3d
=================================================

Release 1.0 is commit 996fa3d, the commit that carries the fourth full pass
record with its README, integration tables, latency report and bus plan
status. The fourth pass's closing run had taken its stages up to the route
from a clean checkout of the commit before (990fb1a) and run the ECO round,
the final stage and sign-off from its own; this run is the one that the
release needs, every stage from one commit.

Run
---

A fresh clone of commit 996fa3d, an empty build folder and an empty HOME, on
the machine that the project's runs use (15 cores, 47 GB). Every stage ran
at eight threads, detailed routing at fourteen::

  make signoff SIGNOFF_ARGS=--record        14:29 to 16:12 UTC, 1 h 43 min, exit 0

Synthesis to global repair took 33 min. Global repair gave the same figures
as the fourth pass's release run of commit 990fb1a::

  core_clk   setup SS WNS    -42.6 ps TNS   -1145.7 ps (56)  hold SS WNS    26.2 ps  hold FF WNS     0.8 ps
  slew, capacitance and fanout violations: 0
  large nets split behind a second buffer: 19
  cells 59766 (taps included)

The detailed route ended with no violation after its sixteenth iteration,
as in that run, in 3,617 s (27.1 GB peak)::

  iteration   ...  11   12   13   14   15   16
  violations  ...  86   35   34   34   34   0
  [INFO DRT-0267] cpu time = 06:35:56, elapsed time = 01:00:17, memory = 21277.15 (MB), peak = 27058.65 (MB)

The ECO round and the final stage::

  before the ECO: core_clk setup SS WNS -27.9 ps TNS -304.4 ps (29)  hold FF WNS -0.1 ps (1)
  cells one flavor faster on setup paths: 307
  cells one flavor slower on hold paths: 1
  drivers one flavor faster on nets over the slew limit: 1
  swaps applied to the routed database: 309
  detailed route: 0 DRC violations in the router's report, 0 nets without wires
  core_clk   setup SS WNS      5.7 ps TNS       0.0 ps (0)  hold SS WNS    19.4 ps  hold FF WNS     3.3 ps
  fabric_clk setup SS WNS    295.0 ps TNS       0.0 ps (0)  hold SS WNS    31.4 ps  hold FF WNS     6.0 ps
  slew, capacitance and fanout violations: 0
  core_clk    9619 sinks  insertion  298.0 to  491.3 ps, mean  418.0  spread 193.3 ps  slew at most  52.5 ps
  fabric_clk  1128 sinks  insertion  300.9 to  336.7 ps, mean  317.2  spread  35.8 ps  slew at most  38.3 ps
  credit return, lane 0: setup slack at SS 809.9 ps over 55 um in x
  credit return, lane 1: setup slack at SS 703.2 ps over 89 um in x
  cells 54403 (taps, fill and decaps aside), 8188 um2

The project's own checks and the sign-off run::

  FLOORPLAN CHECK PASS
  BUS PLAN CHECK PASS                    (28 group items and 14 layer items)
  SCAN SHIFT PASS                        (8 chains, 0 mismatches)
  LATENCY PASS                           (9 cycles on both lanes, RTL and final netlist)
  HANDOFF CHECK PASS (8 of 8 steps)      (largest model difference 18.48 ps, scan inputs' setup, func SS)
  own checks passed: reset-xcheck check-final check-bus-plan scan-sim latency handoff-check
  SIGNOFF PASS cdf_emulator: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every class that applies passed, among them rebuilt (13 of 13: the
committed LEF and Liberty abstracts match the views this run built), slack
(42 of 42), routing, drc, lvs, electrical, clocks, sdc, gatesim, ir and
mutants. The run rewrote ``runs/signoff.csv`` with the same content as the
closing run's (git shows no change).

Release bars
------------

``signoff run signoff/cdf_emulator.toml -j 8 --release --out
build/signoff_release`` on the same build, with nothing pending::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cdf_emulator: 30 passed; not applicable: frozen, antenna, levels, faults

Comparison with the closing run
-------------------------------

The flow repeated exactly at the pinned thread counts. Sign-off's figures
are the same to the last digit (setup +5.74 ps, hold +3.26 ps, power 132.26
mW, wire 578,903 um, 8,187.6 um² of cells), the final netlist's sha256 in
the latency report is the same, the placement and congestion pictures are
the same files byte for byte, and the final layout picture, scaled to
1000 px, differs from the closing run's in no pixel (ImageMagick ``compare
-metric AE`` gives 0).

.. image:: images/final_release_1_0.png

Documents from this run
-----------------------

In the same build, ``make power-breakdown``, ``make integration-tables`` and
``make latency-doc`` wrote the integration notes' tables, the power tables
and doc/latency.rst with this run as their source. Only the source lines
changed; every figure was the same as the closing run's. The breakdown
gives 10.83 mW of logic, 81.44 mW of macro views and the specification's 40
mW for the macros, 132.26 mW in all.

``make handoff-check-bad`` ran on this run's views for the first time since
the models are timed at the drivers' slews, and caught both bad views::

  FAIL port cost0_ready of cdf_emulator.v has no pin in the LEF
  HANDOFF CHECK ports FAIL (1)
  bad LEF: caught
  HANDOFF CHECK wrapper FAIL (1070)
  bad model: 1070 ports and sides out of tolerance that the good model keeps within it
  bad model: caught
  HANDOFF CHECK BAD VIEWS CAUGHT

Not run
-------

The scan shift mode's power was not measured (the integration notes say
so). ``make lvs`` of the flow is not used; LVS is sign-off's lvs class.
