# Unit testbench of the AHB slave and the fabric-to-core bridge
FABRIC_BUILD := $(BUILD)/fabric
FABRIC_UNIT_RTL := rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/fabric_core_bridge.sv rtl/ahb_slave.sv
FABRIC_UNIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FABRIC_UNIT_FLAGS := --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps -CFLAGS -O0

.PHONY: fabric-unit
fabric-unit: $(FABRIC_BUILD)/fabric_tb/Vfabric_tb
	$< > $(FABRIC_BUILD)/fabric_tb.log 2>&1; status=$$?; cat $(FABRIC_BUILD)/fabric_tb.log; test $$status -eq 0
	grep -qx 'BENCH PASS' $(FABRIC_BUILD)/fabric_tb.log
	! grep -q 'BENCH FAIL\|Assertion failed\|%Error' $(FABRIC_BUILD)/fabric_tb.log

$(FABRIC_BUILD)/fabric_tb/Vfabric_tb: tests/unit/fabric_tb.sv $(FABRIC_UNIT_RTL) $(FABRIC_UNIT_MODELS)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(@D)
	verilator $(FABRIC_UNIT_FLAGS) --top-module fabric_tb -Mdir $(@D) -o $(@F) \
		$(FABRIC_UNIT_MODELS) $(FABRIC_UNIT_RTL) tests/unit/fabric_tb.sv
