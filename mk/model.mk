# Murphi models of the frame protocol and the lane pipeline (rumur)

MODEL_BUILD := $(BUILD)/model
MODEL_SOURCE := $(CURDIR)/model/murphi
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --deadlock-detection off
MODEL_CC := cc -std=c11 -O2 -mcx16

# Each run: name, source model, expected outcome (pass, or the property that
# must fail), then constant overrides NAME=VALUE; nolive drops the liveness check.
define MODEL_RUNS
lane_pipeline lane_pipeline pass
frame_protocol frame_protocol pass nolive
frame_protocol_liveness frame_protocol pass FABRIC_RESETS=0
frame_protocol_fabric_reset_liveness frame_protocol pass POSTS=2
frame_protocol_two_frames frame_protocol pass FRAMES=2 POSTS=4 FABRIC_RESETS=0 nolive
negative_pipeline_no_far_forward lane_pipeline "undefined read data reaches an update" FORWARD_FAR=0
negative_pipeline_early_reload lane_pipeline "reload and update meet on the write port" RELOAD_WAITS_FOR_EMPTY=0
negative_frame_early_reload frame_protocol "reload ends with updates in flight" RELOAD_WAITS_FOR_EMPTY=0
negative_frame_command_job_at_once frame_protocol "every command and reload finishes" FRAME_JOB_WAITS_FOR_LANES=0 FABRIC_RESETS=0
negative_frame_drop_unseen_in_job frame_protocol "reply belongs to another command" CORE_WATCHES_REQUEST_IN_JOB=0
negative_frame_no_wait_for_low frame_protocol "aborted command executed" CORE_WAITS_FOR_REQUEST_LOW=0
endef
export MODEL_RUNS

define MODEL_RUN_SCRIPT
run() {
  name=$$1; source=$$2; expect=$$3; shift 3
  model=$(MODEL_BUILD)/$$name.m
  log=$(MODEL_BUILD)/$$name.log
  cp $(MODEL_SOURCE)/$$source.m $$model
  for edit in "$$@"; do
    if [ "$$edit" = nolive ]; then
      sed -i '/^liveness/,/;$$/d' $$model
      ! grep -q '^liveness' $$model || { echo "model $$name: liveness not removed"; return 1; }
    else
      constant=$${edit%=*}; value=$${edit#*=}
      grep -q "^  $$constant: " $$model || { echo "model $$name: no constant $$constant"; return 1; }
      sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $$model
    fi
  done
  rumur -q $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c $$model || return 1
  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || return 1
  start=$$(date +%s)
  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; rc=$$?
  seconds=$$(( $$(date +%s) - start ))
  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $$log | tail -1)
  if [ $$rc -eq 124 ] || [ -z "$$states" ]; then
    echo "model $$name: FAIL, incomplete after $$seconds s (exit $$rc)"; return 1
  fi
  if [ "$$expect" = pass ]; then
    if [ $$rc -eq 0 ] && grep -q 'No error found' $$log; then
      echo "model $$name: pass, $$states, $$seconds s"; return 0
    fi
    echo "model $$name: FAIL, $$(grep -m1 -E 'failed|violated|deadlock' $$log)"; return 1
  fi
  if [ $$rc -ne 0 ] && grep -q "$$expect" $$log; then
    echo "model $$name: fails as expected ($$expect), $$states, $$seconds s"; return 0
  fi
  echo "model $$name: FAIL, expected the error '$$expect' (exit $$rc)"; return 1
}
endef
export MODEL_RUN_SCRIPT

.PHONY: model model-tools
model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@eval "$$MODEL_RUN_SCRIPT"; status=0; \
	while read -r line; do \
	  [ -n "$$line" ] || continue; \
	  eval "run $$line" || status=1; \
	done <<< "$$MODEL_RUNS"; \
	exit $$status

model-tools:
	@command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	@command -v rumur > /dev/null && command -v cc > /dev/null
