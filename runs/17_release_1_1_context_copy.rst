Release 1.1 with the context copy mends, and the renewed testbench
===================================================================

Two faults in ``context_copy`` were mended (commit db930fa), and the locked
limits and testbench were renewed (commit 20ce3b5). This record covers the
runs that took the mended RTL to GDS and the clean-checkout run that signs
it off. Every flow stage ran at eight threads, detailed routing at
fourteen.

The faults and their unit bench
-------------------------------

* STATUS bits [4] and [5] were registered from the lane's ``lane_open``,
  which is low in the lane's reloading state, so a lane read as closed for
  the whole of a tile reload (about 265 core cycles). The interface
  specification (Registers, STATUS) keeps a lane open during its tile
  reloads. The status level is now ``lane_open | reload_request``.
* A load into a lane masked the saved word with the count field alone, so
  the unused bits ([63:51] of a four-symbol array, [255:231] of a
  sixteen-symbol one) reached the lane as written and a frame-end save
  wrote them back. A load now keeps bits [44:0] and [224:0] only
  (interface specification, Contexts).

Neither changes a cost message, so the top-level bench's messages are as
before. The context copy's unit bench (``make core-unit``, now in ``make
test``) checks both: it compares every lane load with the saved words with
the count and the unused bits cleared, saves arrays 231 and 585 (written
with every unused bit set) back from a lane that never updated them and
reads them, and reads the status level in every cycle of a reload on the
behavioural lane that drops ``lane_open`` meanwhile. With the
``context_copy.sv`` of commit 65d7f59 it fails nine checks::

  BENCH FAIL frame start: lane 0 holds the saved probabilities, count and unused bits cleared (639 arrays differ)
  BENCH FAIL STATUS lane 1 open through its reload (read closed in 262 cycles)
  BENCH FAIL array 231 after the save: unused and count zero, probabilities kept (fff80ebcc3c25be3)
  ...
  BENCH FAIL 9 checks failed

and with commit db930fa it prints BENCH PASS.

The renewed testbench at widths 8 and 12
----------------------------------------

The lock's testbench now expects a two-pass message 7 cycles after its
acceptance, the plan's figure. Before, it expected release 1.0's 10: at each
of ``COST_WIDTH`` 8 and 12, five runs passed and nine stopped 200 ns after
their first two-pass message, behind the listed ``bench-widths`` miss. With
the renewed testbench, ``make test`` on commit 20ce3b5 passes all fourteen
runs at each width in full (5 min 54 s at four threads for the whole
target). The workload run transfers 1,005 and 985 two-pass messages on
lanes 0 and 1 at each width, all at 7 cycles, and single-pass messages at
6. The listed row, the filter that let its line through and the negative
target that showed the filter are removed.

First development run: the port register step with the old register set
------------------------------------------------------------------------

The mended netlist went through the flow of commit 3449f88. Synthesis gave
40,120 cells and 8,267 flops. At global route the port register step lifted
nine leaves, and its 84 registers ended -43.7 to +22.9 ps from the core_clk
registers' mean at SS on global-route parasitics. Three of those leaves
(``clkbuf_leaf_13``, ``_25`` and ``_26``, at x 64 to 77 um) had climbed
onto the register tree's root net, whose driver stands at x 185 um: global
repair left their inputs at 332.7 to 339.5 ps, over Liberty's 320 ps, and
repair does not touch clock nets. The run was stopped in detailed routing.

Two reasons to change the step came from it:

* The step took its registers from the worst timing paths, 84 on core_clk,
  while sign-off's port skew check counts every register on a port path
  (504 in the previous run); the early side of that run's sign-off figure,
  lane 1's ``lane_open``, was not among the 84. The step now walks the
  netlist forward from the sym, cost and ahb_ inputs and backward from the
  outputs through logic alone: 827 registers, 493 on core_clk,
  ``lane_open`` of both lanes among them.
