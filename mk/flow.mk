# Implementation flow through placement, and its checks

FLOW_BUILD ?= $(BUILD)/flow
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PYTHON_EXE ?= python3
export FLOW_BUILD FLOW_RTL THREADS PYTHON_EXE

FLOW_COMMON := flow/config.tcl
FLOW_SDC := $(filter-out flow/constraints/handoff_%,$(wildcard flow/constraints/*.sdc))
FLOW_TOOLS := $(shell yosys -V; openroad -version)

# A stage runs again only when the content of its inputs changes: the hash of
# every input file, setting and tool version is kept beside its checkpoint.
# Arguments: stage, input files, settings, checkpoint, command.
define flow_stage
	@mkdir -p $(FLOW_BUILD)/$(1)
	@hash=$$(set -o pipefail; { sha256sum $(2) && echo "$(3)"; } | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(FLOW_BUILD)/$(1)/$(4) ] && [ "$$hash" = "$$(cat $(FLOW_BUILD)/$(1)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(FLOW_BUILD)/$(1)/$(4) kept"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1)/inputs.sha256 $(FLOW_BUILD)/$(1)/$(4); \
	  echo "$(1): running, log in $(FLOW_BUILD)/$(1)/$(1).log"; \
	  if ! /usr/bin/time -f "$(1): %e s, %M kB peak" -o $(FLOW_BUILD)/$(1)/time.txt $(5) > $(FLOW_BUILD)/$(1)/$(1).log 2>&1; then \
	    tail -25 $(FLOW_BUILD)/$(1)/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	  test -f $(FLOW_BUILD)/$(1)/$(4) || { echo "$(1): no $(4) written"; exit 1; }; \
	  cat $(FLOW_BUILD)/$(1)/time.txt; \
	  echo "$$hash" > $(FLOW_BUILD)/$(1)/inputs.sha256; \
	fi
endef

.PHONY: synth floorplan place early check-floorplan flow-ci

synth:
	$(call flow_stage,synth,$(FLOW_RTL) $(FLOW_COMMON) flow/synth.tcl,$(FLOW_RTL) FLOW_HOME=$(FLOW_HOME) $(FLOW_TOOLS),cdf_emulator.v,yosys -c flow/synth.tcl)
	@cat $(FLOW_BUILD)/synth/cells.txt

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_BUILD)/synth/inputs.sha256 $(FLOW_COMMON) flow/floorplan.tcl,THREADS=$(THREADS) $(FLOW_TOOLS),cdf_emulator.odb,openroad -no_init -exit flow/floorplan.tcl)
	@cat $(FLOW_BUILD)/floorplan/floorplan.txt

place: floorplan
	$(call flow_stage,place,$(FLOW_BUILD)/floorplan/inputs.sha256 $(FLOW_COMMON) $(FLOW_SDC) flow/place.tcl flow/layout_image.py,THREADS=$(THREADS) $(FLOW_TOOLS),cdf_emulator.odb,openroad -no_init -exit flow/place.tcl)
	@cat $(FLOW_BUILD)/place/place.txt

check-floorplan: place
	CHECK_INPUT=$(FLOW_BUILD)/place/cdf_emulator.odb CHECK_FLOORPLAN_REPORT=$(FLOW_BUILD)/floorplan/floorplan.txt \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN CHECK)" $(FLOW_BUILD)/check_floorplan.log; \
	  grep -q "^FLOORPLAN CHECK PASS" $(FLOW_BUILD)/check_floorplan.log && [ $$status -eq 0 ] || { tail -5 $(FLOW_BUILD)/check_floorplan.log; exit 1; }

early: place
	signoff run signoff/cdf_emulator.toml --early $(FLOW_BUILD)/place/cdf_emulator.odb

# Stages one after another, never side by side: each takes the machine's threads.
flow-ci:
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-bus-plan
	$(MAKE) --no-print-directory early

# Worst setup slack into each lane's register groups on a final database
GROUP_FINAL ?= $(FLOW_BUILD)/final
.PHONY: group-slack
group-slack:
	@mkdir -p $(BUILD)/group_slack
	GROUP_FINAL=$(GROUP_FINAL) THREADS=1 openroad -no_init -exit scripts/group_slack.tcl > $(BUILD)/group_slack/report.log 2>&1; \
	  status=$$?; grep -E "^(lane|FAIL|GROUP SLACK)" $(BUILD)/group_slack/report.log; \
	  grep -qx "GROUP SLACK PASS" $(BUILD)/group_slack/report.log && [ $$status -eq 0 ]
