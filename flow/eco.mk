# TSU closure ECO stage

# Corners timed in the round, the first for setup
ECO_CORNERS ?= SS TT FF
# Hold margin of the repair. The stage times sign-off's own extraction (within 0.7 ps of it, run 014), so
# the margin only covers the new wires; at 10 ps the repair of run 013 added 1,660 buffers, most of them on
# endpoints that met hold, and spread so wide that the incremental route covered the whole die.
ECO_HOLD_MARGIN_PS ?= 3
# Margins under the slew and capacitance limits for repair_design, in percent
ECO_SLEW_MARGIN_PCT ?= 10
ECO_CAP_MARGIN_PCT ?= 10
# Hold misses that repair_timing leaves get this buffer in front of the endpoint, for at most this many
# rounds, where the endpoint keeps at least this much setup slack
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_L
ECO_HOLD_ROUNDS ?= 3
ECO_HOLD_SETUP_FLOOR_PS ?= 60
# Rounds of the windowed route, each after releasing the held nets in the last round's markers, and the
# router's passes in each
ECO_ROUTE_ROUNDS ?= 3
ECO_ROUTE_PASSES ?= 16
# Margin around the routed nets' guides that each window keeps, and inside which every routed shape must
# stay 0.5 um clear of the window's edge. At 1.5 um the closure stage's route of 2,384 nets left 3 shapes
# nearer than that in both rounds and failed (run 031).
ECO_ROUTE_MARGIN_UM ?= 2.5

.PHONY: flow-eco wire-keep

include flow/eco_round.mk

# Repair on extracted parasitics, incremental global and detailed route, fill
$(FLOW_DIR)/5_3_eco.stamp: $(FLOW_DIR)/5_route.odb FORCE
	@$(FLOW_STAMP) $@ $< flow/common.tcl flow/eco_repair.tcl flow/setup_guard.tcl flow/eco_route.tcl flow/eco_route.py eco/extract.tcl sdc/tsu_common.sdc sdc/tsu_flow.sdc -- \
	  "$(FLOW_DONT_USE)" $(CLOCK_PERIOD_PS) $(SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(REPAIR_PASSES) "$(ECO_CORNERS)" \
	  $(ECO_SLEW_MARGIN_PCT) $(ECO_CAP_MARGIN_PCT) $(ECO_HOLD_BUFFER) $(ECO_HOLD_ROUNDS) $(ECO_HOLD_SETUP_FLOOR_PS) \
	  $(ROUTE_TOP_LAYER) "$(ROUTE_ADJUSTMENTS)" $(DROUTE_ITERATIONS) "$(FILL_CELLS)" $(DETAIL_PAD_SITES) \
	  $(ECO_ROUTE_ROUNDS) $(ECO_ROUTE_PASSES) $(ECO_ROUTE_MARGIN_UM) $(CLOSE_THREADS)

# Sign-off's extraction of the routed database, in a session that writes no database
$(FLOW_DIR)/5_3_eco_before.spef: $(FLOW_DIR)/5_route.odb eco/extract.tcl
	$(call flow_run,ECO_TAG=eco ECO_IN=$< ECO_SPEF=$@ $(FLOW_OPENROAD) eco/extract.tcl,$(FLOW_LOG)/5_3_extract.log,^eco:|RCX-0045)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.stamp $(FLOW_DIR)/5_3_eco_before.spef
	@echo "flow: closure ECO"
	$(call flow_run,FLOW_ECO_SPEF=$(FLOW_DIR)/5_3_eco_before.spef ECO_ROUTE_LIST=$(FLOW_DIR)/5_3_eco_routed.txt FLOW_CORNERS="$(ECO_CORNERS)" FLOW_SETUP_MARGIN=$(SETUP_MARGIN_PS) FLOW_HOLD_MARGIN=$(ECO_HOLD_MARGIN_PS) \
	  FLOW_REPAIR_PASSES=$(REPAIR_PASSES) FLOW_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN_PCT) FLOW_ECO_CAP_MARGIN=$(ECO_CAP_MARGIN_PCT) \
	  FLOW_ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) FLOW_ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS) FLOW_ECO_HOLD_SETUP_FLOOR=$(ECO_HOLD_SETUP_FLOOR_PS) \
	  FLOW_ROUTE_TOP=$(ROUTE_TOP_LAYER) FLOW_ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)" \
	  FLOW_DROUTE_ITERATIONS=$(DROUTE_ITERATIONS) FLOW_FILL_CELLS="$(FILL_CELLS)" \
	  ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN_UM) \
	  $(call FLOW_OPENROAD_AT,$(CLOSE_THREADS)) flow/eco_repair.tcl,$(FLOW_LOG)/5_3_eco.log,^eco(_route)?:|RSZ-00(3[4-9]|4[0-9]|6[0-9])|DRT-0(19[5-9]|267|1231)|Number of violations|ANT-|DPL-)
	$(call flow_no_sta_warnings,$(FLOW_LOG)/5_3_eco.log)

