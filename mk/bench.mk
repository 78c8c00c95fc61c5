# Top-level testbench under Verilator, with the runs and files that design.json lists
BENCH_BUILD := $(BUILD)/tb
BENCH_TOP := cdf_emulator_tb
BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL = $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_TB = $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_INC = $(shell $(BENCH_JSON) '" ".join("-I" + p for p in d["bench"]["inc"])')
BENCH_PERIOD = $(shell $(BENCH_JSON) 'd["clocks"][0]["period_ns"]')
BENCH_MODELS = $(sort $(wildcard tb/models/*.sv)) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FLAGS := --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-Wno-TIMESCALEMOD --timescale 1ns/1ps --x-initial unique --x-assign unique
BENCH_BINARY := $(BENCH_BUILD)/obj/V$(BENCH_TOP)
BENCH_SEED ?= 1

# runs separated by '|'; for example make bench BENCH_RUNS='+test=frames|+test=backpressure +seed=3'
BENCH_RUNS ?= $(shell $(BENCH_JSON) '"|".join(d["bench"]["plusargs"])')

# Runs outside design.json, whose bench check takes twelve runs at most
BENCH_EXTRA_RUNS := +test=source_drops +seed=1|+test=source_drops +seed=2

# Cost generator widths below the planned 16, each with its own build of the bench
BENCH_WIDTHS := 8 12

# $(1) bench binary, $(2) log folder, $(3) runs separated by '|'
define BENCH_RUN_ALL
@mkdir -p $(2); passed=0; failed=0; \
IFS='|' read -ra runs <<< '$(3)'; \
for run in "$${runs[@]}"; do \
  name=$$(echo "$$run" | sed 's/^ *+//; s/ *+/,/g'); \
  log=$(2)/$$name.log; \
  start=$$(date +%s%N); \
  timeout 120 $(1) +verilator+quiet +verilator+seed+$(BENCH_SEED) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
  status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
    passed=$$((passed + 1)); result=PASS; \
  else \
    failed=$$((failed + 1)); result=FAIL; \
  fi; \
  printf '%-4s %-28s %6d ms  %s\n' $$result "$$name" $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
done; \
echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

# $(1) object folder, $(2) more Verilator options
define BENCH_BUILD_RECIPE
@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
@mkdir -p $(1)
verilator $(BENCH_FLAGS) $(2) --top-module $(BENCH_TOP) -Mdir $(1) $(BENCH_INC) \
  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(1)/../build.log 2>&1 \
  || { grep -A4 '%Error' $(1)/../build.log | head -60; exit 1; }
endef

.PHONY: bench bench-sources bench-widths bench-extra
bench: $(BENCH_BINARY)
	$(call BENCH_RUN_ALL,$(BENCH_BINARY),$(BENCH_BUILD)/logs,$(BENCH_RUNS))

bench-sources: $(BENCH_BINARY)
	$(call BENCH_RUN_ALL,$(BENCH_BINARY),$(BENCH_BUILD)/logs,$(BENCH_EXTRA_RUNS))

bench-widths: $(addprefix bench-width-,$(BENCH_WIDTHS))

bench-extra: bench-sources bench-widths

$(BENCH_BINARY): design.json mk/bench.mk $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	$(call BENCH_BUILD_RECIPE,$(BENCH_BUILD)/obj)

.PRECIOUS: $(BUILD)/tb-width%/obj/V$(BENCH_TOP)

# Every design.json run and every extra run again, on a bench built with the narrower generator
bench-width-%: $(BUILD)/tb-width%/obj/V$(BENCH_TOP)
	$(call BENCH_RUN_ALL,$<,$(BUILD)/tb-width$*/logs,$(BENCH_RUNS)|$(BENCH_EXTRA_RUNS))

$(BUILD)/tb-width%/obj/V$(BENCH_TOP): design.json mk/bench.mk $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	$(call BENCH_BUILD_RECIPE,$(BUILD)/tb-width$*/obj,+define+CDF_COST_WIDTH=$*)
