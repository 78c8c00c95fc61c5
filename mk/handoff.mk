# Hand-off views from the final database, and their read-back as integration reads them
# make handoff [HANDOFF_SOURCE=folder with cdf_emulator.odb, .v and .gds]

HANDOFF_SOURCE ?= build/flow/final
HANDOFF_BUILD ?= $(BUILD)/handoff
HANDOFF_CHECK ?= $(BUILD)/handoff-check
HANDOFF_COMMITTED := handoff
HANDOFF_THREADS := 3
# Each model is its own session; four run side by side.
HANDOFF_JOBS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func scan_shift
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
# 2% of the core clock's period, the share that sign-off's record check allows a slack to move
HANDOFF_TOLERANCE_PS := 25
export HANDOFF_THREADS

# The flow's own final stage is brought up to date first; another source is taken as it stands.
ifeq ($(HANDOFF_SOURCE),build/flow/final)
HANDOFF_DEPENDS := final
endif

# Arguments: label, log, command with its environment.
define handoff_run
	@echo "$(1): running, log in $(2)"
	@$(3) > $(2) 2>&1 || { tail -20 $(2); echo "$(1): FAILED"; exit 1; }
endef

# The timing read-back of each model in a wrapper, against the flat figures.
# Arguments: folder of views, folder of results, models.
define handoff_wrappers
	@for model in $(3); do \
	  CHECK_STEP=wrapper CHECK_MODE=$${model%_*} CHECK_CORNER=$${model##*_} CHECK_VIEWS=$(1) CHECK_OUT=$(2) \
	    CHECK_FLAT=$(HANDOFF_CHECK)/flat CHECK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	    openroad -no_init -exit scripts/check_handoff.tcl > $(2)/wrapper_$$model.log 2>&1; \
	  grep -E "^(timing|model pins|HANDOFF CHECK)" $(2)/wrapper_$$model.log || tail -5 $(2)/wrapper_$$model.log; \
	done
endef

.PHONY: handoff handoff-update handoff-check handoff-check-bad

handoff: $(HANDOFF_DEPENDS)
	@for view in cdf_emulator.odb cdf_emulator.v cdf_emulator.gds; do \
	  test -s $(HANDOFF_SOURCE)/$$view || { echo "no $$view in $(HANDOFF_SOURCE)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_BUILD)
	mkdir -p $(HANDOFF_BUILD)
	cp $(HANDOFF_SOURCE)/cdf_emulator.gds $(HANDOFF_SOURCE)/cdf_emulator.v $(HANDOFF_BUILD)/
	$(call handoff_run,views,$(HANDOFF_BUILD)/views.log,\
	  HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_BUILD=$(HANDOFF_BUILD) openroad -no_init -exit flow/handoff.tcl)
	@echo $(HANDOFF_MODELS) | tr ' ' '\n' | xargs -P $(HANDOFF_JOBS) -I{} sh -c '\
	  model={}; echo "model $$model: running, log in $(HANDOFF_BUILD)/model_$$model.log"; \
	  for step in slews model; do \
	    HANDOFF_STEP=$$step HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_MODE=$${model%_*} HANDOFF_CORNER=$${model##*_} \
	      openroad -no_init -exit flow/handoff_model.tcl >> $(HANDOFF_BUILD)/model_$$model.log 2>&1 \
	      || { tail -20 $(HANDOFF_BUILD)/model_$$model.log; echo "model $$model: FAILED"; exit 255; }; \
	  done'
	@ls -l $(HANDOFF_BUILD) | grep -E '\.(gds|v|spef|sdc|lef|lib)$$'

# The LEF and Liberty abstracts are committed; sign-off's rebuilt check holds them to a fresh build.
handoff-update:
	@test -s $(HANDOFF_BUILD)/cdf_emulator.lef || { echo "no hand-off views in $(HANDOFF_BUILD): make handoff first"; exit 1; }
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_BUILD)/cdf_emulator.lef $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_BUILD)/cdf_emulator_$(model).lib $(HANDOFF_BUILD)/cdf_emulator_$(model)_early.lib) $(HANDOFF_COMMITTED)/