flow-eco: $(FLOW_DIR)/5_3_eco.odb

# Three closure rounds on the routed result of the stage above, each timed on a fresh extraction of it. The
# stage times the nets that its repair adds or changes without their wires until it has routed them, and on
# run 021 those wires cost 73 ps on the worst setup path (+13.3 ps in the stage, -59.9 ps routed, at SS,
# 820 MHz). Round 5_4_clock gives the registers whose clock edge is over the slew limit at TT a buffer near
# them, round 5_5_setup repairs setup on the routed wires by threshold-voltage swaps, which keep every wire,
# and by sizes, and round 5_6_hold repairs hold after both. Each routes only the nets that it changes, in
# windows.
CLOSE_DIR := $(FLOW_DIR)
CLOSE_LOG := $(FLOW_LOG)
CLOSE_TAG := eco
CLOSE_PERIOD_PS := $(CLOCK_PERIOD_PS)
CLOSE_CORNERS := $(ECO_CORNERS)
CLOSE_SLEW_MARGIN_PCT := $(ECO_SLEW_MARGIN_PCT)
CLOSE_CAP_MARGIN_PCT := $(ECO_CAP_MARGIN_PCT)
# Setup margin of the round at 820 MHz. Its swaps keep their wires and sign-off's extraction is the one timed,
# so the margin only covers the nets that the round routes again.
CLOSE_SETUP_MARGIN_PS ?= 5
CLOSE_HOLD_MARGIN_PS := $(ECO_HOLD_MARGIN_PS)
CLOSE_HOLD_BUFFER := $(ECO_HOLD_BUFFER)
CLOSE_HOLD_PASSES := $(ECO_HOLD_ROUNDS)
CLOSE_HOLD_SETUP_FLOOR_PS := $(ECO_HOLD_SETUP_FLOOR_PS)
# Clock round: the specification's 60 ps limit at TT less 5 ps for the rerouted tree nets, groups no wider
# than the tree's leaf clusters, and the tree's leaf buffer
CLOCK_ECO_SLEW_PS ?= 55
CLOCK_ECO_SPAN_UM ?= 25
CLOCK_ECO_BUFFER ?= BUFx8_ASAP7_75t_L
CLOSE_ENV := ECO_CLOCK_CORNER=TT ECO_CLOCK_SLEW_PS=$(CLOCK_ECO_SLEW_PS) ECO_CLOCK_SPAN_UM=$(CLOCK_ECO_SPAN_UM) \
  ECO_CLOCK_BUFFER=$(CLOCK_ECO_BUFFER) ECO_SWAP_HOLD_FLOOR=$(SWAP_HOLD_FLOOR_PS) ECO_SLVT_LIMIT_PCT=$(SWAP_SLVT_LIMIT_PCT) \
  ECO_SWAP_STEP=$(SWAP_STEP) ECO_SWAP_PASSES=$(SWAP_PASSES)

# Skew round: the registers on port paths more than ECO_SKEW_TARGET_PS after the mean clock arrival at SS get
# the buffers of their last tree stages swapped to SLVT, with the footprint and every wire kept. Its own
# settings sit in SKEW_ENV, so that the other rounds' stamps keep theirs.
SKEW_TARGET_PS ?= 40
SKEW_DEPTH ?= 3
SKEW_PASSES ?= 4
$(foreach key,DIR LOG TAG PERIOD_PS CORNERS SLEW_MARGIN_PCT CAP_MARGIN_PCT SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_BUFFER \
  HOLD_PASSES HOLD_SETUP_FLOOR_PS THREADS,$(eval SKEW_$(key) = $$(CLOSE_$(key))))
SKEW_ENV := ECO_SKEW_CLOCK=clk_core ECO_SKEW_CASE_PORTS=scan_en,test_mode ECO_SKEW_TARGET_PS=$(SKEW_TARGET_PS) ECO_SKEW_DEPTH=$(SKEW_DEPTH) ECO_SKEW_PASSES=$(SKEW_PASSES)

$(eval $(call eco_round,5_4_clock,$(FLOW_DIR)/5_3_eco.odb,CLOSE,clock))
$(eval $(call eco_round,5_4_skew,$(FLOW_DIR)/5_4_clock.odb,SKEW,skew))
$(eval $(call eco_round,5_5_setup,$(FLOW_DIR)/5_4_skew.odb,CLOSE,swap))
$(eval $(call eco_round,5_6_hold,$(FLOW_DIR)/5_5_setup.odb,CLOSE,round2))

