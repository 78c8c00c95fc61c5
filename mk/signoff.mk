# Full sign-off: every stage to GDS, the project's own checks on the final
# layout, then the sign-off command on all of it

FINAL_ODB := $(FLOW_BUILD)/final/cdf_emulator.odb
FINAL_NETLIST := $(FLOW_BUILD)/final/cdf_emulator.v

.PHONY: check-final own-checks signoff

check-final: final
	CHECK_INPUT=$(FINAL_ODB) CHECK_FLOORPLAN_REPORT=$(FLOW_BUILD)/floorplan/floorplan.txt \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_final.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN CHECK)" $(FLOW_BUILD)/check_final.log; \
	  grep -q "^FLOORPLAN CHECK PASS" $(FLOW_BUILD)/check_final.log && [ $$status -eq 0 ] || { tail -5 $(FLOW_BUILD)/check_final.log; exit 1; }

# Each check runs even when an earlier one fails, and every failure is named.
OWN_CHECKS := reset-xcheck check-final check-bus-plan scan-sim latency handoff-check
own-checks: final
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_INPUT=$(FINAL_ODB) GATE_NETLIST=$(FINAL_NETLIST) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# The sign-off run follows the project's checks whatever their outcome, so
# that both verdicts are on record; the hand-off views are built first, since
# sign-off holds the committed abstracts to them. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: final
	@$(MAKE) --no-print-directory handoff
	@$(MAKE) --no-print-directory own-checks; own=$$?; \
	signoff run signoff/cdf_emulator.toml -j $(THREADS) $(SIGNOFF_ARGS); verdict=$$?; \
	[ $$own -eq 0 ] && [ $$verdict -eq 0 ]
