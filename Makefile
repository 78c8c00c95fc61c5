# Krabi-CDF build: every result under build/ is rebuilt from the committed files.
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

BUILD := build
THREADS ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: test ci signoff model coverage synth floorplan place cts groute route final scan-sim latency check-bus-plan"
