# Checks run on every landing
.PHONY: test ci bench-signoff

bench-signoff:
	signoff run signoff/cdf_emulator.toml --only lock,design,bench,mutants,coverage

# The runs outside sign-off's bench: the lane's forced assertions, sources
# that drop valid, and the cost generator at widths 8 and 12 with the check
# of their listed two-pass miss.
test: model-test cases-check reset-xcheck gate-test lane-assert bench-extra bench-widths-negative bench-signoff

ci: test flow-ci
