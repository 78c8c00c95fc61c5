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

latency-doc: latency
	python3 scripts/latency_doc.py --rtl $(GATE_LATENCY)/rtl/workload.log --gate $(GATE_LATENCY)/netlist/workload.log \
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
	  --source "$(INTEGRATION_SOURCE)" --write $(INTEGRATION_DOC)