# Corner spacing repair after the last round (flow/corner_patch.py): the router's checker on every tile of
# the routed database, with every net a normal net, and a patch that extends one wire end of each corner
# spacing marker along its track, for at most CORNER_PASSES passes. The windows of the stage and rounds above
# cannot see these markers, because they hold their neighbours as special wiring (run 024).
CORNER_TILES_X ?= 4
CORNER_TILES_Y ?= 4
CORNER_PASSES ?= 4
CORNER_OVERLAP_NM ?= 4
CORNER_JOBS ?= 4
CORNER_THREADS ?= 2
# One corner repair: its start, its result, its log and the lists of the nets that ECO steps routed; its work
# folder and the list of patched nets are named after the result
define corner_step
$(patsubst %.odb,%.stamp,$(2)): $(1) FORCE
	@$$(FLOW_STAMP) $$@ $(1) flow/corner_patch.py scripts/wire_keep.py $(4) -- $$(CORNER_TILES_X) $$(CORNER_TILES_Y) \
	  $$(CORNER_PASSES) $$(CORNER_OVERLAP_NM) $$(ROUTE_TOP_LAYER)

$(2): $(patsubst %.odb,%.stamp,$(2))
	$$(call flow_run,CORNER_TILES_X=$$(CORNER_TILES_X) CORNER_TILES_Y=$$(CORNER_TILES_Y) CORNER_PASSES=$$(CORNER_PASSES) \
	  CORNER_OVERLAP_NM=$$(CORNER_OVERLAP_NM) CORNER_JOBS=$$(CORNER_JOBS) CORNER_THREADS=$$(CORNER_THREADS) \
	  FLOW_ROUTE_TOP=$$(ROUTE_TOP_LAYER) openroad -python -no_splash -threads 1 flow/corner_patch.py run $(1) $(2) \
	  $(patsubst %.odb,%_work,$(2)) $(4),$(3),^corner_patch:)
endef
$(eval $(call corner_step,$(FLOW_DIR)/5_6_hold.odb,$(FLOW_DIR)/5_7_corner.odb,$(FLOW_LOG)/5_7_corner.log,\
  $(FLOW_DIR)/5_3_eco_routed.txt $(FLOW_DIR)/5_4_clock_routed.txt $(FLOW_DIR)/5_4_skew_routed.txt \
  $(FLOW_DIR)/5_5_setup_routed.txt $(FLOW_DIR)/5_6_hold_routed.txt))
CLOSE_LAST := $(FLOW_DIR)/5_7_corner.odb

# The corner step's failure path: with one pass on the hold round's database, the patches that pass 1 leaves
# at a marker or at a new one have no pass left to move to, and the step must fail without writing its result
# (53 minutes with CORNER_JOBS=2 beside a sign-off run in run 027, at up to 7 GB a job)
CORNER_FAULT_DIR := build/corner-fault
.PHONY: corner-fault
corner-fault: $(FLOW_DIR)/5_6_hold.odb
	rm -rf $(CORNER_FAULT_DIR)
	mkdir -p $(CORNER_FAULT_DIR)
	@if CORNER_TILES_X=$(CORNER_TILES_X) CORNER_TILES_Y=$(CORNER_TILES_Y) CORNER_PASSES=1 CORNER_OVERLAP_NM=$(CORNER_OVERLAP_NM) \
	  CORNER_JOBS=$(CORNER_JOBS) CORNER_THREADS=$(CORNER_THREADS) FLOW_ROUTE_TOP=$(ROUTE_TOP_LAYER) \
	  openroad -python -no_splash -threads 1 flow/corner_patch.py run $< $(CORNER_FAULT_DIR)/out.odb \
	  $(CORNER_FAULT_DIR)/work $(filter-out $(FLOW_DIR)/5_7_corner_routed.txt,$(WIRE_KEEP_LISTS)) \
	  > $(CORNER_FAULT_DIR)/corner.log 2>&1; then \
	  grep '^corner_patch:' $(CORNER_FAULT_DIR)/corner.log; echo "corner-fault: the step passed with one pass"; exit 1; fi
	@grep '^corner_patch: pass 1: ' $(CORNER_FAULT_DIR)/corner.log
	@grep -q '^corner_patch: FAIL markers at patches remain after 1 passes' $(CORNER_FAULT_DIR)/corner.log \
	  || { tail -20 $(CORNER_FAULT_DIR)/corner.log; echo "corner-fault: the step failed, but not on the markers left"; exit 1; }
	@if [ -e $(CORNER_FAULT_DIR)/out.odb ]; then echo "corner-fault: the failed step wrote its result"; exit 1; fi
	@echo "corner-fault: the corner step failed on the markers that its one pass left, as it must"

# Every net that no ECO step routed again keeps the detailed route's wire, patches included
WIRE_KEEP_LISTS := $(FLOW_DIR)/5_3_eco_routed.txt $(FLOW_DIR)/5_4_clock_routed.txt $(FLOW_DIR)/5_4_skew_routed.txt \
  $(FLOW_DIR)/5_5_setup_routed.txt $(FLOW_DIR)/5_6_hold_routed.txt $(FLOW_DIR)/5_7_corner_routed.txt
wire-keep: $(FLOW_DIR)/6_final.odb
	$(FLOW_PYTHON) scripts/wire_keep.py $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/6_final.odb $(WIRE_KEEP_LISTS)
