Fourth full pass: the router's patches and the slow select nets
===============================================================

The third pass's route ended with no violation in the router's own count,
yet sign-off found 26,717 markers with the router's checker, 18,651 judged
deck markers and five wires of the database missing from the GDS. This
record gives the cause of all three, the repair of the one slew miss that
remained, and the fourth full pass, which is the release run.

Patches lost in the ECO round
-----------------------------

The markers had a common pattern. The router's checker in sign-off listed
15,090 min-area markers on M2 (18,523 on M2 to M6) beside the 8,174
corner-spacing markers, and the deck's largest class was V1 enclosure by M2
(16,158). At a marked V1 (134.29, 67.28 um) the GDS held a VIA12 stacked on
a VIA23 with no M2 wire, so the M2 there was the two vias' 28 x 18 nm
enclosure (504 nm2 against the 666 nm2 minimum area). The detailed router
closes such spots with patches, and the patches were gone. Counting the
records of every wire in the two databases showed where::

  database                  wire paths   patch rectangles (RECT)
  route stage               1,319,512    95,699
  ECO stage and final          55,160         0

The ECO round read the routed database, ran ``extract_parasitics`` to time
its swaps, and wrote the database from that session. Extraction rewrites
every wire as one path per net and drops the patches (sign-off's layout help
says as much). The same rewrite left seven paths ending in a 3 nm segment
with a zero extension, such as ``( 296400 * ) ( 296397 * 0 )``; KLayout's DEF
reader joins those with the segment before and loses the 6 nm line end that
the database has, which were the five wires missing from the GDS.

The ECO round now chooses its swaps on an extracted copy in memory and lists
them, and ``flow/eco_apply.tcl`` applies the list to the routed database in a
session without extraction (250 swaps on the third pass's route). The final
stage writes the database and the DEF before it extracts. Rebuilt that way
from the third pass's route, the DEF holds 96,293 RECT patches, KLayout
warns of no joined path, and sign-off's routing, drc and lvs checks pass
every item (``signoff run --only routing,drc,lvs``; only their stale pending
rows failed)::

  sign-off item                    third pass    ECO with patches kept
  routing, checker markers             26,717        0
  drc, judged deck markers             18,651        0
  drc and lvs, wires missing in GDS         5        0
  lvs, shorts and opens                     0        0

Slew on large select nets
-------------------------

The one electrical miss of the third pass was a single net: ``net2912``, a
BUFx5 (SLVT) driving 73 AO21 select pins across the band, 345 ps at SS after
routing against the 320 ps limit. At global route it had been 243 ps, under
the repair's 20% margin, and no flavor swap can speed it further. The
detailed route lengthened its edge by 42%, far more than for other nets,
because a 73-sink tree across the congested band takes many detours.

Two broad repairs were judged at global route first. A slew margin of 30%
repaired 198 nets with 354 buffers (236 before) and cost 7 ps of setup
(-50.0 ps against -42.9 ps). A fanout limit of 64 (``set_max_fanout``)
buffered 55 nets, but the resizer's fanout buffering left 2,109 pins over the
slew limit at the estimate, and it was dropped. The repair kept is narrow:
after ``repair_design``, each net of 48 sinks or more whose slew reaches 70%
of the limit (224 ps) is split in two, the far half of its sinks behind a
second buffer of the driver's size at their centroid. On the third pass's
global route that split 19 nets with 19 buffers::

  global route, after repair                 before       after
  core_clk setup WNS / TNS at SS (ps)     -42.9 / -1,164.7   -42.6 / -1,145.7
  hold WNS at FF (ps)                       +0.9             +0.8
  pins over 224 ps / over 235 ps           1,032 / 404       484 / 163
  cells with taps                          59,747           59,766

The split changes the input of the detailed route, so its effect after
routing is known only from the fourth pass below.

Release run: clean checkout of commit 990fb1a
---------------------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
990fb1a, with an empty build folder, ran every stage at eight threads
(fourteen for detailed routing). Global repair reproduced the figures of the
split above exactly (setup -42.6 / -1,145.7 ps, hold at FF +0.8 ps, 19 nets
split). The detailed route ended with no violation after its sixteenth
iteration, in 3,768 s (27.7 GB peak) on this machine::

  iteration   0       1       2      3      4     5     6     7     8     9    10   11   12   13   14   15   16
  violations  31,554  11,451  9,832  2,439  1,414  771   598   452   358   217  138  86   35   34   34   34   0

The ECO round swapped 271 cells (270 on setup paths, 1 slew driver, none on
hold paths) and ended with setup +5.7 ps at SS and no slew miss, but one hold
path at FF at -0.1 ps. The sign-off run gave::

  SIGNOFF FAIL cdf_emulator (not signed off): 27 passed; failed: slack, rebuilt
    fail hold/func/FF: -6.6e-05 ns, u_lane0.u_queue.entry[1715]$_DFF_P_/QN to u_lane0.u_queue.entry[1697]$_DFF_P_/SI
    fail hold/scan_shift/FF: the same path
    rebuilt: 12 of the 13 committed abstracts (every Liberty model) differ from the views just built

Routing, drc, lvs, electrical, clocks and every other class passed. The
rebuilt failure was expected: the committed models came from the third
pass's route. The project's own checks passed except the hand-off read-back,
whose SS models put the scan inputs' setup 28.3 ps from the flat block's
(25 ps allowed).

Hold swaps that never reached a register
----------------------------------------

The failing path is a scan connection, a flop's QN straight into the next
flop's SI, with no cell between them. The ECO round's hold swaps found it
and made no swap. Its ``pin_instance`` looked each instance up by the pin's
name with ``findInst``, and the timer's names of bus registers carry
unescaped brackets while the database's carry escaped ones, so every
register such as ``entry[1715]`` was skipped, on hold and on setup paths
alike. A probe on the release run's final database swapped each of the two
flops one flavor slower::

  swap (probe, extracted parasitics)           hold slack at entry[1697]/SI, FF    setup WNS, SS
  none                                          -0.07 ps                           +5.7 ps
  launching flop SDFHx1 L to R                  +7.5 ps                            +5.7 ps
  capturing flop SDFHx1 L to R                  -0.38 ps                           +5.7 ps

``pin_instance`` now takes the instance from the timer's own pin object, the
hold swaps leave out each path's capturing register (its slower flavor
delays no data and raises its own hold time), and the list of swaps is
written as Tcl lists, so that a name with escaped brackets reads back
unchanged in ``flow/eco_apply.tcl``.

