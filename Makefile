# TSU build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include tb/bench.mk
include tb/scan/scan.mk
include scripts/checks.mk

.PHONY: help ci ci-function ci-early signoff lock

help:
	@echo "make ci         checks run on every landing (function, flow to global placement, early sign-off)"
	@echo "make signoff    whole rebuild to GDS and the full sign-off run"

# Copy the locked limits
lock:
	signoff lock

# Run the function checks on the RTL and bench
ci-function:
	signoff run signoff/tsu.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

# Hold the placed design's constraints and taps to the limits
ci-early: build/flow/3_place.odb
	signoff run signoff/tsu.toml --early build/flow/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

ci: model-check fourstate ci-function flow-ci floorplan-check ci-early
	@echo "ci: all checks passed"

# Rebuild to GDS, then run every sign-off check and the project's own scripts, and fail at the end if any failed
SIGNOFF_DB ?= build/flow/6_final.odb
signoff: flow-final
	@failed=""; \
	signoff run signoff/tsu.toml -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	$(MAKE) scan-shift SCAN_DB=$(SIGNOFF_DB) || failed="$$failed scan-shift"; \
	$(MAKE) fourstate || failed="$$failed fourstate"; \
	$(MAKE) own-checks SIGNOFF_DB=$(SIGNOFF_DB) || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: sign-off run and own scripts completed"
