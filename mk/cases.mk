# Reference model tests and the testbench cases generated from it
.PHONY: model-test cases cases-check

model-test:
	python3 -m pytest -q -p no:cacheprovider model

cases:
	python3 tests/gen_cases.py

cases-check:
	python3 tests/gen_cases.py --check