* A climb now goes back, for good, when a sink on its new feed is slower
  than the tree's worst clock buffer input before the step (247.2 ps at SS
  on global-route parasitics).

Development run of commit 020f88a
---------------------------------

The flow with the changed port register step, on the mended netlist, into
the development build::

  synthesis      40,120 cells (the stage's count), 8,267 flops            84 s
  placement                                                              417 s
  clock tree                                                             593 s
  global route   493 port registers on core_clk; 7 leaves climbed onto a
                 net whose slowest sink reached 370.9 ps, all went back;
                 port registers -17.6 to +37.2 ps from the mean at SS;
                 setup SS -122.8 ps, hold FF -19.3 ps, no overflow       489 s
  global repair  setup SS +0.1 ps, hold SS +25.8, FF +10.0 ps,
                 no slew, capacitance or fanout violation                 338 s
  detailed route 0 violations after iteration 8, 26.7 GB peak          3,827 s
  ECO round      before: setup SS -17.0 ps (3), hold FF -14.0 ps (36);
                 118 swaps, 13 of them clock cells on hold capture paths
  final          setup SS +5.1 ps, hold SS +19.4 ps, hold FF +3.2 ps;
                 core_clk spread 195.3 ps, slew at most 54.2 ps at SS;
                 47,090 cells (taps, fill and decaps aside), 6,748 um²;
                 132 pins over Liberty's 320 ps slew limit

All 132 pins are loads of one net. ``place4898``, a BUFx10 that the place
stage's repair inserted, drives the A1 inputs of 191 OA21 cells packed in a
6 x 15 um patch (x 64 to 68 um, y 38 to 53 um). Which RTL signal the net
carries was not traced; the message of commit 15f7ce0 calls it the load
mask of the context copy's data registers, which no run showed. Its own edge is 124 ps
and the net holds 22 fF of wire, yet the far loads see 486 ps routed: the
routed wire's resistance makes it. Global repair saw no violation on
global-route parasitics, and a swap cannot mend a wire. Of the final
netlist's signal nets, 35 have more than 64 loads, two more than 96 and
only this one more than 128; every net of up to 99 loads stayed within the
limit. The previous netlist's development run (commit 3449f88) ended with
no pin over the limit.

The place stage's repair now runs with ``set_max_fanout 100`` (commit
15f7ce0), which splits that net and no net that routed within the limit.
The bound is set in the place stage alone; the sign-off SDC and the
hand-off SDC set none. Sign-off was not run on this development build; its
hand-off views were built but not committed.

Clean-checkout run
------------------

A fresh clone of commit 15f7ce0, an empty build folder and an empty HOME,
started at 21:27 UTC::

  make signoff SIGNOFF_ARGS=--record

The committed hand-off views were those of the development run of commit
3449f88 (the previous netlist), so sign-off's rebuilt check was bound to
fail on this run; the run's purpose is the layout of the mended RTL with
every other check, and views that a later clean-checkout run can be held
to. The synthesized netlist and the floorplan database are byte-identical
to the development run's (md5 ``ab6c2f7b...`` and ``b72aa8a0...``); from
the place stage on, the fanout bound makes the layouts differ.

::

  synthesis      94 s      floorplan   115 s      placement   454 s (49.0% after placement)
  clock tree    569 s      global route 474 s      global repair 357 s
  detailed route 4,417 s, 0 violations after iteration 9, 26.8 GB peak
  ECO round      541 s     final stage  211 s

  global route   493 port registers; 6 leaves one level up, 4 back;
                 port registers -10.5 to +40.9 ps from the mean at SS
                 (-7.9 to +53.4 before); setup SS -138.0 ps, hold FF -21.8 ps
  global repair  setup SS +0.3 ps, hold SS +25.3 ps, hold FF +10.0 ps,
                 no slew, capacitance or fanout violation
  before the ECO setup SS -31.1 ps (3), hold FF -22.2 ps (45)
  ECO round      199 swaps, 23 of them clock cells on hold capture paths
                 (two rounds)
  final          setup SS +9.6 ps, hold SS +14.3 ps, hold FF +3.3 ps;
                 fabric_clk setup +374.7 ps; no slew, capacitance or
                 fanout violation; core_clk spread 196.9 ps, clock slew
                 at most 52.1 ps at SS; 46,998 cells (taps, fill and
                 decaps aside), 6,740 um²

