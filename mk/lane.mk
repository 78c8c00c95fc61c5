# Lane unit testbench: Verilator, both cost generator widths, three seeds each
LANE_BUILD := $(BUILD)/lane
LANE_RTL := rtl/cdf_pkg.sv rtl/clock_gate.sv rtl/regfile_128x64.sv rtl/symbol_intake.sv rtl/context_store.sv \
            rtl/context_adapt.sv rtl/cost_generator.sv rtl/bus_station.sv rtl/cost_queue.sv rtl/cdf_lane.sv
LANE_MODELS := tb/models/fakeregfile_128x64.sv \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LANE_WIDTHS := 16 8
LANE_SEEDS := 1 2 3

.PHONY: lane-unit
lane-unit: $(addprefix lane-unit-,$(LANE_WIDTHS))

.PHONY: lane-unit-%
lane-unit-%:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(LANE_BUILD)
	verilator --binary --timing --build-jobs 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module cdf_lane_tb -GCOST_WIDTH=$* \
	  -Mdir $(LANE_BUILD)/width$* -o cdf_lane_tb $(LANE_RTL) $(LANE_MODELS) tests/unit/cdf_lane_tb.sv \
	  > $(LANE_BUILD)/width$*.build.log 2>&1 || { tail -20 $(LANE_BUILD)/width$*.build.log; exit 1; }
	for seed in $(LANE_SEEDS); do \
	  timeout 120 $(LANE_BUILD)/width$*/cdf_lane_tb +verilator+quiet +seed=$$seed 2>&1 | tee $(LANE_BUILD)/width$*.seed$$seed.log \
	    | grep -e FIGURE -e Error -e BENCH -e accepted -e distance | head -20; \
	  grep -qx "BENCH PASS" $(LANE_BUILD)/width$*.seed$$seed.log || exit 1; \
	  ! grep -q -e "BENCH FAIL" -e "%Error" -e "ERROR" $(LANE_BUILD)/width$*.seed$$seed.log || exit 1; \
	done