Hand-off models at the drivers' slews
-------------------------------------

The models are written without driving cells, because write_timing_model
would count a driver's delay into every arc; each port was then timed from
an ideal edge, the clock ports too. A first session per model now reads the
integration SDC, records the slew that its drivers give at every input, and
the model is written at those slews (``set_input_transition``). On the
closing run's database the largest difference at the scan inputs fell from
28.3 ps to 18.5 ps at SS, and all eight read-back steps pass.

Closing run
-----------

The route's inputs are unchanged by these two fixes, which touch only the
ECO round and the hand-off scripts. The closing run therefore took the
release run's stages up to the route into its build folder, where every
stage from synthesis to the route found its inputs' content unchanged and
kept its result, ran the ECO round and the final stage again, took the
hand-off abstracts into handoff/ with ``make handoff-update``, and ran
``make signoff SIGNOFF_ARGS=--record``::

  ECO round: 307 cells faster on setup paths, 1 slower on a hold path, 1 slew driver; 309 swaps
  core_clk   setup SS WNS      5.7 ps TNS       0.0 ps (0)  hold SS WNS    19.4 ps  hold FF WNS     3.3 ps
  fabric_clk setup SS WNS    295.0 ps  hold SS WNS    31.4 ps  hold FF WNS     6.0 ps
  slew, capacitance and fanout violations: 0
  core_clk    9619 sinks  insertion  298.0 to  491.3 ps, mean  418.0  spread 193.3 ps  slew at most  52.5 ps
  credit return, lane 0: setup slack at SS 809.9 ps over 55 um in x
  credit return, lane 1: setup slack at SS 703.2 ps over 89 um in x
  cells 54403 (taps, fill and decaps aside), 8188 um2

  own checks passed: reset-xcheck check-final check-bus-plan scan-sim latency handoff-check
  SIGNOFF PASS cdf_emulator: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off's figures of this run are in ``runs/signoff.csv``: setup +5.74 ps,
hold +3.26 ps, power 132.26 mW at TT (macros counted twice, see the
integration notes), wire length 578,903 um. The bus plan check passes all
42 items (the west port at 59% and 71% on M6, the cost port at 63% and 68%
on M2, M4 and M6).

This is not yet a clean-checkout run of one commit: the stages up to the
route ran from a clean checkout of commit 990fb1a, and the ECO round, the
final stage and the sign-off run from the commit that carries this record.
A clean ``make signoff`` of that commit is still to be run; since the flow
repeats exactly at a fixed thread count (global repair and the route of the
release run reproduced the earlier figures), it is expected, not known, to
give the same verdict. That run was made later as the release 1.0 run
(release 1.0 record) and gave SIGNOFF PASS with the same figures.

.. image:: images/final_fourth_pass.png

Global-route congestion (``images/congestion_fourth_pass.png``) and the
placement (``images/placement_fourth_pass.png``) of this pass are kept
beside it.
