# cdf_emulator

`cdf_emulator` replays the AV1 entropy coder's symbols for two tiles at once,
so that mode decision prices its choices with the probabilities the entropy
coder will really use. Each lane takes one symbol a cycle on the west edge,
adapts the named probability array exactly as the AV1 coder does, and sends
a 204-bit message with the cost of every symbol of that array on the east
edge. A host on an AHB-Lite port loads the default tables and runs frames.
It is a flat ASAP7 block at 800 MHz (SS), about 50,000 cells and 20 SRAM
macros.

![routed layout](runs/images/final_first_pass.png)

The design is **not signed off**. The first full pass took the RTL to a
routed GDS and ran the full sign-off in both modes: SIGNOFF FAIL, with 20
checks passed and rtl, routing, drc, lvs, slack, clocks, electrical and sdc
failed (runs/ first full sign-off record, `runs/signoff.csv`). Every miss
stands in `signoff/pending` with its figure and cause; none is a 'tool:'
row.

## RTL freeze

The RTL is frozen at commit ee4d864, which the first full pass took to GDS
unchanged. The outline is fixed with it: 52% starting utilization and 3:1
give a core of 306.18 x 102.06 um and a die of 310.50 x 106.38 um (33,031
um²). A later RTL change needs a reason from a report, a review or a failing
test, named in its commit message and in runs/.

## Targets and measured results

Layout figures come from the first full pass (runs/ first detailed route
record, commit 7bbca99): SS with 5% OCV, 10% on the typical-only macros, the
specified uncertainties, propagated clocks and parasitics extracted by
OpenRCX in the flow's final stage. Sign-off's own figures are in
`runs/signoff.csv`. Runs are listed in [runs/](runs/runs.rst).

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 symbol per lane per cycle | 1.0 | bench `+test=workload` on RTL, FIGURE lane_symbols_per_cycle, commit ee4d864 |
| latency, accept to message | at most 10 core cycles | 9 (both lanes) on RTL and on the final netlist | bench on RTL, FIGURE latency_cycles, commit ee4d864; `make latency` on the final netlist, commit 7bbca99 |
| core_clk setup, SS | slack >= 0 at 1.25 ns | -27.0 ps on 42 endpoints, not met | flow final stage, commit 7bbca99 |
| fabric_clk setup, SS | slack >= 0 at 2.5 ns | +246.0 ps | flow final stage, commit 7bbca99 |
| hold, SS and FF | slack >= 0 | -5.2 ps (SS), -3.4 ps (FF), not met | flow final stage, commit 7bbca99 |
| slew, capacitance, fanout | Liberty's limits | 558 misses, not met | flow final stage, commit 7bbca99 |
| routing DRC | clean | 20,338 router violations, not met | flow route stage, commit 7bbca99 |
| SLVT share | at most 32% of cells | 4.7% (2,614 of 56,061) | floorplan check on the final database, commit 7bbca99 |
| starting utilization | 52% | 51.8% (56.0% after routing, fill aside) | floorplan check on the final database, commit 7bbca99 |
| outline | 3:1, west to east | core 306.18 x 102.06 um, die 310.50 x 106.38 um | floorplan stage, commit 7bbca99 |
| cells | about 50,000 | 46,242 synthesized, 56,061 routed (taps, fill and decaps aside) | flow, commit 7bbca99 |
| scan | 8 chains, 7 on core_clk within 10% | 7 x 1,371 and 1 x 1,126 flops; every chain shifts on the final netlist | flow clock-tree stage and `make scan-sim`, commit 7bbca99 |
| bus plan | each group in its window, each bus on its layers | 28 group items pass; cost port layers 47% and 39% on M4 and M6 against 50%, not met | `make check-bus-plan` on the final database, commit 7bbca99 |
| coverage | 90% of lines and branches | 100% (641/641), 99.7% (307/308) | `make coverage`, commit 622b09b |
| mutants | 85% of 30, 70% of 20 | no survivor in the draw | CI sign-off run, commit 7bbca99 |
| power, static drop | 3% per rail | 132.81 mW at TT; drop within the limit (ir passed) | full sign-off run on commit 7bbca99 |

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
| `make test` | model tests, case check, the four-state reset check, the gate-level scripts' own tests, and `signoff run --only lock,design,bench,mutants,coverage` |
| `make ci` | `make test`, then the flow through placement with the floorplan and bus plan checks and `signoff run --early` |
| `make signoff` | every stage to GDS, the project's own checks on the final layout (floorplan and scan targets, bus plan, scan shift simulation, latency on the netlist, four-state reset check), then the full `signoff run` |
| `make bench` | the testbench's twelve runs under Verilator, for quick local use |
| `make coverage` | line and branch coverage of the RTL over the twelve runs, by the sign-off coverage check |
| `make reset-xcheck` | the four-state reset check of the RTL in Icarus |
| `make scan-sim GATE_NETLIST=...` | shifts patterns through all eight scan chains of a flow netlist in Icarus |
| `make latency GATE_NETLIST=...` | the workload run on the RTL and on a flow netlist, and their latency figures side by side |
| `make check-bus-plan CHECK_INPUT=...` | holds a placed or routed database to the bus plan |
| `make model` | the two Murphi models and their negative variants (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | the flow stages; each reruns only when the content of its inputs changes |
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
| scripts/ | the floorplan and scan check, the bus plan check, the scan chain tracer, the latency report and the power feed points' generator |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | the plan, the interface specification, the bus plan, verification and coverage notes, and the design review |
| runs/ | the table of runs and a record of each run that decided something |
