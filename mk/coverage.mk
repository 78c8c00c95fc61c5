# Line and branch coverage of the RTL over every bench run, judged by sign-off
COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_CORES ?= 4

# A sign-off run empties its output folder first, so this one keeps its own
# folder and leaves the CI run's reports in place.
.PHONY: coverage
coverage:
	@mkdir -p $(COVERAGE_BUILD)
	signoff run signoff/cdf_emulator.toml --only coverage -v -j $(COVERAGE_CORES) --out $(COVERAGE_BUILD)/signoff
