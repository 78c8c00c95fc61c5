# cdf_emulator

`cdf_emulator` replays the AV1 entropy coder's symbols for two tiles at once,
so that mode decision prices its choices with the probabilities the entropy
coder will really use. Each lane takes one symbol a cycle on the west edge,
adapts the named probability array exactly as the AV1 coder does, and sends
a 204-bit message with the cost of every symbol of that array on the east
edge. A host on an AHB-Lite port loads the default tables and runs frames.
It is a flat ASAP7 block at 800 MHz (SS), about 50,000 cells and 20 SRAM
macros.

![routed layout](runs/images/final_release_1_1_context_copy.png)

## Releases

| release | commit | verdict | run |
|---|---|---|---|
| 1.0, released | 996fa3d | SIGNOFF PASS in func and scan_shift, every project check passing; `signoff run --release` SIGNOFF PASS | release 1.0 run (runs/ release 1.0 record) |
| 1.1, candidate | 9f87892 | not signed off: SIGNOFF FAIL on the rebuilt check alone, every project check passing | release 1.1 candidate run (runs/ release 1.1 candidate record) |
| 1.1, candidate with the context copy mends | 15f7ce0 | not signed off: SIGNOFF FAIL on the rebuilt check alone (views of the previous netlist), 28 passed, every project check passing; the views are now this run's | clean-checkout run of 15f7ce0 (runs/ release 1.1 context copy record) |

**Release 1.0 is commit 996fa3d**, and a clean checkout of it builds the
released block. One `make signoff SIGNOFF_ARGS=--record` on that checkout
gave SIGNOFF PASS in both modes with every project check passing, and
`signoff run --release` on that build also passed.

**Release 1.1 is a candidate at commit 9f87892.** It takes out the three bus
stations between the second cost stage and the cost queue, which the
release 1.0 bus plan showed carrying the message 4 to 8 um each, and the
three queue entries that covered them: about 2,450 flops go, the message
leaves at 6 cycles instead of 9, and the queue holds 8 messages instead of
11. The die, pins and M7 straps are release 1.0's, and the LEF's outline and
pins equal release 1.0's (`make handoff-compare-lef`). Its first
clean-checkout run (9f87892) passed every check but rebuilt: the clock tree
stage did not repeat from the same placement.

Since then the flow was changed so that it repeats (the mirroring step left
out; runs/ release 1.1 repeatable flow record), the global route stage
moves the clock feed of late port registers up the tree, and two faults in
the context copy were mended: STATUS now shows a lane open through its
tile reloads, and a load into a lane clears the unused context bits, so a
frame-end save no longer writes them back. The place stage's repair now
bounds fanout at 100, after a 191-load net ended 166 ps over the slew limit
once routed (runs/ release 1.1 context copy record).

**The clean-checkout run of commit 15f7ce0** (`make signoff
SIGNOFF_ARGS=--record`, 2 h 41 min) passed every project check and every
sign-off check but rebuilt, in func and scan_shift: setup +9.6 ps at SS,
hold +3.3 ps at FF, port skew 53.6 ps of 62.5, clock slew 37.5 ps at TT,
no electrical miss, routing, DRC and LVS clean, 40,100 synthesized cells
against a plan of 50,000 (sign-off passes up to 75,000). Its rebuilt check
held it to the hand-off views of the netlist before the mends, which no
run of the mended RTL can rebuild; the views in handoff/ are now this
run's own, and one more clean-checkout run of the commit that carries them
is what signs 1.1 off.

signoff/pending is empty.

The figures table below comes from the release 1.0 run and from the
release 1.1 candidate run of 9f87892; the clean-checkout run of 15f7ce0
ended with setup +9.6 ps at SS, hold +3.3 ps at FF and +14.3 ps at SS in
the flow's final stage, 0 router violations after iteration 9, no slew,
capacitance or fanout violation, 46,998 cells and 6,740 um², and a
single-pass latency of 6 cycles on RTL and netlist (doc/latency.rst); its
sign-off figures are in its record and in `runs/signoff.csv`.

## RTL freeze

The RTL was frozen at commit ee4d864, which both full passes took to GDS
unchanged, and release 1.1 changes it for the reason above (runs/ release
1.1 netlist record). The outline was fixed at the freeze and stays: 52%
starting utilization and 3:1 gave a core of 306.18 x 102.06 um and a die of
310.50 x 106.38 um (33,031 um²). The floorplan stage takes those figures
instead of deriving them from each netlist, and the floorplan check fails
any other outline. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message and in runs/.

## Targets and measured results

Layout figures come from the flow's final stage at SS with 5% OCV, 10% on
the typical-only macros, the specified uncertainties, propagated clocks and
OpenRCX parasitics, and from each run's sign-off (`runs/signoff.csv` holds
the sign-off figures of the clean-checkout run of 15f7ce0). Runs are listed in [runs/](runs/runs.rst).

