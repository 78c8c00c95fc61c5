# Bus plan check on a placed or routed database, and its negative test

BUSPLAN_BUILD ?= $(BUILD)/busplan
CHECK_INPUT ?= $(BUILD)/flow/place/cdf_emulator.odb
# A final database must have its buses routed, so there a layer item that
# cannot be measured fails.
CHECK_ROUTED ?= $(if $(findstring /final/,$(CHECK_INPUT)),1,0)
BUSPLAN_NEGATIVE_INPUT ?= $(BUILD)/flow/place/cdf_emulator.odb

.PHONY: check-bus-plan check-bus-plan-negative

# The database is copied first, since a running flow may replace it.
# Arguments: database, log, whether the layer items must be measured.
define bus_plan_check
	start=$$(date +%s); \
	  env CHECK_INPUT=$(1) CHECK_ROUTED=$(3) openroad -no_init -exit scripts/check_bus_plan.tcl > $(2) 2>&1; \
	  echo $$? > $(2).status; \
	  echo "bus plan check of $(1): $$(( $$(date +%s) - start )) s, log in $(2)"
endef

check-bus-plan:
	@mkdir -p $(BUSPLAN_BUILD)
	@test -f $(CHECK_INPUT) || { echo "check-bus-plan: no database $(CHECK_INPUT), run make place or name one"; exit 1; }
	@cp $(CHECK_INPUT) $(BUSPLAN_BUILD)/input.odb
	@$(call bus_plan_check,$(BUSPLAN_BUILD)/input.odb,$(BUSPLAN_BUILD)/check.log,$(CHECK_ROUTED))
	@grep -E "^(PASS|FAIL|NOT RUN|BUS PLAN CHECK)" $(BUSPLAN_BUILD)/check.log || tail -5 $(BUSPLAN_BUILD)/check.log
	@grep -qE "^BUS PLAN CHECK (PASS|PARTIAL)" $(BUSPLAN_BUILD)/check.log && [ $$(cat $(BUSPLAN_BUILD)/check.log.status) -eq 0 ]