# The flat block's own figures at each corner and mode, with the hand-off SPEF and SDC
$(HANDOFF_CHECK)/flat/%.txt: $(HANDOFF_BUILD)/cdf_emulator.lef
	@mkdir -p $(HANDOFF_CHECK)/flat
	$(call handoff_run,flat $*,$(HANDOFF_CHECK)/flat/flat_$*.log,\
	  CHECK_STEP=flat CHECK_MODE=$(subst _$(lastword $(subst _, ,$*)),,$*) CHECK_CORNER=$(lastword $(subst _, ,$*)) \
	  CHECK_SOURCE=$(HANDOFF_SOURCE) CHECK_VIEWS=$(HANDOFF_BUILD) CHECK_OUT=$(HANDOFF_CHECK)/flat \
	  openroad -no_init -exit scripts/check_handoff.tcl)
	@mv $(HANDOFF_CHECK)/flat/flat_$*.txt $@

# Each step runs even when an earlier one fails, and the verdict counts them all.
handoff-check: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_CHECK)/flat/$(model).txt)
	@rm -f $(HANDOFF_CHECK)/*.log $(HANDOFF_CHECK)/*.txt $(HANDOFF_CHECK)/wrapper.v
	@mkdir -p $(HANDOFF_CHECK)/lvs
	@CHECK_STEP=ports CHECK_VIEWS=$(HANDOFF_BUILD) CHECK_OUT=$(HANDOFF_CHECK) CHECK_NETLIST=$(HANDOFF_BUILD)/cdf_emulator.v \
	  CHECK_SUPPLY=0 openroad -no_init -exit scripts/check_handoff.tcl > $(HANDOFF_CHECK)/ports.log 2>&1; \
	  grep -E "^(ports|pins|obstructions|outline|FAIL|HANDOFF CHECK)" $(HANDOFF_CHECK)/ports.log || tail -5 $(HANDOFF_CHECK)/ports.log
	@CHECK_STEP=ports CHECK_VIEWS=$(HANDOFF_BUILD) CHECK_OUT=$(HANDOFF_CHECK)/lvs CHECK_NETLIST=$(HANDOFF_BUILD)/cdf_emulator_lvs.v \
	  CHECK_SUPPLY=1 openroad -no_init -exit scripts/check_handoff.tcl > $(HANDOFF_CHECK)/ports_lvs.log 2>&1; \
	  grep -E "^(ports|cells|FAIL|HANDOFF CHECK)" $(HANDOFF_CHECK)/ports_lvs.log || tail -5 $(HANDOFF_CHECK)/ports_lvs.log
	$(call handoff_wrappers,$(HANDOFF_BUILD),$(HANDOFF_CHECK),$(HANDOFF_MODELS))
	@passed=$$(cat $(HANDOFF_CHECK)/*.log | grep -c "^HANDOFF CHECK .* PASS$$"); \
	expected=$$(( 2 + $(words $(HANDOFF_MODELS)) )); \
	if [ "$$passed" -eq "$$expected" ]; then echo "HANDOFF CHECK PASS ($$passed of $$expected steps)"; \
	else echo "HANDOFF CHECK FAIL ($$passed of $$expected steps passed)"; exit 1; fi

# Bad views must fail the read-back where the good ones pass: a LEF without
# the pin cost0_ready, and the SS model of the functional mode written with the
# driving cells that the hand-off leaves out (they override the slews beside
# them). Needs a handoff-check run first.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
handoff-check-bad: $(HANDOFF_CHECK)/flat/func_SS.txt
	@test -s $(HANDOFF_CHECK)/wrapper.v && test -s $(HANDOFF_CHECK)/wrapper_func_SS.log || { echo "make handoff-check first"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/lef $(HANDOFF_BAD)/model/model
	awk '/^  PIN cost0_ready$$/ { skip = 1 } !skip { print } /^  END cost0_ready$$/ { skip = 0 }' \
	  $(HANDOFF_BUILD)/cdf_emulator.lef > $(HANDOFF_BAD)/lef/cdf_emulator.lef
	@CHECK_STEP=ports CHECK_VIEWS=$(HANDOFF_BAD)/lef CHECK_OUT=$(HANDOFF_BAD)/lef CHECK_NETLIST=$(HANDOFF_BUILD)/cdf_emulator.v \
	  CHECK_SUPPLY=0 openroad -no_init -exit scripts/check_handoff.tcl > $(HANDOFF_BAD)/ports.log 2>&1; \
	  grep -E "^(ports|FAIL|HANDOFF CHECK)" $(HANDOFF_BAD)/ports.log || tail -5 $(HANDOFF_BAD)/ports.log
	@grep -qx "FAIL port cost0_ready of cdf_emulator.v has no pin in the LEF" $(HANDOFF_BAD)/ports.log
	@grep -qx "HANDOFF CHECK ports FAIL (1)" $(HANDOFF_BAD)/ports.log
	@echo "bad LEF: caught"
	ln -s $(abspath $(HANDOFF_BUILD))/cdf_emulator.lef $(abspath $(HANDOFF_BUILD))/cdf_emulator_SS.spef \
	  $(abspath $(HANDOFF_BUILD))/cdf_emulator_func.sdc $(abspath $(HANDOFF_BUILD))/liberty $(HANDOFF_BAD)/model/
	cp $(HANDOFF_BUILD)/cdf_emulator_func.sdc $(HANDOFF_BAD)/model/model/func.sdc
	cp $(HANDOFF_BUILD)/model/slews_func_SS.sdc $(HANDOFF_BAD)/model/model/
	$(call handoff_run,model func_SS with driving cells,$(HANDOFF_BAD)/model.log,\
	  HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_BUILD=$(HANDOFF_BAD)/model HANDOFF_MODE=func HANDOFF_CORNER=SS \
	  openroad -no_init -exit flow/handoff_model.tcl)
	@cp $(HANDOFF_CHECK)/wrapper.v $(HANDOFF_BAD)/wrapper.v
	$(call handoff_wrappers,$(HANDOFF_BAD)/model,$(HANDOFF_BAD),func_SS)
	@grep -h "^FAIL" $(HANDOFF_CHECK)/wrapper_func_SS.log | sed 's/ is .*//' | sort -u > $(HANDOFF_BAD)/good_failures.txt
	@grep -h "^FAIL" $(HANDOFF_BAD)/wrapper_func_SS.log | sed 's/ is .*//' | sort -u > $(HANDOFF_BAD)/bad_failures.txt
	@comm -13 $(HANDOFF_BAD)/good_failures.txt $(HANDOFF_BAD)/bad_failures.txt > $(HANDOFF_BAD)/new_failures.txt
	@echo "bad model: $$(wc -l < $(HANDOFF_BAD)/new_failures.txt) ports and sides out of tolerance that the good model keeps within it, first:"
	@head -3 $(HANDOFF_BAD)/new_failures.txt
	@test -s $(HANDOFF_BAD)/new_failures.txt
	@echo "bad model: caught"
	@echo "HANDOFF CHECK BAD VIEWS CAUGHT"

# The built LEF against a released one: outline and every pin's layer and shapes must be equal,
# so that a chip that placed that release takes this one in the same place.
LEF_RELEASE ?= 996fa3d
.PHONY: handoff-compare-lef
handoff-compare-lef:
	@mkdir -p $(HANDOFF_BUILD)
	git show $(LEF_RELEASE):handoff/cdf_emulator.lef > $(HANDOFF_BUILD)/release_$(LEF_RELEASE).lef
	python3 scripts/compare_lef.py $(HANDOFF_BUILD)/release_$(LEF_RELEASE).lef $(HANDOFF_BUILD)/cdf_emulator.lef
