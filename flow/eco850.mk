# TSU 850 MHz timing ECO

# The routed base revision, which the rounds never write
ECO_BASE_DB ?= build/flow/6_final.odb
ECO850_DIR ?= build/eco850
ECO850_LOG := $(ECO850_DIR)/logs
ECO850_DB := $(ECO850_DIR)/6_final.odb
ECO850_PERIOD_NS := $(shell python3 -c 'print($(ECO_PERIOD_PS) / 1000)')
ECO850_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)

# Corners timed in every round, the first for setup
ECO850_CORNERS ?= SS TT FF
# Margins under the slew and capacitance limits for repair_design, in percent
ECO850_SLEW_MARGIN_PCT ?= 10
ECO850_CAP_MARGIN_PCT ?= 10
# Setup margin at 850 MHz, small because the touch limit pays for every picosecond
ECO850_SETUP_MARGIN_PS ?= 5
# Hold margin of round 2, the closure ECO's: the round times sign-off's own extraction, so the margin only
# covers the new wires, and every buffer that a wider margin adds counts against the touch limit
ECO850_HOLD_MARGIN_PS ?= $(ECO_HOLD_MARGIN_PS)
# Hold misses that repair_timing leaves get this buffer in front of the endpoint, for at most this many
# passes, where the endpoint keeps at least this much setup slack at 850 MHz
ECO850_HOLD_BUFFER ?= BUFx2_ASAP7_75t_L
ECO850_HOLD_PASSES ?= 3
ECO850_HOLD_SETUP_FLOOR_PS ?= 40
ECO850_PERIOD_PS := $(ECO_PERIOD_PS)
ECO850_TAG := eco850
ECO850_THREADS := $(FLOW_THREADS)
# Settings of round 1's swaps
ECO850_ENV ?= ECO_SWAP_HOLD_FLOOR=$(SWAP_HOLD_FLOOR_PS) ECO_SLVT_LIMIT_PCT=$(SWAP_SLVT_LIMIT_PCT) ECO_SWAP_STEP=$(SWAP_STEP) \
  ECO_SWAP_PASSES=$(SWAP_PASSES)

.PHONY: eco850 eco850-table eco850-signoff eco850-own-checks eco850-frozen eco850-frozen-fault eco850-wire-keep

$(ECO850_DIR) $(ECO850_LOG):
	mkdir -p $@

# Copy of the base database, redone only when the base's content changes
$(ECO850_DIR)/base.stamp: FORCE | $(ECO850_LOG)
	@$(FLOW_STAMP) $@ $(ECO_BASE_DB)

$(ECO850_DIR)/base.odb: $(ECO850_DIR)/base.stamp
	cp $(ECO_BASE_DB) $@.tmp
	mv $@.tmp $@

# Base timing at 850 MHz, the first row of the round table
$(ECO850_DIR)/base.summary: $(ECO850_DIR)/base.odb flow/report.tcl flow/routed_timing.tcl sdc/tsu_common.sdc sdc/tsu_func.sdc
	$(call flow_run,FLOW_OUT=$(ECO850_DIR) FLOW_REPORT_DB=$< FLOW_REPORT_TAG=base FLOW_REPORT_STAGE=routed TSU_CORE_PERIOD_PS=$(ECO_PERIOD_PS) \
	  $(FLOW_OPENROAD) flow/report.tcl,$(ECO850_LOG)/base_report.log,^report:)

# Round 1 repairs setup at 850 MHz by threshold-voltage swaps and sizes, and round 2 hold at every corner.
# Round 1 keeps the flavour of every cell with less than 10 ps of hold slack, so round 2 runs only where
# round 1's routed result misses hold (ECO850_ROUNDS="round1 round2").
ECO850_ROUNDS ?= round1
$(eval $(call eco_round,round1,$(ECO850_DIR)/base.odb,ECO850,swap))
$(eval $(call eco_round,round2,$(ECO850_DIR)/round1.odb,ECO850,round2))
ECO850_LAST := $(ECO850_DIR)/$(lastword $(ECO850_ROUNDS)).odb
ECO850_SUMMARIES := $(ECO850_DIR)/base.summary $(foreach round,$(ECO850_ROUNDS),$(ECO850_DIR)/$(round).summary)

# Corner spacing repair of the nets that the rounds routed, as the base revision's (flow/eco.mk)
$(eval $(call corner_step,$(ECO850_LAST),$(ECO850_DIR)/corner.odb,$(ECO850_LOG)/corner.log,\
  $(foreach round,$(ECO850_ROUNDS),$(ECO850_DIR)/$(round)_routed.txt)))

# Final database, DEF, netlist and constraints of the last round
$(ECO850_DB): $(ECO850_DIR)/corner.odb eco/final.tcl
	@echo "eco850: final views"
	$(call flow_run,FLOW_OUT=$(ECO850_DIR) ECO_IN=$< TSU_CORE_PERIOD_PS=$(ECO_PERIOD_PS) \
	  $(FLOW_OPENROAD) eco/final.tcl,$(ECO850_LOG)/final.log,^eco850:)

