# cdf_emulator

`cdf_emulator` replays the AV1 entropy coder's symbols for two tiles at once,
so that mode decision prices its choices with the probabilities the entropy
coder will really use. Each lane takes one symbol a cycle on the west edge,
adapts the named probability array exactly as the AV1 coder does, and sends
a 204-bit message with the cost of every symbol of that array on the east
edge. A host on an AHB-Lite port loads the default tables and runs frames.
It is a flat ASAP7 block at 800 MHz (SS), about 50,000 cells and 20 SRAM
macros.

![routed layout](runs/images/final_release_1_0.png)

**Release 1.0 is commit 996fa3d** (tag v1.0). One `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of that commit (the release 1.0 run, runs/ release 1.0
record) gives **SIGNOFF PASS** for cdf_emulator in both modes, with every
project check passing: setup +5.7 ps at SS, hold +3.3 ps at FF, no slew,
capacitance or fanout miss, and the routing, DRC and LVS checks clean.
`signoff run --release` on that build, with nothing pending, also gives
SIGNOFF PASS. Nothing is on the pending list, and no target below is open.
The figures below, the integration notes, the bus plan's status and the
latency report come from that run; commits after 996fa3d change only
documents and run records.

## RTL freeze

The RTL is frozen at commit ee4d864, which both full passes took to GDS
unchanged. The outline is fixed with it: 52% starting utilization and 3:1
give a core of 306.18 x 102.06 um and a die of 310.50 x 106.38 um (33,031
um²). A later RTL change needs a reason from a report, a review or a failing
test, named in its commit message and in runs/.

## Targets and measured results

Layout figures come from the release 1.0 run (runs/ release 1.0 record),
a clean checkout of commit 996fa3d: the flow's final stage at SS with 5%
OCV, 10% on the typical-only macros, the specified uncertainties, propagated
clocks and OpenRCX parasitics, and that run's `make signoff --record` in
`runs/signoff.csv`. Runs are listed in [runs/](runs/runs.rst).

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 symbol per lane per cycle | 1.0 | sign-off's bench and `make latency` on RTL and on the final netlist, release 1.0 run |
| latency, accept to message | at most 10 core cycles | 9 on both lanes, smallest and largest, on RTL and on the final netlist; single-pass arrays also 9 at `COST_WIDTH` 8 and 12 | `make latency-doc` (doc/latency.rst) and sign-off's bench, release 1.0 run; `make bench-widths` |
| core_clk setup, SS | slack >= 0 at 1.25 ns | +5.7 ps, met | sign-off, release 1.0 run |
| fabric_clk setup, SS | slack >= 0 at 2.5 ns | +295.0 ps | flow final stage, release 1.0 run |
| hold, SS and FF | slack >= 0 | +3.3 ps at FF, +19.4 ps at SS, met | sign-off and final stage, release 1.0 run |
| clock slew at TT | at most 60 ps | met (clocks check, 16 of 16 items) | sign-off, release 1.0 run |
| slew, capacitance, fanout | Liberty's limits | no miss at any corner | sign-off electrical check, release 1.0 run |
| routing DRC, LVS | clean | 0 router violations after iteration 16; sign-off routing, drc and lvs checks pass | route stage and sign-off, release 1.0 run |
| global route | no overflow | 0 | groute stage, release 1.0 run |
| SLVT share | at most 32% of cells | 3.9% (2,145 of 54,403) | floorplan check on the final database, release 1.0 run |
| utilization | 52% at the start | 51.8% at the start, 55.5% after placement | floorplan check, release 1.0 run |
| outline | 3:1, west to east | core 306.18 x 102.06 um, die 310.50 x 106.38 um (33,031 um²) | floorplan stage; sign-off goals |
| cells | about 50,000 | 46,176 synthesized (sign-off), 54,403 routed (taps, fill and decaps aside), 8,188 um² | flow and sign-off, release 1.0 run |
| scan | 8 chains, 7 on core_clk within 10% | 7 x 1,371 and 1 x 1,126 flops; every chain shifts on the final netlist | `make scan-sim`, release 1.0 run |
| bus plan | each group in its window, each bus on its layers | all 42 items pass; west port 59% and 71% on M6, cost port 63% and 68% on M2, M4 and M6 | `make check-bus-plan` on the final database, release 1.0 run |
| coverage | 90% of lines and branches | passes (sign-off coverage check) | sign-off, release 1.0 run |
| mutants | 85% of 30, 70% of 20 | passes (sign-off mutants check) | sign-off, release 1.0 run |
| power, static drop | 3% per rail | 132.26 mW at TT, which counts every macro twice (`make power-breakdown`, release 1.0 run); drop within 3% (sign-off ir check) | sign-off, release 1.0 run |

## Limits of these results

Every target above is met in the release 1.0 run. What those figures do not
show:

- Timing and power through the twenty macros rest on the kit's typical-only
  macro views, derated by 10% at every corner; those figures are estimates
  (integration notes, section Estimates).
- Sign-off's 132.26 mW counts every macro twice, once in the kit's view and
  once at the specification's 2 mW; the chip budget of about 51 mW on the
  workload is an estimate from the power breakdown, not a run. Power in the
  scan shift mode was not measured.
- The margins are small: setup +5.7 ps at SS, hold +3.3 ps at FF.
- The hand-off models agree with the flat block's own timing, from which
  their derate offsets come, not with an independent extraction.
- The scan shift simulation runs without delays: it shows each chain's
  connections, order, length and parity, and shift timing rests on static
  timing in the scan_shift mode; capture is not simulated (verification
  notes, section What is not covered).
- The three bus stations stand within 25 um of the second cost stage and
  carry the message almost no distance (bus plan, section The stations).

## Hand-off views

`make handoff` builds the GDS, a netlist for simulation and STA, one with
every cell and supply for LVS, SPEF at SS, TT and FF, the SDC of each mode,
the LEF abstract and, for each mode and corner, a late and an early Liberty
model that carry the block's derates and are timed at the slews of the
SDC's drivers. The LEF and Liberty files in handoff/ were taken from the
closing run of the fourth full pass; in the release 1.0 run sign-off's
rebuilt check found them equal to the views that run built (13 of 13).
`make handoff-check` reads the views back: the ports of the LEF and both
netlists agree, and every model figure lies within 25 ps of the flat block
(largest 18.5 ps, the scan inputs' setup at SS; release 1.0 run). `make
handoff-check-bad` shows the read-back failing on a LEF with a pin removed
and on a model written with driving cells (release 1.0 run).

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
| `make test` | model tests, case check, the four-state reset check, the gate-level scripts' own tests, the lane's forced assertions, the source-drop and cost-width runs, and `signoff run --only lock,design,bench,mutants,coverage` |
| `make ci` | `make test`, then the flow through placement with the floorplan and bus plan checks and `signoff run --early` |
| `make signoff` | every stage to GDS with the ECO round, the hand-off views, the project's own checks on the final layout (floorplan and scan targets, bus plan, scan shift simulation, latency on the netlist, four-state reset check, hand-off read-back), then the full `signoff run` |
| `make bench` | the testbench's twelve runs under Verilator, for quick local use |
| `make bench-extra`, `make lane-assert` | the source-drop runs, the bench at `COST_WIDTH` 8 and 12, and the lane's forced assertions |
| `make coverage` | line and branch coverage of the RTL over the twelve runs, by the sign-off coverage check |
| `make reset-xcheck` | the four-state reset check of the RTL in Icarus |
| `make scan-sim GATE_NETLIST=...` | shifts patterns through all eight scan chains of a flow netlist in Icarus |
| `make latency GATE_NETLIST=...` | the workload run on the RTL and on a flow netlist, and their latency figures side by side |
| `make check-bus-plan CHECK_INPUT=...` | holds a placed or routed database to the bus plan |
| `make handoff`, `make handoff-check` | the hand-off views (GDS, two netlists, SPEF per corner, SDC per mode, LEF and Liberty abstracts) from the final database, and their read-back |
| `make power-breakdown`, `make latency-doc`, `make integration-tables` | the power table, doc/latency.rst and the measured tables of doc/integration.rst, from a final build and its sign-off run |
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
