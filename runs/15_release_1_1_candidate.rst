Release 1.1 candidate run: clean checkout of commit 9f87892
===========================================================

Commit 9f87892 carries the release 1.1 RTL (no bus stations, queue depth
8), the outline fixed at the RTL freeze, the ECO round's capture-clock swaps
and the hand-off models of the development run that judged the netlist
(runs/ release 1.1 netlist record). This run is the candidate's one clean
checkout run.

Run
---

A fresh clone of commit 9f87892, an empty build folder and an empty HOME.
Every stage ran at eight threads, detailed routing at fourteen::

  make signoff SIGNOFF_ARGS=--record        23:38 to 01:26 UTC, 1 h 48 min, exit 2

The project's own checks all passed, and sign-off failed one check::

  FLOORPLAN CHECK PASS                   (outline of the RTL freeze, 48.0% at the start, 50.6% placed)
  BUS PLAN CHECK PASS                    (22 group items and 8 layer items)
  SCAN SHIFT PASS                        (8 chains, 0 mismatches)
  LATENCY PASS                           (6 cycles on both lanes, RTL and final netlist, planned 6)
  HANDOFF CHECK PASS (8 of 8 steps)
  own checks passed: reset-xcheck check-final check-bus-plan scan-sim latency handoff-check
  FAIL  rebuilt      0 of 13 items passed
          fail handoff/cdf_emulator.lef: differs from build/handoff/cdf_emulator.lef
          fail handoff/cdf_emulator_func_FF.lib: 709 entries differ from build/handoff/cdf_emulator_func_FF.lib ...
  SIGNOFF FAIL cdf_emulator (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Every other check passed in both modes: slack (42 items), clocks, electrical,
routing, DRC, LVS, IR drop, power, bench, gate simulation, coverage,
mutants and the goals.

Why rebuilt failed
------------------

The committed views came from the development run of the same content, and
this run built others. Both runs started from the same placement (the place
stage's DEF is the same file, byte for byte) and gave the clock tree stage
the same inputs (the global route stage's input hash, which covers the clock
tree's, is equal). The clock tree stage printed the same summary to 0.1 ps,
but its database differs: global route then found one track less on M2
(870,604 against 870,605) and from there the runs part.

::

                                  development run          candidate run
  global route, setup SS WNS      -101.5 ps (66)            -124.6 ps (65)
  global route, hold FF WNS        -26.8 ps                  -51.7 ps
  after global repair, setup       -2.0 ps (2)               -24.7 ps (4)
  after global repair, hold FF     -2.9 ps (7)               -11.6 ps (65)
  detailed route                   0 after iteration 27      0 after iteration 16
  before the ECO, hold FF          -4.9 ps (3)               -13.4 ps (38)
  final, setup SS / hold FF        +6.2 / +2.4 ps            +5.9 / +2.2 ps

The worst of the candidate's hold misses after global repair was write data
into a saved-store macro, whose clock reached it through two buffers that
repair had put on its long clock net. The ECO round's capture-clock
swaps (14 cells) and hold swaps (44) closed them. Release 1.0's runs had
repeated exactly, so the committed views matched. In this design the clock
tree stage does not repeat, so no run can match views that another run
wrote, and the hand-off views committed after this run are this run's own.
The miss stands in signoff/pending until a run repeats its predecessor's
layout.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 run
     - release 1.1 candidate run
   * - synthesized cells (sign-off)
     - 46,176
     - 40,359
   * - flops
     - 10,727
     - 8,267
   * - clock sinks, core_clk and fabric_clk
     - 9,619 and 1,128
     - 7,159 and 1,128
   * - cells routed (taps, fill and decaps aside), cell area
     - 54,403, 8,188 um²
     - 46,116, 6,660 um²
   * - utilization at the start, after placement
     - 51.8%, 55.5%
     - 48.0%, 50.6%
   * - latency, both lanes, RTL and final netlist
     - 9
     - 6
   * - core_clk setup at SS (sign-off)
     - +5.7 ps
     - +5.9 ps
   * - hold at FF (sign-off), at SS (final stage)
     - +3.3 ps, +19.4 ps
     - +0.9 ps, +6.6 ps
   * - clock spread core_clk, final stage
     - 193.3 ps
     - 250.3 ps
   * - detailed route: iterations to zero violations, time, peak memory
     - 17, 3,617 s, 27.1 GB
     - 17, 4,103 s, 26.3 GB
   * - ECO swaps
     - 309
     - 183
   * - power at TT, sign-off (counts every macro twice)
     - 132.26 mW
     - 130.78 mW
   * - registers, clock network, other logic (breakdown, TT)
     - 3.41, 3.76, 3.66 mW
     - 2.57, 3.22, 3.24 mW
   * - macros' views, the specification's macros
     - 81.44, 40.00 mW
     - 81.75, 40.00 mW
   * - scan chains
     - 7 x 1,371 and 1,126
     - 7 x 1,019 or 1,020 and 1,126

Sign-off's hold slack at FF (+0.9 ps) is below the flow's final stage
(+2.2 ps), because sign-off times with its own parasitics and derates. The
logic's power fell from 10.83 to 9.03 mW. The macro views' power rose by
0.31 mW, all of it switching power on the macros' outputs (1.65 against 1.34
mW); the cause was not analysed. The worst setup slack into the update register is 20.7 and 22.0 ps
(release 1.0: 26.8 and 9.1 ps) and into cost stage 1 11.8 and 5.9 ps (17.0
and 5.7 ps), lanes 0 and 1 (``make group-slack``).

.. image:: images/final_release_1_1_candidate.png
   :width: 100%

Hand-off and other checks
-------------------------

``make handoff-compare-lef`` on this run's LEF against release 1.0's::

  outline 310.5 x 106.38 um, reference 310.5 x 106.38 um
  pins 574 with 630 shapes, reference 574
  LEF COMPARE PASS, outline and every pin's layer and shapes equal

The LEF differs from the development run's only in the extent of its
obstruction rectangles (y from 0.187 against 0.229 um).
``make check-bus-plan-negative`` on this run's placement failed each edited
copy as it must.

Scan shift power (``make power-scan`` on this run's final netlist, TT, 31
cycles of shifting at 100 MHz with every chain full) is 17.44 mW besides the
specification's macro figure, of which 12.45 mW is the macros' views
(estimate, mostly the charge on their clock pins) and 4.99 mW the logic:
registers 1.79, clock network 1.31, other logic 1.88 mW. Release 1.0's final
netlist gave 18.58 mW in the same way (development run). The specification's
2 mW a macro is for an access every cycle at 800 MHz and is left out in
shift, where the macros' enables follow the shifted data. 8,081 nets are
unknown for part of the window (mostly the macros' read data and the logic
behind it), and that time counts in neither their toggles nor their duty.
``make power-scan-negative`` failed a missing, a truncated and a thinned
dump. ``make bench-widths`` is in ``make test`` with its listed
miss. ``signoff run --release`` was not run, since two rows are pending
(``bench-widths`` and ``cdf_emulator:rebuilt``).

Not checked
-----------

The candidate is not signed off. A second clean-checkout run of the commit
that carries this run's views was not made, so whether the layout repeats
is open.

After the run the clock tree stage was run twice more, at eight threads,
from copies of this run's synthesis, floorplan and placement. The three
databases all differ. Their logs agree line for line up to the detailed
placement after hold repair (HPWL 472,377.7 um legalized in all three), and
part at ``optimize_mirroring``::

  this run      [INFO DPL-0020] Mirrored 15595 instances   HPWL after 467847.9 u
  repeat a      [INFO DPL-0020] Mirrored 15594 instances   HPWL after 467847.6 u
  repeat b      [INFO DPL-0020] Mirrored 15594 instances   HPWL after 467847.5 u

So the mirroring step does not repeat from the same legal placement. The
place stage runs it too, though its DEF came out the same in both 1.1 runs.
Leaving the step out, or running it on one thread, is a flow change that
needs a whole run and was not tried.
