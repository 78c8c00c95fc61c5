# Gate-level simulation of a flow netlist, scan shift through every chain and the workload's latency
# make scan-sim GATE_NETLIST=build/flow/final/cdf_emulator.v
GATE_BUILD := $(BUILD)/gate
GATE_NETLIST ?= $(BUILD)/flow/final/cdf_emulator.v
GATE_JOBS := 4
GATE_BREAK_CHAIN ?= 3
GATE_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_CELLS = $(GATE_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(GATE_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(GATE_CELL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v $(GATE_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	$(GATE_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
GATE_MACROS = $(sort $(wildcard tb/models/*.sv))
GATE_SCAN_TB := tb/gate/scan_shift_tb.sv

# The kit's behavioural models cover the RVT cells only. LVT and SLVT cells have the same
# function and pins, so the simulation copy of the netlist names the RVT twin of each.
# The copy is replaced only when its content changes, to keep the simulator builds.
# Arguments: netlist, copy, further sed expressions.
define gate_sim_copy
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test -s $(1) || { echo "no netlist at $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	sed -E -e 's/^( *[A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' $(3) $(1) > $(2).new
	@if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi
endef

# Icarus runs the kit's cell models as they are, four-state. Under Verilator the kit's flop UDPs
# update at once and the chains shift wrong.
# Arguments: netlist, chain table, folder.
define gate_scan_run
	@mkdir -p $(3)
	iverilog -g2012 -s scan_shift_tb -o $(3)/scan_shift_tb.vvp $(GATE_CELLS) $(GATE_MACROS) $(1) $(GATE_SCAN_TB) \
	  > $(3)/build.log 2>&1 || { grep -v 'sorry: ifnone' $(3)/build.log | head -40; exit 1; }
	@start=$$(date +%s); timeout 1800 vvp -n $(3)/scan_shift_tb.vvp +chains=$(2) > $(3)/scan_shift.log 2>&1; \
	  status=$$?; echo "simulation: $$(( $$(date +%s) - start )) s, exit $$status" >> $(3)/scan_shift.log; \
	  grep -E '^(chain|shift|SCAN|simulation)' $(3)/scan_shift.log
endef

.PHONY: scan-trace scan-sim scan-sim-break gate-test latency

scan-trace:
	@mkdir -p $(GATE_BUILD)/scan
	@rm -f $(GATE_BUILD)/scan/chains.txt $(GATE_BUILD)/scan/chains.table $(GATE_BUILD)/scan/chains.order
	python3 scripts/scan_chains.py $(GATE_NETLIST) --report $(GATE_BUILD)/scan/chains.txt \
	  --table $(GATE_BUILD)/scan/chains.table --order $(GATE_BUILD)/scan/chains.order

scan-sim: scan-trace
	$(call gate_sim_copy,$(GATE_NETLIST),$(GATE_BUILD)/scan/netlist.v)
	$(call gate_scan_run,$(GATE_BUILD)/scan/netlist.v,$(GATE_BUILD)/scan/chains.table,$(GATE_BUILD)/scan/sim)
	@grep -qx 'simulation: [0-9]* s, exit 0' $(GATE_BUILD)/scan/sim/scan_shift.log
	@test "$$(grep -c '^chain [0-9]*: .*, PASS$$' $(GATE_BUILD)/scan/sim/scan_shift.log)" = 8
	@grep -qx 'SCAN SHIFT PASS' $(GATE_BUILD)/scan/sim/scan_shift.log

# One link of one chain is tied low in a copy of the netlist. The tracer must fail on that copy,
# and the simulation, given the intact netlist's chain table, must fail that chain and no other.
scan-sim-break: scan-trace
	@mkdir -p $(GATE_BUILD)/break
	python3 tests/gate/break_chain.py $(GATE_NETLIST) $(GATE_BUILD)/scan/chains.order \
	  $(GATE_BUILD)/break/broken.v --chain $(GATE_BREAK_CHAIN)
	! python3 scripts/scan_chains.py $(GATE_BUILD)/break/broken.v > $(GATE_BUILD)/break/trace.txt
	cat $(GATE_BUILD)/break/trace.txt
	grep -q '^chain $(GATE_BREAK_CHAIN): cut after flop ' $(GATE_BUILD)/break/trace.txt
	test "$$(grep -c '^chain [0-9]: ' $(GATE_BUILD)/break/trace.txt)" = 1
	$(call gate_sim_copy,$(GATE_BUILD)/break/broken.v,$(GATE_BUILD)/break/netlist.v)
	$(call gate_scan_run,$(GATE_BUILD)/break/netlist.v,$(GATE_BUILD)/scan/chains.table,$(GATE_BUILD)/break/sim)
	@grep -qx 'simulation: [0-9]* s, exit 0' $(GATE_BUILD)/break/sim/scan_shift.log
	@grep -q '^chain $(GATE_BREAK_CHAIN): .*, FAIL$$' $(GATE_BUILD)/break/sim/scan_shift.log
	@test "$$(grep -c '^chain [0-9]*: .*, PASS$$' $(GATE_BUILD)/break/sim/scan_shift.log)" = 7
	@grep -qx 'SCAN SHIFT FAIL (1 of 8 chains)' $(GATE_BUILD)/break/sim/scan_shift.log
	@echo "scan-sim-break: the broken chain $(GATE_BREAK_CHAIN) failed in the tracer and in the simulation, as expected"

gate-test:
	python3 -m pytest -q -p no:cacheprovider tests/gate

# Latency and throughput of the workload run, on RTL and on the netlist
# The netlist build takes the testbench as it is. Its flops are renamed to the nonblocking models
# of tb/gate/flop_models.v, the clock gates and all other cells keep the kit's models.
GATE_FLOPS := SDFHx1|SDFHx2|SDFHx3|SDFHx4|DFFHQNx1|DFFHQNx2|DFFHQNx3|DFFASRHQNx1
GATE_BENCH_FLAGS := --binary --timing --assert -j $(GATE_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-Wno-TIMESCALEMOD --timescale 1ns/1ps --x-initial unique --x-assign unique -CFLAGS -O0
GATE_WORKLOAD := +test=workload
GATE_LATENCY := $(GATE_BUILD)/latency
# single-pass latency of the plan's pipeline, acceptance to transfer
LATENCY_PLANNED := 6

# Arguments: folder, source files. The build runs again when a source or this file is newer than the binary.
define gate_bench_build
	@mkdir -p $(1)
	@if [ ! -x $(1)/obj/V$(BENCH_TOP) ] || [ -n "$$(find $(2) mk/gate.mk -newer $(1)/obj/V$(BENCH_TOP))" ]; then \
	  echo "verilator: $(1)"; start=$$(date +%s); \
	  verilator $(GATE_BENCH_FLAGS) --top-module $(BENCH_TOP) -Mdir $(1)/obj $(2) > $(1)/build.log 2>&1 \
	    || { grep -A4 '%Error' $(1)/build.log | head -40; exit 1; }; \
	  echo "verilator: $(1) built in $$(( $$(date +%s) - start )) s"; \
	fi
endef

define gate_bench_run
	@start=$$(date +%s); \
	timeout 900 $(1)/obj/V$(BENCH_TOP) +verilator+quiet +verilator+seed+1 $(GATE_WORKLOAD) +period_ns=$(BENCH_PERIOD) \
	  > $(1)/workload.log 2>&1; status=$$?; \
	echo "$(1): workload run $$(( $$(date +%s) - start )) s, exit $$status"; \
	[ $$status -eq 0 ] || echo "exit status $$status" >> $(1)/workload.log
endef

latency:
	@rm -f $(GATE_BUILD)/latency.txt
	@test -n "$(BENCH_RTL)" || { echo "no RTL files read from design.json"; exit 1; }
	$(call gate_sim_copy,$(GATE_NETLIST),$(GATE_LATENCY)/netlist.v,-e 's/^( *)($(GATE_FLOPS))_ASAP7_75t_R /\1\2_ASAP7_75t_R_sim /')
	@! grep -E '^ *(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R ' $(GATE_LATENCY)/netlist.v | head -3 | grep . \
	  || { echo "kit flops or latches left without a nonblocking model"; exit 1; }
	$(call gate_bench_build,$(GATE_LATENCY)/rtl,$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB))
	$(call gate_bench_build,$(GATE_LATENCY)/netlist,$(GATE_CELLS) tb/gate/flop_models.v $(GATE_MACROS) $(GATE_LATENCY)/netlist.v $(BENCH_TB))
	$(call gate_bench_run,$(GATE_LATENCY)/rtl)
	$(call gate_bench_run,$(GATE_LATENCY)/netlist)
	python3 scripts/latency_report.py --rtl $(GATE_LATENCY)/rtl/workload.log --gate $(GATE_LATENCY)/netlist/workload.log \
	  --netlist $(GATE_NETLIST) --planned $(LATENCY_PLANNED) --output $(GATE_BUILD)/latency.txt
