# cdf_emulator

`cdf_emulator` replays the AV1 entropy coder's symbols for two tiles at once,
so that mode decision prices its choices with the probabilities the entropy
coder will really use. Each lane takes one symbol a cycle on the west edge,
adapts the named probability array exactly as the AV1 coder does, and sends
a 204-bit message with the cost of every symbol of that array on the east
edge. A host on an AHB-Lite port loads the default tables and runs frames.
It is a flat ASAP7 block at 800 MHz (SS), about 50,000 cells and 20 SRAM
macros.

![routed layout](runs/images/final_second_pass.png)

The design is **not signed off**. The second full pass (flow of commit
8b8c8c2, runs/ second full pass record) took the frozen RTL to a routed GDS
with the lane rows moved east behind a 30 um west gap, and ran the full
sign-off in both modes: SIGNOFF FAIL, with 20 checks passed. The rtl, sdc
and clocks classes and the electrical class's port buffers now pass, and
fail only because their pending rows were still listed when the run was
made; those rows are gone. Routing, DRC, LVS, setup and hold at a few
picoseconds, and slew stay open (`signoff/pending`, `runs/signoff.csv`).
The detailed route was capped at four iterations to reach sign-off within
one session and left 9,059 violations, 98% of them in the band between the
lane rows, and the ECO round failed; both are described in the record. The
project's own checks pass except the bus plan's west-port layers and the
hand-off models' read-back, which are listed in `signoff/pending` too.

## RTL freeze

The RTL is frozen at commit ee4d864, which both full passes took to GDS
unchanged. The outline is fixed with it: 52% starting utilization and 3:1
give a core of 306.18 x 102.06 um and a die of 310.50 x 106.38 um (33,031
um²). A later RTL change needs a reason from a report, a review or a failing
test, named in its commit message and in runs/.

## Targets and measured results

Layout figures come from the second full pass (runs/ second full pass
record): the flow's final stage at SS with 5% OCV, 10% on the typical-only
macros, the specified uncertainties, propagated clocks and OpenRCX
parasitics, and the full sign-off run recorded in `runs/signoff.csv`. Runs
are listed in [runs/](runs/runs.rst).

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 symbol per lane per cycle | 1.0 | bench `+test=workload` on RTL and on the final netlist, second full pass |
| latency, accept to message | at most 10 core cycles | 9 on both lanes, smallest and largest, on RTL and on the final netlist; single-pass arrays also 9 at `COST_WIDTH` 8 and 12 | `make latency` and sign-off's bench, second full pass; `make bench-widths` |
| core_clk setup, SS | slack >= 0 at 1.25 ns | -7.9 ps on 8 endpoints, not met | full sign-off run, second full pass |
| fabric_clk setup, SS | slack >= 0 at 2.5 ns | +266.1 ps | flow final stage, second full pass |
| hold, SS and FF | slack >= 0 | -0.3 ps at FF on one port path, not met | full sign-off run, second full pass |
| clock slew at TT | at most 60 ps | met (clocks check's slew items pass) | full sign-off run, second full pass |
| slew, capacitance, fanout | Liberty's limits | 151 slew misses at SS, not met | full sign-off run, second full pass |
| routing DRC, LVS | clean | 9,059 router violations after a capped route, 233 traced shorts, not met | route stage and sign-off, second full pass |
| global route | no overflow | 0, after 5 of the router's default extra iterations; busiest band cut 74% of its tracks | groute stage and `make route-demand`, second full pass |
| SLVT share | at most 32% of cells | 3.9% (2,069 of 53,536) | floorplan check on the final database, second full pass |
| starting utilization | 52% | 51.8% (55.3% after routing, fill aside) | floorplan check on the final database, second full pass |
| outline | 3:1, west to east | core 306.18 x 102.06 um, die 310.50 x 106.38 um | floorplan stage, second full pass |
| cells | about 50,000 | 46,196 synthesized, 53,536 routed (taps, fill and decaps aside) | flow, second full pass |
| scan | 8 chains, 7 on core_clk within 10% | 7 x 1,371 and 1 x 1,126 flops; every chain shifts on the final netlist | `make scan-sim`, second full pass |
| bus plan | each group in its window, each bus on its layers | 28 groups and 12 buses pass; the west port's wire has 44% and 47% on M6 against 50%, not met | `make check-bus-plan` on the final database, second full pass |
| coverage | 90% of lines and branches | 100% (641/641), 99.7% (307/308) | sign-off coverage check, second full pass |
| mutants | 85% of 30, 70% of 20 | no survivor in the draw | sign-off mutants check, second full pass |
| power, static drop | 3% per rail | 132.13 mW at TT, which counts every macro twice (`make power-breakdown`); drop within the limit (ir passed) | full sign-off run, second full pass |

## Hand-off views

`make handoff` builds the GDS, a netlist for simulation and STA, one with
every cell and supply for LVS, SPEF at SS, TT and FF, the SDC of each mode,
the LEF abstract and Liberty models of each mode at SS, TT and FF. The LEF
and Liberty files in handoff/ come from the second full pass, and sign-off's
rebuilt check holds them to a fresh build. `make handoff-check` reads the
views back: the ports of the LEF and both netlists agree, and the Liberty
models miss the 25 ps tolerance against the flat block at up to 154 port
figures a model (see the integration notes). No release has been made.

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
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `grepair`, `route`, `eco`, `final` | the flow stages; each reruns only when the content of its inputs changes. `ROUTE_END_ITER` and `ECO_END_ITER` cap the detailed router, which otherwise runs to its own limit, and `FINAL_FROM=route` takes the final stage past the ECO round |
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
