# Checks run on every landing
.PHONY: test ci bench-signoff

bench-signoff:
	signoff run signoff/cdf_emulator.toml --only lock,design,bench,mutants,coverage

test: model-test cases-check reset-xcheck gate-test bench-signoff

ci: test flow-ci
