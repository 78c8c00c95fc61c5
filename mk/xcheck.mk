# Four-state reset check of the top under Icarus
XCHECK_BUILD := $(BUILD)/xcheck
XCHECK_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
XCHECK_RTL ?= $(shell $(XCHECK_JSON) '" ".join(d["files"])')
XCHECK_MODELS = $(sort $(wildcard tb/models/*.sv)) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_BENCH := tests/reset_xcheck_tb.sv

.PHONY: reset-xcheck
reset-xcheck:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test -n "$(XCHECK_RTL)" || { echo "no RTL files read from design.json"; exit 1; }
	@mkdir -p $(XCHECK_BUILD)
	iverilog -g2012 -s reset_xcheck_tb -o $(XCHECK_BUILD)/reset_xcheck_tb.vvp \
		$(XCHECK_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_BUILD)/build.log 2>&1 \
		|| { grep -v 'sorry: constant selects' $(XCHECK_BUILD)/build.log | head -40; exit 1; }
	timeout 60 vvp -n $(XCHECK_BUILD)/reset_xcheck_tb.vvp > $(XCHECK_BUILD)/reset_xcheck.log 2>&1; \
		status=$$?; cat $(XCHECK_BUILD)/reset_xcheck.log; test $$status -eq 0
	tail -n 1 $(XCHECK_BUILD)/reset_xcheck.log | grep -qx '[1-9][0-9]* passed, 0 failed'
	! grep -q '^FAIL\|FATAL\|ERROR' $(XCHECK_BUILD)/reset_xcheck.log
