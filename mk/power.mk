# Power breakdown of a final database on sign-off's workload activity
# make power-breakdown POWER_FINAL=path/to/final POWER_SIGNOFF=path/to/signoff/cdf_emulator

POWER_BUILD ?= $(BUILD)/power
POWER_FINAL ?= $(FLOW_BUILD)/final
POWER_SIGNOFF ?= $(BUILD)/signoff/cdf_emulator
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_SPEF ?=
# The kit's macro views give the read data an edge-triggered arc, on which
# OpenSTA drops the activity that the workload sets. Sign-off's own copies of
# the views, written beside its power run, keep it.
POWER_MACRO_LIBS ?= $(sort $(wildcard $(POWER_SIGNOFF)/power/macro*.lib))
# The total must come within 0.5% of this report's power_mw; empty to skip.
POWER_SIGNOFF_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_LIMITS := signoff/cdf_emulator.limits.toml

POWER_MACRO_MW = $(shell python3 -c 'import tomllib; \
  print(" ".join(f"{k}={v}" for k, v in tomllib.load(open("$(POWER_LIMITS)", "rb"))["power"]["macro_mw"].items()))')
POWER_REFERENCE_MW = $(if $(POWER_SIGNOFF_REPORT),$(shell python3 -c 'import json; \
  print(json.load(open("$(POWER_SIGNOFF_REPORT)"))["figures"]["power_mw"])' 2>/dev/null))

# Arguments: final folder, activity, output folder, log.
define power_run
	@mkdir -p $(3)
	env POWER_FINAL=$(1) POWER_ACTIVITY=$(2) POWER_OUT=$(3) POWER_SPEF=$(POWER_SPEF) POWER_MACRO_LIBS="$(POWER_MACRO_LIBS)" \
	  POWER_MACRO_MW="$(POWER_MACRO_MW)" POWER_REFERENCE_MW=$(POWER_REFERENCE_MW) \
	  openroad -no_init -threads 1 -exit scripts/power_breakdown.tcl > $(4) 2>&1; echo $$? > $(4).status
endef

.PHONY: power-breakdown power-breakdown-negative

power-breakdown:
	@rm -f $(POWER_BUILD)/breakdown.tsv $(POWER_BUILD)/breakdown.txt
	@test -n "$(POWER_MACRO_MW)" || { echo "power-breakdown: no [power] macro_mw in $(POWER_LIMITS)"; exit 1; }
	@test -z "$(POWER_SIGNOFF_REPORT)" || test -n "$(POWER_REFERENCE_MW)" \
	  || { echo "power-breakdown: no power_mw in $(POWER_SIGNOFF_REPORT)"; exit 1; }
	$(call power_run,$(POWER_FINAL),$(POWER_ACTIVITY),$(POWER_BUILD),$(POWER_BUILD)/breakdown.log)
	@grep -vE '^\[WARNING|^\[INFO' $(POWER_BUILD)/breakdown.log | sed -n '/^group/,$$p'
	@grep -qx 'POWER BREAKDOWN PASS' $(POWER_BUILD)/breakdown.log && [ $$(cat $(POWER_BUILD)/breakdown.log.status) -eq 0 ]

# A missing activity table, and one with every second line cut, must each fail.
power-breakdown-negative:
	@mkdir -p $(POWER_BUILD)/negative
	@test -s $(POWER_ACTIVITY) || { echo "power-breakdown-negative: no activity $(POWER_ACTIVITY)"; exit 1; }
	$(call power_run,$(POWER_FINAL),$(POWER_BUILD)/negative/none.tcl,$(POWER_BUILD)/negative/missing,$(POWER_BUILD)/negative/missing.log)
	awk '!/^set / || NR % 2' $(POWER_ACTIVITY) > $(POWER_BUILD)/negative/half.tcl
	$(call power_run,$(POWER_FINAL),$(POWER_BUILD)/negative/half.tcl,$(POWER_BUILD)/negative/half,$(POWER_BUILD)/negative/half.log)
	@missed=0; \
	  for case in missing half; do \
	    log=$(POWER_BUILD)/negative/$$case.log; \
	    if [ $$(cat $$log.status) -eq 0 ] || ! grep -q '^POWER BREAKDOWN FAIL' $$log; then echo "$$case: not failed"; missed=1; fi; \
	    grep -E '^(FAIL|POWER BREAKDOWN)' $$log | sed "s|^|$$case: |"; \
	  done; \
	  grep -q '^FAIL .* pins have no activity' $(POWER_BUILD)/negative/half.log || { echo "half: no activity failure"; missed=1; }; \
	  if [ $$missed -eq 0 ]; then echo "power-breakdown-negative: PASS, both bad inputs failed"; \
	  else echo "power-breakdown-negative: FAIL"; exit 1; fi

# Latency report document, written from the workload runs of make latency
LATENCY_RUN ?= netlist of the flow's final stage
LATENCY_DOC ?= doc/latency.rst