.. image:: images/final_release_1_1_context_copy.png
   :width: 100%

``make handoff-compare-lef`` on this run's LEF against release 1.0's::

  outline 310.5 x 106.38 um, reference 310.5 x 106.38 um
  pins 574 with 630 shapes, reference 574
  LEF COMPARE PASS, outline and every pin's layer and shapes equal

``make latency-doc`` on this run's final netlist (doc/latency.rst): 6
cycles on both lanes on RTL and netlist, the plan's figure; two-pass 7 at
widths 8 and 12 against the testbench's 7.

The project's own checks and sign-off (2 h 41 min in all, 21:27 to 00:08
UTC)::

  FLOORPLAN CHECK PASS      (RTL freeze outline, 48.0% at the start, 50.9% placed)
  BUS PLAN CHECK PASS
  SCAN SHIFT PASS
  LATENCY PASS              (6 cycles on both lanes, RTL and final netlist, planned 6)
  HANDOFF CHECK PASS (8 of 8 steps)
  own checks passed: reset-xcheck check-final check-bus-plan scan-sim latency handoff-check
  FAIL  rebuilt      0 of 13 items passed
  PASS  slack 42 of 42, clocks 16 of 16, electrical 13 of 13, routing, drc, lvs,
        ir, power, bench, gatesim, coverage, mutants, equiv, goals ...
  SIGNOFF FAIL cdf_emulator (not signed off): 28 passed; failed: rebuilt;
        not applicable: frozen, antenna, levels, faults, record

Sign-off's figures: setup +9.6 ps at SS, hold +3.3 ps at FF (+14.3 at SS),
port skew 53.6 ps (62.5 allowed), clock slew 37.5 ps at TT, clock skew
88.3 ps, 40,100 synthesized cells, 46,998 placed, 6,739.7 um², power
130.66 mW at TT (every macro counted twice). ``runs/signoff.csv`` holds
them (``--record``). Against the 9f87892 candidate run: setup +9.6
against +5.9 ps, hold at FF +3.3 against +0.9 ps, 259 fewer synthesized
cells, 79.7 um² more cell area.

The hand-off views of this run were committed afterwards (commit 1febe84),
for the next clean-checkout run to be held to.

Release 1.1 run: clean checkout of commit d7f147a
-------------------------------------------------

Commit d7f147a has the RTL, flow and constraints of 15f7ce0; what it adds
are the hand-off views of the 15f7ce0 run, ``runs/signoff.csv``, documents,
run records and the layout picture (``git diff --stat 15f7ce0 d7f147a``). A fresh clone, an empty build folder and an empty HOME,
started at 00:45 UTC on 2026-12-24::

  make signoff SIGNOFF_ARGS=--record

::

  synthesis       88 s      floorplan    77 s      placement   385 s
  clock tree     520 s      global route 554 s     global repair 272 s
  detailed route 4,201 s, 0 violations after iteration 9, 26.5 GB peak
  ECO round      365 s      final stage  179 s
  whole target   148 min (00:45 to 03:13 UTC)

Every stage's result equals the clean-checkout run of 15f7ce0, byte for
byte (md5 of each file, first 12 digits)::

  synthesis netlist        ab6c2f7b5682  both runs
  floorplan database       b72aa8a0aaba  both runs
  placement database       6a1053ef3bc6  both runs
  clock tree database      f55234b0765f  both runs
  global route database    1dbfc397d527  both runs
  global repair database   eaf36fd47d2f  both runs
  detailed route database  f80451e488b7  both runs
  ECO and final database   c102ebd856a5  both runs
  final netlist            e6ede7d8ecb8  both runs