# Stream the GDS as the base flow does, with a technology file whose LEF paths count from this folder
$(ECO850_DIR)/6_final.gds: $(ECO850_DB)
	@echo "eco850: GDS"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO850_DIR)/klayout.lyt --reference-dir $(ECO850_DIR) --lef-files $(GDS_LEFS)
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(FLOW_TOP) -rd in_def=$(ECO850_DIR)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(ECO850_DIR)/6_final.tmp.gds -rd tech_file=$(ECO850_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO850_LOG)/gds.log | { grep -E 'ERROR|Error|WARN' || true; }
	mv $(ECO850_DIR)/6_final.tmp.gds $@

# Round table: timing after each round's routing and the instances that it touched
$(ECO850_DIR)/rounds.csv: $(ECO850_SUMMARIES) eco/rounds_table.py
	python3 eco/rounds_table.py --dir $(ECO850_DIR) --rounds $(ECO850_ROUNDS) --out $@

eco850: $(ECO850_DB) $(ECO850_DIR)/6_final.gds $(ECO850_DIR)/rounds.csv
eco850-table: $(ECO850_DIR)/rounds.csv

# Every net that the rounds and the corner step did not route again keeps the base's wire, and every signal
# net has a wire (scripts/wire_keep.py, as the base flow's wire-keep)
eco850-wire-keep: $(ECO850_DB)
	$(FLOW_PYTHON) scripts/wire_keep.py $(ECO850_DIR)/base.odb $(ECO850_DB) \
	  $(foreach round,$(ECO850_ROUNDS),$(ECO850_DIR)/$(round)_routed.txt) $(ECO850_DIR)/corner_routed.txt

# Macros and scan chains against the base, which [frozen] does not cover
ECO850_FROZEN_DB ?= $(ECO850_DB)
eco850-frozen:
	$(FLOW_PYTHON) scripts/frozen_compare.py $(ECO_BASE_DB) $(ECO850_FROZEN_DB)

# The comparison must fail on a copy of the base with one macro moved
eco850-frozen-fault: | $(ECO850_LOG)
	$(FLOW_PYTHON) scripts/frozen_compare.py --damage $(ECO_BASE_DB) $(ECO850_DIR)/macro-moved.odb
	@if $(FLOW_PYTHON) scripts/frozen_compare.py $(ECO_BASE_DB) $(ECO850_DIR)/macro-moved.odb > $(ECO850_LOG)/frozen-fault.log 2>&1; then \
	  cat $(ECO850_LOG)/frozen-fault.log; echo "eco850-frozen-fault: the comparison passed a moved macro"; exit 1; fi
	@grep -q '^frozen_compare: FAIL macro ' $(ECO850_LOG)/frozen-fault.log \
	  || { cat $(ECO850_LOG)/frozen-fault.log; echo "eco850-frozen-fault: the comparison failed, but not on the moved macro"; exit 1; }
	@grep '^frozen_compare: FAIL' $(ECO850_LOG)/frozen-fault.log
	rm -f $(ECO850_DIR)/macro-moved.odb
	@echo "eco850-frozen-fault: the comparison failed on the moved macro, as it must"

# The project's own checks on the ECO database: SLVT share, floorplan and pins, and idle power at 850 MHz,
# the scan shift, the pin order, the macros and chains against the base, the kept and open wires, and the
# four-state run (RTL only)
eco850-own-checks: $(ECO850_DB)
	@failed=""; \
	echo "eco850-own-checks: own checks on $(ECO850_DB)"; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_DB=$(ECO850_DB) OWN_CHECKS_DIR=$(ECO850_DIR)/power OWN_FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb \
	  PERIOD_NS=$(ECO850_PERIOD_NS) TSU_CORE_PERIOD_PS=$(ECO_PERIOD_PS) || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO850_DB) SCAN_DIR=$(ECO850_DIR)/scan || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory pin-order-check PIN_ORDER_DB=$(ECO850_DB) || failed="$$failed pin-order-check"; \
	$(MAKE) --no-print-directory eco850-frozen ECO850_FROZEN_DB=$(ECO850_DB) || failed="$$failed eco850-frozen"; \
	$(MAKE) --no-print-directory eco850-wire-keep || failed="$$failed eco850-wire-keep"; \
	$(MAKE) --no-print-directory fourstate || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "eco850-own-checks: FAIL$$failed"; exit 1; fi; \
	echo "eco850-own-checks: all passed on $(ECO850_DB)"

# Sign-off of the ECO revision and its own checks, each into its own log, failing at the end if either failed
eco850-signoff: eco850
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	signoff run signoff/tsu_eco850.toml -j $(ECO850_SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/tsu_eco850 \
	  > $(SIGNOFF_LOGS)/eco850-signoff.log 2>&1 || failed="$$failed signoff"; \
	tail -1 $(SIGNOFF_LOGS)/eco850-signoff.log; \
	$(MAKE) --no-print-directory eco850-own-checks > $(SIGNOFF_LOGS)/eco850-own-checks.log 2>&1 || failed="$$failed eco850-own-checks"; \
	tail -1 $(SIGNOFF_LOGS)/eco850-own-checks.log; \
	if [ -n "$$failed" ]; then echo "eco850-signoff: failed:$$failed (logs in $(SIGNOFF_LOGS))"; exit 1; fi; \
	echo "eco850-signoff: sign-off run and own checks passed"
