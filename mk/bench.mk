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

.PHONY: bench
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/logs; passed=0; failed=0; \
	IFS='|' read -ra runs <<< '$(BENCH_RUNS)'; \
	for run in "$${runs[@]}"; do \
	  name=$$(echo "$$run" | sed 's/^ *+//; s/ *+/,/g'); \
	  log=$(BENCH_BUILD)/logs/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout 120 $(BENCH_BINARY) +verilator+quiet +verilator+seed+$(BENCH_SEED) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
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

$(BENCH_BINARY): design.json mk/bench.mk $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(BENCH_BUILD)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj $(BENCH_INC) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(BENCH_BUILD)/build.log | head -60; exit 1; }
