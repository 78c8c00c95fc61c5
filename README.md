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
| 1.0 | 996fa3d | SIGNOFF PASS in func and scan_shift, every project check passing; `signoff run --release` SIGNOFF PASS | release 1.0 run (runs/ release 1.0 record) |
| 1.1 | d7f147a | SIGNOFF PASS in func and scan_shift, every project check passing; `signoff run --release` SIGNOFF PASS on the same build | release 1.1 run: clean checkout of d7f147a, `make signoff SIGNOFF_ARGS=--record` (runs/ release 1.1 context copy record) |

**Release 1.1 is commit d7f147a**, and a clean checkout of it builds the
block. Against release 1.0 it has no bus stations between the second cost
stage and the cost queue and three fewer queue entries, so a message leaves
6 cycles after its symbol instead of 9 and each queue holds 8 messages
instead of 11. STATUS shows a lane open through its tile reloads, and a
load into a lane clears the count and the unused context bits. The die,
pins and M7 straps are release 1.0's, and the LEF's outline and pins equal
release 1.0's (`make handoff-compare-lef`). Release 1.1's layout is a full
run of the flow from its RTL, the flow's own ECO round (`make eco`)
included; no separate ECO script or metal patch was written for the
context copy change, so none is kept in the tree.

One `make signoff SIGNOFF_ARGS=--record` on a clean checkout of d7f147a
(2 h 28 min, 00:45 to 03:13 UTC on 2026-12-24) passed every project check
and gave SIGNOFF PASS in both modes, with the hand-off views in handoff/
found equal to the ones it built by sign-off's rebuilt check;
`runs/signoff.csv` holds its sign-off figures.

signoff/pending is empty.

## RTL freeze

The RTL was frozen at commit ee4d864, which both full passes took to GDS
unchanged. Release 1.1 changes it twice: the bus stations and their queue
entries go (runs/ release 1.1 netlist record), and the context copy keeps
a reloading lane open in STATUS and clears the unused bits on a load, as
the interface specification asks (Registers, STATUS; Contexts; runs/
release 1.1 context copy record). The outline was fixed at the freeze and
stays: 52% starting utilization and 3:1 gave a core of 306.18 x 102.06 um
and a die of 310.50 x 106.38 um (33,031 um²). The floorplan stage takes those figures
instead of deriving them from each netlist, and the floorplan check fails
any other outline. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message and in runs/.

## Targets and measured results

Layout figures come from the flow's final stage at SS with 5% OCV, 10% on
the typical-only macros, the specified uncertainties, propagated clocks and
OpenRCX parasitics, and from each release run's sign-off. The release 1.1
column is the clean-checkout run of d7f147a throughout, but for the
two-pass latency, which comes from the width runs of `make latency-doc` on
that commit. Runs are listed in [runs/](runs/runs.rst).

| target | specification | release 1.0 run | release 1.1 run | source |
|---|---|---|---|---|
| throughput | 1 symbol per lane per cycle | 1.0 | 1.0 | sign-off's bench; `make latency` on RTL and final netlist |
| latency, accept to message | at most 10 core cycles | 9 on both lanes, RTL and final netlist | 6 on both lanes, RTL and final netlist, the plan's figure | `make latency` (doc/latency.rst), sign-off's bench |
| two-pass latency, `COST_WIDTH` 8 and 12 | not bounded; the testbench expects the plan's 7 | 10 (testbench 10) | 7 at both widths (testbench 7) | `make bench-widths`, `make latency-doc` |
| core_clk setup, SS | slack >= 0 at 1.25 ns | +5.7 ps | +9.6 ps | sign-off |
| fabric_clk setup, SS | slack >= 0 at 2.5 ns | +295.0 ps | +374.7 ps | flow final stage |
| hold, SS and FF | slack >= 0 | +3.3 ps at FF, +19.4 ps at SS | +3.3 ps at FF, +14.3 ps at SS | sign-off |
| clock slew at TT | at most 60 ps | met (16 of 16 items) | 37.5 ps, met (16 of 16 items) | sign-off clocks check |
| slew, capacitance, fanout | Liberty's limits | no miss | no miss (13 of 13 items) | sign-off electrical check |
| routing DRC, LVS | clean | 0 router violations after iteration 16; routing, drc, lvs pass | 0 router violations after iteration 9; routing, drc, lvs pass | route stage and sign-off |
| global route | no overflow | 0 | 0 | groute stage |
| SLVT share | at most 32% of cells | 3.9% (2,145 of 54,403) | 4.1% (1,933 of 46,998) | floorplan check, final database |
| utilization | 52% at the start | 51.8% at the start, 55.5% after placement | 48.0% at the start, 50.9% after placement, in the outline that 52% fixed at the freeze | floorplan check |
| outline | 3:1, west to east | core 306.18 x 102.06 um, die 310.50 x 106.38 um (33,031 um²) | the same | floorplan stage, sign-off goals |
| cells | about 50,000; sign-off passes up to 1.5 times that, 75,000 synthesized | 46,176 synthesized, 54,403 routed, 8,188 um² | 40,100 synthesized, 46,998 routed, 6,740 um² | flow and sign-off (routed: taps, fill and decaps aside) |
| scan | 8 chains, 7 on core_clk within 10% | 7 x 1,371 and 1 x 1,126 flops | 7 x 1,019 or 1,020 and 1 x 1,126 flops; every chain shifts | `make scan-sim` on the final netlist |
| bus plan | each group in its window, each bus on its layers | 42 items pass | 30 items pass (no stations) | `make check-bus-plan`, final database |
| coverage | 90% of lines and branches | passes | 100% of lines, 99.7% of branches | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 | passes | 30 of 30, 20 of 20 | sign-off mutants check |
| power, static drop | 3% per rail | 132.26 mW at TT (every macro counted twice); drop within 3% | 130.66 mW at TT (the same way); drop 2.2% (15.5 mV) | sign-off power and ir checks, `make power-breakdown` |
| scan shift power | not specified | 18.58 mW (estimate, development run) | 17.40 mW, 12.44 mW of it in the macros' views (estimate) | `make power-scan`, TT, 100 MHz |

## Limits of these results

- Timing and power through the twenty macros rest on the kit's typical-only
  macro views, derated by 10% at every corner; those figures are estimates
  (integration notes, section Estimates).
- Sign-off's power counts every macro twice, once in the kit's view and
  once at the specification's 2 mW; about 49 mW on the workload (9.21 mW
  of logic and the specification's 40 mW) is an estimate from the power
  breakdown, not a run. Scan shift power rests on a
  31-cycle window and on the macros' views.
- The margins are small: setup +9.6 ps at SS, hold +3.3 ps at FF and port
  skew 53.6 of 62.5 ps in sign-off on the release 1.1 run.
- That the flow repeats rests on two builds of the same RTL and flow, the
  clean-checkout runs of 15f7ce0 and d7f147a on this machine at the same
  thread counts: every stage's database was byte for byte the same, and the
  GDS and SPEF differed only in their time stamps (runs/ release 1.1 context
  copy record). No other machine was tried.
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
handoff-update` from a clean-checkout run of commit 15f7ce0, whose RTL and
flow are release 1.1's; in the release 1.1 run sign-off's rebuilt check
found them equal to the ones it built (13 of 13 items). `make handoff-check`
reads the views back: the ports of the LEF and both netlists agree, and
every model figure lies within 25 ps of the flat block (passed in the
release 1.1 run). `make handoff-check-bad` shows the read-back failing on a
LEF with a pin removed and on a model written with driving cells (release
1.0 run). `make handoff-compare-lef` holds the built LEF's outline and pins
to release 1.0's.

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