| target | specification | release 1.0 run | release 1.1 candidate run | source |
|---|---|---|---|---|
| throughput | 1 symbol per lane per cycle | 1.0 | 1.0 | sign-off's bench; `make latency` on RTL and final netlist |
| latency, accept to message | at most 10 core cycles | 9 on both lanes, RTL and final netlist | 6 on both lanes, RTL and final netlist, the plan's figure | `make latency-doc` (doc/latency.rst), sign-off's bench |
| two-pass latency, `COST_WIDTH` 8 and 12 | not bounded; the testbench expects the plan's 7 | 10 (testbench 10) | 7, met (testbench 7; width runs of `make test` on commit db930fa) | `make bench-widths`, `make latency-doc` |
| core_clk setup, SS | slack >= 0 at 1.25 ns | +5.7 ps | +5.9 ps | sign-off |
| fabric_clk setup, SS | slack >= 0 at 2.5 ns | +295.0 ps | +358.1 ps | flow final stage |
| hold, SS and FF | slack >= 0 | +3.3 ps at FF, +19.4 ps at SS | +0.9 ps at FF (sign-off), +6.6 ps at SS | sign-off and final stage |
| clock slew at TT | at most 60 ps | met (16 of 16 items) | met (16 of 16 items) | sign-off clocks check |
| slew, capacitance, fanout | Liberty's limits | no miss | no miss | sign-off electrical check |
| routing DRC, LVS | clean | 0 router violations after iteration 16; routing, drc, lvs pass | 0 after iteration 16; routing, drc, lvs pass | route stage and sign-off |
| global route | no overflow | 0 | 0 | groute stage |
| SLVT share | at most 32% of cells | 3.9% (2,145 of 54,403) | 4.4% (2,027 of 46,116) | floorplan check, final database |
| utilization | 52% at the start | 51.8% at the start, 55.5% after placement | 48.0% at the start, 50.6% after placement, in the outline that 52% fixed at the freeze | floorplan check |
| outline | 3:1, west to east | core 306.18 x 102.06 um, die 310.50 x 106.38 um (33,031 um²) | the same | floorplan stage, sign-off goals |
| cells | about 50,000; sign-off passes up to 1.5 times that, 75,000 synthesized | 46,176 synthesized, 54,403 routed, 8,188 um² | 40,359 synthesized, 46,116 routed, 6,660 um² | flow and sign-off (routed: taps, fill and decaps aside) |
| scan | 8 chains, 7 on core_clk within 10% | 7 x 1,371 and 1 x 1,126 flops | 7 x 1,019 or 1,020 and 1 x 1,126 flops; every chain shifts | `make scan-sim` on the final netlist |
| bus plan | each group in its window, each bus on its layers | 42 items pass | 30 items pass (no stations) | `make check-bus-plan`, final database |
| coverage | 90% of lines and branches | passes | 100% of lines, 99.7% of branches | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 | passes | 30 of 30, 20 of 20 | sign-off mutants check |
| power, static drop | 3% per rail | 132.26 mW at TT (every macro counted twice); drop within 3% | 130.78 mW at TT (the same way); drop within 3% | sign-off power and ir checks, `make power-breakdown` |
| scan shift power | not specified | 18.58 mW (estimate, development run) | 17.44 mW (estimate) | `make power-scan`, TT, 100 MHz |

## Limits of these results

- Release 1.1 is not signed off. The clean-checkout run of 15f7ce0 failed
  sign-off's rebuilt check alone, against views of the netlist before the
  context copy mends; whether a second run rebuilds the views now committed
  from it is open. The flow repeated byte for byte through global repair in
  two builds before; the detailed route and later stages have not been
  shown to repeat (runs/ release 1.1 repeatable flow and context copy
  records).
- Timing and power through the twenty macros rest on the kit's typical-only
  macro views, derated by 10% at every corner; those figures are estimates
  (integration notes, section Estimates).
- Sign-off's power counts every macro twice, once in the kit's view and
  once at the specification's 2 mW; about 49 mW on the workload is an
  estimate from the power breakdown, not a run. Scan shift power rests on a
  31-cycle window and on the macros' views.
- The margins are small: setup +9.6 ps at SS, hold +3.3 ps at FF and port
  skew 53.6 of 62.5 ps in sign-off on the clean-checkout run of 15f7ce0.
- The hand-off models agree with the flat block's own timing, from which
  their derate offsets come, not with an independent extraction.
- The scan shift simulation runs without delays: it shows each chain's
  connections, order, length and parity, and shift timing rests on static
  timing in the scan_shift mode; capture is not simulated (verification
  notes, section What is not covered).

