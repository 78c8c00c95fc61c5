# Lane unit testbench: Verilator with assertions, both cost generator widths, three seeds each
LANE_BUILD := $(BUILD)/lane
LANE_RTL := rtl/cdf_pkg.sv rtl/clock_gate.sv rtl/regfile_128x64.sv rtl/symbol_intake.sv rtl/context_store.sv \
            rtl/context_adapt.sv rtl/cost_generator.sv rtl/cost_queue.sv rtl/cdf_lane.sv
LANE_MODELS := tb/models/fakeregfile_128x64.sv \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LANE_WIDTHS := 16 8
LANE_SEEDS := 1 2 3

.PHONY: lane-unit lane-assert
lane-unit: $(addprefix lane-unit-,$(LANE_WIDTHS)) lane-assert

$(LANE_BUILD)/width%/cdf_lane_tb: $(LANE_RTL) tests/unit/cdf_lane_tb.sv mk/lane.mk
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(LANE_BUILD)
	verilator --binary --timing --assert --build-jobs $(THREADS) -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD --top-module cdf_lane_tb -GCOST_WIDTH=$* -Mdir $(LANE_BUILD)/width$* -o cdf_lane_tb \
	  $(LANE_RTL) $(LANE_MODELS) tests/unit/cdf_lane_tb.sv \
	  > $(LANE_BUILD)/width$*.build.log 2>&1 || { tail -20 $(LANE_BUILD)/width$*.build.log; exit 1; }

.PRECIOUS: $(LANE_BUILD)/width%/cdf_lane_tb

lane-unit-%: $(LANE_BUILD)/width%/cdf_lane_tb
	for seed in $(LANE_SEEDS); do \
	  timeout 120 $< +verilator+quiet +seed=$$seed 2>&1 | tee $(LANE_BUILD)/width$*.seed$$seed.log \
	    | grep -e FIGURE -e Error -e BENCH -e accepted -e distance | head -20; \
	  grep -qx "BENCH PASS" $(LANE_BUILD)/width$*.seed$$seed.log || exit 1; \
	  ! grep -q -e "BENCH FAIL" -e "%Error" -e "ERROR" $(LANE_BUILD)/width$*.seed$$seed.log || exit 1; \
	done

# Forced context-port accesses, each with the instances whose assertions must fail at the forced edge
LANE_FORCED := load_open:dut save_open:dut load_draining:dut,dut.u_store

# A run passes when exactly the listed assertions fail, each within half a cycle of the forced edge
# (Verilator prints the time rounded to the RTL's 1 ns unit), and the bench ends without an error.
define LANE_FORCED_CHECK
/^FORCED / { forced = $$4 }
/Assertion failed in/ {
  time = substr($$1, 2, length($$1) - 2); instance = $$7; sub(/:$$/, "", instance); failed[instance] = 1
  if (forced == "" || time - forced > 625 || forced - time > 625) problems = problems " " instance " at " time " ps"
}
/^forced run ended$$/ { ended = 1 }
/BENCH FAIL|ERROR/ { problems = problems " bench error" }
END {
  count = split(expected, names, ",")
  for (i = 1; i <= count; i++) {
    if (!(("cdf_lane_tb." names[i]) in failed)) problems = problems " no assertion in " names[i]
    delete failed["cdf_lane_tb." names[i]]
  }
  for (instance in failed) problems = problems " unexpected assertion in " instance
  if (!ended) problems = problems " run did not end"
  if (problems != "") { print "FAIL forced " kind ":" problems; exit 1 }
  print "PASS forced " kind ": assertion in " expected " at " forced " ps"
}
endef
export LANE_FORCED_CHECK

lane-assert: $(LANE_BUILD)/width16/cdf_lane_tb
	@failed=0; \
	for item in $(LANE_FORCED); do \
	  kind=$${item%%:*}; \
	  log=$(LANE_BUILD)/forced.$$kind.log; \
	  timeout 60 $< +verilator+quiet +verilator+error+limit+10 +forced=$$kind > $$log 2>&1; \
	  awk -v kind=$$kind -v expected=$${item#*:} "$$LANE_FORCED_CHECK" $$log || failed=1; \
	done; \
	test $$failed -eq 0