The final GDS differs in its library and structure header records alone
(189 of 8,796,828 records, the ones that carry the write time), and the
final SPEF in its ``*DATE`` line alone. Of the hand-off folder, the LEF,
both netlists, both SDC files, all twelve Liberty models and their logs are
byte for byte the 15f7ce0 run's; the GDS and SPEF differ as above. The
detailed router's time differs (4,201 against 4,417 s) with the same
violation count after each iteration. The final figures are therefore
those of the 15f7ce0 run above, and the layout picture above is this
run's layout as well.

The project's own checks and sign-off::

  FLOORPLAN CHECK PASS      (RTL freeze outline, 48.0% at the start, 50.9% placed)
  BUS PLAN CHECK PASS       (22 group items, 8 layer items)
  SCAN SHIFT PASS           (7 chains of 1,019 or 1,020 flops, 1 of 1,126)
  LATENCY PASS              (6 cycles on both lanes, RTL and final netlist, planned 6)
  HANDOFF CHECK PASS (8 of 8 steps)
  own checks passed: reset-xcheck check-final check-bus-plan scan-sim latency handoff-check
  PASS  lock 3 of 3, rebuilt 13 of 13, slack 42 of 42, clocks 16 of 16,
        electrical 13 of 13, routing, drc, lvs, ir, power, bench 16 of 16,
        gatesim 24 of 24, coverage, mutants, equiv, goals ...
  SIGNOFF PASS cdf_emulator: 29 passed; not applicable: frozen, antenna,
        levels, faults, record

Sign-off's figures equal the 15f7ce0 run's: setup +9.6 ps at SS, hold +3.3
ps at FF (+14.3 at SS), port skew 53.6 ps (62.5 allowed), clock slew 37.5
ps at TT, clock skew 88.3 ps, 40,100 synthesized cells, 46,998 placed,
6,739.7 um², power 130.66 mW at TT, static drop 2.2% (15.5 mV), 100% of
lines and 99.7% of branches covered, 30 of 30 and 20 of 20 mutants
caught. ``--record`` wrote ``runs/signoff.csv`` with the same figures as
the committed file, which is therefore unchanged.

The release bars, on the same build (``signoff run
signoff/cdf_emulator.toml --release --out build/signoff_release``, 13 min
54 s)::

  PASS  rebuilt 13 of 13, ... record 21 of 21
  SIGNOFF PASS cdf_emulator: 30 passed; not applicable: frozen, antenna,
        levels, faults

The record check held this run's figures to ``runs/signoff.csv`` as
committed.

Figures regenerated from this build, in a second clone of d7f147a whose
build folder is this run's, one target after another:

* ``make power-breakdown``: 130.66 mW, of which 81.45 mW in the macros'
  views, the specification's 40 mW, and 9.21 mW of logic (clock network
  3.08, registers 2.56, combinational logic 1.75, repair buffers 1.74,
  hold buffers 0.08 mW); POWER BREAKDOWN PASS.
* ``make power-scan``: 57.40 mW with the specification's 40 mW, so 17.40
  mW of which 12.44 mW in the macros' views (estimate, 31 cycles at 100
  MHz, TT).
* ``make group-slack``: the worst setup slack into a lane's register
  groups is 9.6 ps (lane 1, cost stage 1), then 12.8 ps (lane 1, update
  register) and 13.0 ps (lane 0, cost stage 1); GROUP SLACK PASS.
* ``make integration-tables`` rewrote the measured tables of the
  integration notes; ``make latency-doc`` rewrote doc/latency.rst (6 cycles
  on both lanes on RTL and netlist; two-pass 7 at widths 8 and 12 over
  1,005 and 985 messages, the testbench's 7).

The bus plan notes, the plan's power paragraph and the verification notes
now quote this run.
