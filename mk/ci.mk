# Checks run on every landing
.PHONY: test ci bench-signoff

bench-signoff:
	signoff run signoff/cdf_emulator.toml --only lock,design,bench,mutants,coverage

# The runs outside sign-off's bench: the context copy's unit bench, the lane's
# forced assertions, sources that drop valid, and the cost generator at widths
# 8 and 12.
test: model-test cases-check reset-xcheck gate-test core-unit lane-assert bench-extra bench-signoff

ci: test flow-ci