## Hand-off views

`make handoff` builds the GDS, a netlist for simulation and STA, one with
every cell and supply for LVS, SPEF at SS, TT and FF, the SDC of each mode,
the LEF abstract and, for each mode and corner, a late and an early Liberty
model that carry the block's derates and are timed at the slews of the
SDC's drivers. The LEF and Liberty files in handoff/ were copied by `make
handoff-update` from the clean-checkout run of commit 15f7ce0; no later
run has rebuilt them yet. In the release 1.0 run sign-off's rebuilt check
found that release's views equal to the ones it built (13 of 13); the
release 1.1 candidate run of 9f87892 found none equal to views committed
from an earlier run, for the reason above, and the run of 15f7ce0 was held
to views of the netlist before the context copy mends. `make handoff-check` reads the
views back: the ports of the LEF and both netlists agree, and every model
figure lies within 25 ps of the flat block (passed on the candidate run).
`make handoff-check-bad` shows the read-back failing on a LEF with a pin
removed and on a model written with driving cells (release 1.0 run). `make
handoff-compare-lef` holds the built LEF's outline and pins to release
1.0's.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off and judges everything that the flow builds, and Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest. The
ASAP7 platform files are used where they lie under `$FLOW_HOME`; none is
copied here. `make model` needs rumur and installs it with apt if missing.

## Running

| command | what it does |
|---|---|
| `make test` | model tests, case check, the four-state reset check, the gate-level scripts' own tests, the context copy's unit bench, the lane's forced assertions, the source-drop runs, the fourteen runs at each of `COST_WIDTH` 8 and 12, and `signoff run --only lock,design,bench,mutants,coverage` |
| `make ci` | `make test`, then the flow through placement with the floorplan and bus plan checks and `signoff run --early` |
| `make signoff` | every stage to GDS with the ECO round, the hand-off views, the project's own checks on the final layout (floorplan and scan targets, bus plan, scan shift simulation, latency on the netlist, four-state reset check, hand-off read-back), then the full `signoff run` |
| `make bench` | the testbench's twelve runs under Verilator, for quick local use |
| `make bench-extra`, `make lane-assert` | the source-drop runs, the bench at `COST_WIDTH` 8 and 12 (every run passing as in `make bench`), and the lane's forced assertions |
| `make coverage` | line and branch coverage of the RTL over the twelve runs, by the sign-off coverage check |
| `make reset-xcheck` | the four-state reset check of the RTL in Icarus |
| `make scan-sim GATE_NETLIST=...` | shifts patterns through all eight scan chains of a flow netlist in Icarus |
| `make latency GATE_NETLIST=...` | the workload run on the RTL and on a flow netlist, and their latency figures side by side |
| `make check-bus-plan CHECK_INPUT=...` | holds a placed or routed database to the bus plan |
| `make handoff`, `make handoff-check` | the hand-off views (GDS, two netlists, SPEF per corner, SDC per mode, LEF and Liberty abstracts) from the final database, and their read-back |
| `make power-breakdown`, `make power-scan`, `make latency-doc`, `make integration-tables` | the power tables on the workload and in scan shift, doc/latency.rst and the measured tables of doc/integration.rst, from a final build and its sign-off run |
| `make group-slack`, `make handoff-compare-lef` | the worst setup slack into each lane's register groups, and the built LEF's outline and pins against release 1.0's |
| `make route-demand` | nets against tracks across the lane band and the pin channels, from the global route |
| `make model` | the two Murphi models and their negative variants (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `grepair`, `route`, `eco`, `final` | the flow stages; each reruns only when the content of its inputs changes. `ROUTE_END_ITER` caps the detailed router, which otherwise runs to its own limit, and `FINAL_FROM=route` takes the final stage past the ECO round |
| `make lane-unit`, `make core-unit`, `make fabric-unit` | unit benches of the lane, the context copy and the fabric side |

The test command is `make ci`. Results go to `build/`, which is best made a
link to a cache folder; every result there is rebuilt from the committed
files.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| tb/ | the self-checking testbench, simulation models of the three macros, and the gate-level scan shift bench |
| model/ | the bit-exact Python reference model, its tests, and the Murphi models |
| tests/ | the case generator, its committed cases, and unit benches |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the SDC by mode |
| scripts/ | the floorplan and scan check, the bus plan check, the scan chain tracer, the latency report and page, the power feed points' generator, the power breakdown, the route demand cuts, the hand-off read-back and the integration tables |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | the plan, the interface specification, the bus plan, the integration notes, the latency report, verification and coverage notes, and the design review |
| handoff/ | the LEF and Liberty abstracts, as `make handoff-update` copies them from a build |
| runs/ | the table of runs and a record of each run that decided something |
