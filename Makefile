# TSU build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include flow/views.mk
include tb/bench.mk
include tb/scan/scan.mk
include scripts/checks.mk
include flow/eco850.mk

.PHONY: help ci ci-function ci-early signoff signoff-prepare signoff-eco850 signoff-eco850-views lock

help:
	@echo "make ci         checks run on every landing (function, flow to global placement, early sign-off)"
	@echo "make signoff    whole rebuild of both revisions to GDS, their hand-off views and sign-off runs"
	@echo "make signoff-prepare  both revisions and their views only, to commit changed views before 'make signoff'"

# Copy the locked limits
lock:
	signoff lock

# Run the function checks on the RTL and bench
ci-function:
	signoff run signoff/tsu.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

# Hold the placed design's constraints and taps to the limits
ci-early: build/flow/3_place.odb
	signoff run signoff/tsu.toml --early build/flow/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

ci: model-check fourstate clock-stop ci-function flow-ci floorplan-check ci-early
	@echo "ci: all checks passed"

# Rebuild both revisions to GDS, then run the sign-off command and the project's own scripts on each, each
# into its own log, and fail at the end if any failed. The 850 MHz ECO starts from the base revision's final
# database, so its rounds and views run beside the base revision's sign-off run; its own sign-off run starts
# when the base's has ended, because each run's main process takes 16 to 20 GB and two at once do not fit in
# this machine's 48 GB (run 025). Each sign-off run records its figures in runs/signoff.csv.
SIGNOFF_DB ?= build/flow/6_final.odb
SIGNOFF_RECORD ?= --record
SIGNOFF_LOGS := build/signoff-logs
signoff: flow-final views
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: base sign-off run, scan shift, four-state and own checks on $(SIGNOFF_DB), and the 850 MHz ECO, started $$(date -u +%H:%M)"
	@failed=""; \
	signoff run signoff/tsu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(SIGNOFF_DB) > $(SIGNOFF_LOGS)/scan-shift.log 2>&1 & scan=$$!; \
	$(MAKE) --no-print-directory fourstate > $(SIGNOFF_LOGS)/fourstate.log 2>&1 & four=$$!; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_DB=$(SIGNOFF_DB) > $(SIGNOFF_LOGS)/own-checks.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory signoff-eco850-views > $(SIGNOFF_LOGS)/eco850.log 2>&1 & eco=$$!; \
	wait $$run || failed="$$failed signoff"; \
	wait $$scan || failed="$$failed scan-shift"; \
	wait $$four || failed="$$failed fourstate"; \
	wait $$own || failed="$$failed own-checks"; \
	if wait $$eco; then \
	  $(MAKE) --no-print-directory eco850-signoff >> $(SIGNOFF_LOGS)/eco850.log 2>&1 || failed="$$failed eco850"; \
	else failed="$$failed eco850"; fi; \
	tail -1 $(SIGNOFF_LOGS)/signoff.log; \
	tail -3 $(SIGNOFF_LOGS)/eco850.log; \
	echo "signoff: ended $$(date -u +%H:%M)"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed (logs in $(SIGNOFF_LOGS))"; exit 1; fi; \
	echo "signoff: sign-off runs and own scripts passed on both revisions"

# Both revisions' databases and hand-off views, without the sign-off runs. Each sign-off run's rebuilt check
# compares the views that it finds built with the committed ones, and the 850 MHz run reads them within
# seconds of its start. So where the flow or the ECO has changed, run this target first, then
# 'make views-update' and 'make views-update VIEWS_TAG=eco850', commit the views, and then run 'make signoff',
# which finds every stage built and starts its sign-off runs at once. From a clean checkout whose views are
# committed, 'make signoff' alone rebuilds and signs off both revisions.
signoff-prepare: flow-final views signoff-eco850-views

# The 850 MHz revision: its rounds and hand-off views, then its sign-off run and own checks
signoff-eco850-views: eco850
	$(MAKE) --no-print-directory views VIEWS_TAG=eco850

signoff-eco850: signoff-eco850-views
	$(MAKE) --no-print-directory eco850-signoff