.PHONY: latency-doc

latency-doc: latency bench-widths
	python3 scripts/latency_doc.py --rtl $(GATE_LATENCY)/rtl/workload.log --gate $(GATE_LATENCY)/netlist/workload.log \
	  $(foreach width,$(BENCH_WIDTHS),--two-pass $(width) $(BUILD)/tb-width$(width)/logs/test=workload.log) \
	  --netlist $(GATE_NETLIST) --run "$(LATENCY_RUN)" --output $(LATENCY_DOC) \
	  --command "make latency-doc GATE_NETLIST=$(GATE_NETLIST) GATE_BUILD=$(GATE_BUILD) LATENCY_RUN='$(LATENCY_RUN)'"

# Measured tables of the integration notes, from a final layout, its sign-off run and the power breakdown
INTEGRATION_BUILD ?= $(BUILD)/integration
INTEGRATION_FINAL ?= $(POWER_FINAL)
INTEGRATION_SIGNOFF ?= $(POWER_SIGNOFF)
INTEGRATION_SOURCE ?= final stage of the flow and its sign-off run
INTEGRATION_DOC ?= doc/integration.rst

.PHONY: integration-tables

integration-tables:
	@mkdir -p $(INTEGRATION_BUILD)/scan
	@rm -f $(INTEGRATION_BUILD)/scan/chains.txt
	python3 scripts/scan_chains.py $(INTEGRATION_FINAL)/cdf_emulator.v --report $(INTEGRATION_BUILD)/scan/chains.txt \
	  --table $(INTEGRATION_BUILD)/scan/chains.table --order $(INTEGRATION_BUILD)/scan/chains.order
	python3 scripts/integration_tables.py --layout-def $(INTEGRATION_FINAL)/cdf_emulator.def \
	  --signoff $(INTEGRATION_SIGNOFF) --chains $(INTEGRATION_BUILD)/scan/chains.txt --power $(POWER_BUILD)/breakdown.tsv \
	  --scan-power $(POWER_BUILD)/scan/breakdown.tsv \
	  --source "$(INTEGRATION_SOURCE)" --write $(INTEGRATION_DOC)

# Scan shift power of a final database, on the activity of the shift testbench
# make power-scan POWER_FINAL=path/to/final GATE_NETLIST=path/to/final/cdf_emulator.v POWER_SIGNOFF=path/to/signoff/cdf_emulator
POWER_SCAN_BUILD ?= $(POWER_BUILD)/scan
POWER_SCAN_PERIOD_NS := 10
POWER_SCAN_DUMP := tests/gate/scan_power_dump.sv

# The testbench shifts every chain for its length plus 32 edges and then stops. Only from the
# edge after the longest chain is full is every flop known, so the window runs from that edge
# to the last one (31 periods). Shorter chains are by then partly refilled with zeros.
POWER_SCAN_LONGEST = $(shell awk '$$2 > n { n = $$2 } END { print n + 0 }' $(GATE_BUILD)/scan/chains.table 2>/dev/null)
POWER_SCAN_START_NS = $(shell echo $$(( $(POWER_SCAN_LONGEST) * $(POWER_SCAN_PERIOD_NS) + $(POWER_SCAN_PERIOD_NS) / 2 )))
POWER_SCAN_END_NS = $(shell echo $$(( $(POWER_SCAN_START_NS) + 31 * $(POWER_SCAN_PERIOD_NS) )))

.PHONY: power-scan power-scan-sim power-scan-negative

power-scan-sim: scan-trace
	@test "$(POWER_SCAN_LONGEST)" -gt 0 || { echo "power-scan: no chain lengths in $(GATE_BUILD)/scan/chains.table"; exit 1; }
	$(call gate_sim_copy,$(GATE_NETLIST),$(POWER_SCAN_BUILD)/netlist.v)
	@rm -f $(POWER_SCAN_BUILD)/shift.vcd $(POWER_SCAN_BUILD)/scan_shift.log
	iverilog -g2012 -s scan_shift_tb -s scan_power_dump -o $(POWER_SCAN_BUILD)/scan_power.vvp $(GATE_CELLS) $(GATE_MACROS) \
	  $(POWER_SCAN_BUILD)/netlist.v $(GATE_SCAN_TB) $(POWER_SCAN_DUMP) > $(POWER_SCAN_BUILD)/build.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(POWER_SCAN_BUILD)/build.log | head -40; exit 1; }
	@start=$$(date +%s); timeout 1800 vvp -n $(POWER_SCAN_BUILD)/scan_power.vvp +chains=$(GATE_BUILD)/scan/chains.table \
	  +vcd=$(POWER_SCAN_BUILD)/shift.vcd +dump_from_ns=$$(( $(POWER_SCAN_START_NS) - $(POWER_SCAN_PERIOD_NS) )) \
	  > $(POWER_SCAN_BUILD)/scan_shift.log 2>&1; status=$$?; \
	  echo "simulation: $$(( $$(date +%s) - start )) s, exit $$status" >> $(POWER_SCAN_BUILD)/scan_shift.log; \
	  grep -E '^(chain|shift|SCAN|simulation)' $(POWER_SCAN_BUILD)/scan_shift.log
	@grep -qx 'simulation: [0-9]* s, exit 0' $(POWER_SCAN_BUILD)/scan_shift.log
	@grep -qx 'SCAN SHIFT PASS' $(POWER_SCAN_BUILD)/scan_shift.log

