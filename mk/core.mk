# Unit testbench of the context copy, with the saved store and the counters
CORE_BUILD := $(BUILD)/core
CORE_UNIT_RTL := rtl/cdf_pkg.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/sram_64x256.sv \
	rtl/saved_context_store.sv rtl/core_counters.sv rtl/context_copy.sv
CORE_UNIT_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CORE_UNIT_FLAGS := --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps

.PHONY: core-unit
core-unit: $(CORE_BUILD)/context_copy_tb/Vcontext_copy_tb
	$< > $(CORE_BUILD)/context_copy_tb.log 2>&1; status=$$?; cat $(CORE_BUILD)/context_copy_tb.log; test $$status -eq 0
	grep -qx 'BENCH PASS' $(CORE_BUILD)/context_copy_tb.log
	! grep -q 'BENCH FAIL\|Assertion failed\|%Error' $(CORE_BUILD)/context_copy_tb.log

$(CORE_BUILD)/context_copy_tb/Vcontext_copy_tb: tests/unit/context_copy_tb.sv $(CORE_UNIT_RTL) $(CORE_UNIT_MODELS)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(@D)
	verilator $(CORE_UNIT_FLAGS) --top-module context_copy_tb -Mdir $(@D) -o $(@F) \
		$(CORE_UNIT_MODELS) $(CORE_UNIT_RTL) tests/unit/context_copy_tb.sv

# The same testbench under Icarus, four-state
.PHONY: core-unit-icarus
core-unit-icarus:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(CORE_BUILD)
	iverilog -g2012 -o $(CORE_BUILD)/context_copy_tb.vvp -s context_copy_tb \
		$(CORE_UNIT_MODELS) $(CORE_UNIT_RTL) tests/unit/context_copy_tb.sv
	vvp -n $(CORE_BUILD)/context_copy_tb.vvp > $(CORE_BUILD)/context_copy_tb_icarus.log 2>&1; \
		status=$$?; cat $(CORE_BUILD)/context_copy_tb_icarus.log; test $$status -eq 0
	grep -qx 'BENCH PASS' $(CORE_BUILD)/context_copy_tb_icarus.log
	! grep -q 'BENCH FAIL\|ERROR' $(CORE_BUILD)/context_copy_tb_icarus.log