# Five edited copies of the placed database, each with one fault: lane 0's
# second cost stage moved 100 um west, lane 1's queue head moved 60 um north across
# the centre line, lane 0's intake register moved 120 um east out of its
# fence, and two with every signal net drawn, one with lane 0's bus from the
# second cost stage to the queue on M7 and the rest on M3, one with lane 0's cost port on M7 and the rest on
# M4.
# The check must pass each item on the unchanged copy (the layers aside,
# which it cannot measure there), fail it on its edited copy, and still pass
# the same bus of lane 1 on the drawn ones.
check-bus-plan-negative:
	@mkdir -p $(BUSPLAN_BUILD)
	@test -f $(BUSPLAN_NEGATIVE_INPUT) || { echo "check-bus-plan-negative: no database $(BUSPLAN_NEGATIVE_INPUT), run make place"; exit 1; }
	@cp $(BUSPLAN_NEGATIVE_INPUT) $(BUSPLAN_BUILD)/negative_input.odb
	@$(call bus_plan_check,$(BUSPLAN_BUILD)/negative_input.odb,$(BUSPLAN_BUILD)/negative_base.log,0)
	@cd $(BUSPLAN_BUILD) && \
	  BUSPLAN_INPUT=negative_input.odb BUSPLAN_OUTPUT=negative_moved.odb BUSPLAN_SHIFT_UM="-100 0" \
	  BUSPLAN_PATTERN='u_lane0.message_*' \
	  openroad -no_init -exit $(CURDIR)/tests/cases/busplan/move_group.tcl > negative_move.log 2>&1 && \
	  BUSPLAN_INPUT=negative_input.odb BUSPLAN_OUTPUT=negative_crossed.odb BUSPLAN_SHIFT_UM="0 60" \
	  BUSPLAN_PATTERN='cost1_data*' \
	  openroad -no_init -exit $(CURDIR)/tests/cases/busplan/move_group.tcl > negative_cross.log 2>&1 && \
	  BUSPLAN_INPUT=negative_input.odb BUSPLAN_OUTPUT=negative_fence.odb BUSPLAN_SHIFT_UM="120 0" \
	  BUSPLAN_PATTERN='u_lane0.intake_word*' \
	  openroad -no_init -exit $(CURDIR)/tests/cases/busplan/move_group.tcl > negative_fence_move.log 2>&1 && \
	  BUSPLAN_INPUT=negative_input.odb BUSPLAN_OUTPUT=negative_drawn.odb BUSPLAN_LAYER=M7 BUSPLAN_OTHER_LAYER=M3 \
	  BUSPLAN_PATTERN='u_lane0.message_*' \
	  openroad -no_init -exit $(CURDIR)/tests/cases/busplan/draw_wires.tcl > negative_draw.log 2>&1 && \
	  BUSPLAN_INPUT=negative_input.odb BUSPLAN_OUTPUT=negative_port.odb BUSPLAN_LAYER=M7 BUSPLAN_OTHER_LAYER=M4 \
	  BUSPLAN_PATTERN='cost0_data*' \
	  openroad -no_init -exit $(CURDIR)/tests/cases/busplan/draw_wires.tcl > negative_draw_port.log 2>&1 \
	  || { echo "check-bus-plan-negative: an edit failed, see $(BUSPLAN_BUILD)/negative_*.log"; exit 1; }
	@$(call bus_plan_check,$(BUSPLAN_BUILD)/negative_moved.odb,$(BUSPLAN_BUILD)/negative_moved.log,0)
	@$(call bus_plan_check,$(BUSPLAN_BUILD)/negative_crossed.odb,$(BUSPLAN_BUILD)/negative_crossed.log,0)
	@$(call bus_plan_check,$(BUSPLAN_BUILD)/negative_fence.odb,$(BUSPLAN_BUILD)/negative_fence.log,0)
	@$(call bus_plan_check,$(BUSPLAN_BUILD)/negative_drawn.odb,$(BUSPLAN_BUILD)/negative_drawn.log,0)
	@$(call bus_plan_check,$(BUSPLAN_BUILD)/negative_port.odb,$(BUSPLAN_BUILD)/negative_port.log,0)
	@cd $(BUSPLAN_BUILD); missed=0; \
	  expect() { if grep -q "^$$1" $$2; then grep "^$$1" $$2 | sed "s|^|$$2: |"; else echo "$$2: no line '$$1'"; missed=1; fi; }; \
	  failed() { if [ $$(cat $$1.status) -eq 0 ]; then echo "$$1: exit status 0"; missed=1; fi; }; \
	  expect "PASS lane0.cost_stage_2:" negative_base.log; \
	  expect "FAIL lane0.cost_stage_2: .*centroid outside the window" negative_moved.log; \
	  failed negative_moved.log; \
	  expect "PASS lane1.queue_head:" negative_base.log; \
	  expect "FAIL lane1.queue_head: .*not in the south half" negative_crossed.log; \
	  failed negative_crossed.log; \
	  expect "PASS lane0.intake_register:" negative_base.log; \
	  expect "FAIL lane0.intake_register: .*centroid outside the window" negative_fence.log; \
	  failed negative_fence.log; \
	  expect "NOT RUN lane0.stage_2_to_queue.layers:" negative_base.log; \
	  expect "FAIL lane0.stage_2_to_queue.layers:" negative_drawn.log; \
	  expect "PASS lane1.stage_2_to_queue.layers:" negative_drawn.log; \
	  failed negative_drawn.log; \
	  expect "NOT RUN lane0.cost_port.layers:" negative_base.log; \
	  expect "FAIL lane0.cost_port.layers:" negative_port.log; \
	  expect "PASS lane1.cost_port.layers:" negative_port.log; \
	  failed negative_port.log; \
	  if [ $$missed -eq 0 ]; then echo "check-bus-plan-negative: PASS, the check fails each edited copy"; \
	  else echo "check-bus-plan-negative: FAIL, the check missed a fault"; exit 1; fi