power-scan: override POWER_SIGNOFF_REPORT :=
power-scan: power-scan-sim
	@rm -f $(POWER_SCAN_BUILD)/activity.tcl $(POWER_SCAN_BUILD)/breakdown.tsv $(POWER_SCAN_BUILD)/breakdown.txt
	@test -n "$(POWER_MACRO_MW)" || { echo "power-scan: no [power] macro_mw in $(POWER_LIMITS)"; exit 1; }
	@start=$$(date +%s); python3 scripts/scan_activity.py $(POWER_SCAN_BUILD)/shift.vcd $(GATE_NETLIST) \
	  --start-ns $(POWER_SCAN_START_NS) --end-ns $(POWER_SCAN_END_NS) --period-ns $(POWER_SCAN_PERIOD_NS) \
	  --output $(POWER_SCAN_BUILD)/activity.tcl; status=$$?; echo "conversion: $$(( $$(date +%s) - start )) s"; exit $$status
	@date +%s > $(POWER_SCAN_BUILD)/breakdown.start
	$(call power_run,$(POWER_FINAL),$(POWER_SCAN_BUILD)/activity.tcl,$(POWER_SCAN_BUILD),$(POWER_SCAN_BUILD)/breakdown.log)
	@echo "breakdown: $$(( $$(date +%s) - $$(cat $(POWER_SCAN_BUILD)/breakdown.start) )) s"
	@grep -vE '^\[WARNING|^\[INFO' $(POWER_SCAN_BUILD)/breakdown.log | sed -n '/^group/,$$p'
	@grep -qx 'POWER BREAKDOWN PASS' $(POWER_SCAN_BUILD)/breakdown.log && [ $$(cat $(POWER_SCAN_BUILD)/breakdown.log.status) -eq 0 ]

# A missing dump, one cut at half its size and one with every second value change left out must each fail.
POWER_SCAN_NEGATIVE := $(POWER_SCAN_BUILD)/negative

power-scan-negative:
	@test -s $(POWER_SCAN_BUILD)/shift.vcd || { echo "power-scan-negative: no dump, run make power-scan first"; exit 1; }
	@mkdir -p $(POWER_SCAN_NEGATIVE)
	head -c $$(( $$(stat -c %s $(POWER_SCAN_BUILD)/shift.vcd) / 2 )) $(POWER_SCAN_BUILD)/shift.vcd > $(POWER_SCAN_NEGATIVE)/truncated.vcd
	awk 'defined && /^[01xzb]/ && ++changes % 2 == 0 { next } /^\$$enddefinitions/ { defined = 1 } { print }' \
	  $(POWER_SCAN_BUILD)/shift.vcd > $(POWER_SCAN_NEGATIVE)/half.vcd
	@missed=0; \
	  for case in missing truncated half; do \
	    python3 scripts/scan_activity.py $(POWER_SCAN_NEGATIVE)/$$case.vcd $(GATE_NETLIST) \
	      --start-ns $(POWER_SCAN_START_NS) --end-ns $(POWER_SCAN_END_NS) --output $(POWER_SCAN_NEGATIVE)/$$case.tcl \
	      > $(POWER_SCAN_NEGATIVE)/$$case.log 2>&1; status=$$?; \
	    sed "s|^|$$case: |" $(POWER_SCAN_NEGATIVE)/$$case.log | cut -c1-220; \
	    if [ $$status -eq 0 ] || ! grep -q '^SCAN ACTIVITY FAIL' $(POWER_SCAN_NEGATIVE)/$$case.log; then echo "$$case: not failed"; missed=1; fi; \
	  done; \
	  grep -q 'no file' $(POWER_SCAN_NEGATIVE)/missing.log || { echo "missing: no missing-file failure"; missed=1; }; \
	  grep -q 'before the window ends' $(POWER_SCAN_NEGATIVE)/truncated.log || { echo "truncated: no early-end failure"; missed=1; }; \
	  grep -q 'unknown for more than' $(POWER_SCAN_NEGATIVE)/half.log || { echo "half: no unknown-net failure"; missed=1; }; \
	  if [ $$missed -eq 0 ]; then echo "power-scan-negative: PASS, every bad dump failed"; \
	  else echo "power-scan-negative: FAIL"; exit 1; fi
