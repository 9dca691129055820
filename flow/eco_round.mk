# TSU ECO round rules, shared by the base revision's closure rounds and the 850 MHz revision

# One round: the extraction of its start (NAME_start.spef), the edits (NAME_edit.odb, with the changed nets
# unrouted and listed in NAME_nets.txt), the routing of those nets (NAME.odb), and its timing on a fresh
# extraction (NAME.summary). Arguments: the round's name, its start, the prefix of the variables that hold
# its folder and settings (PREFIX_DIR, PREFIX_PERIOD_PS, PREFIX_SETUP_MARGIN_PS and the rest), and the
# script in eco/ that makes its edits. PREFIX_ENV holds the settings that only some round scripts read.
define eco_round
$$($(3)_DIR)/$(1)_start.spef: $(2) eco/extract.tcl | $$($(3)_LOG)
	$$(call flow_run,FLOW_OUT=$$($(3)_DIR) ECO_TAG=$$($(3)_TAG) ECO_IN=$(2) ECO_SPEF=$$@ \
	  $$(FLOW_OPENROAD) eco/extract.tcl,$$($(3)_LOG)/$(1)_extract.log,^$$($(3)_TAG):|RCX-0045)

$$($(3)_DIR)/$(1).stamp: $(2) FORCE | $$($(3)_LOG)
	@$$(FLOW_STAMP) $$@ $(2) flow/common.tcl flow/setup_guard.tcl eco/eco.tcl eco/$(4).tcl sdc/tsu_common.sdc sdc/tsu_flow.sdc -- \
	  "$$(FLOW_DONT_USE)" $$($(3)_PERIOD_PS) "$$($(3)_CORNERS)" $$($(3)_SLEW_MARGIN_PCT) $$($(3)_CAP_MARGIN_PCT) \
	  $$($(3)_SETUP_MARGIN_PS) $$($(3)_HOLD_MARGIN_PS) $$(REPAIR_PASSES) $$($(3)_HOLD_BUFFER) $$($(3)_HOLD_PASSES) \
	  $$($(3)_HOLD_SETUP_FLOOR_PS) $$(ROUTE_TOP_LAYER) "$$(FILL_CELLS)" $$(DETAIL_PAD_SITES) "$$($(3)_ENV)" $$($(3)_THREADS) $$(ECO_ROUTE_MARGIN_UM)

$$($(3)_DIR)/$(1)_edit.odb: $$($(3)_DIR)/$(1).stamp $$($(3)_DIR)/$(1)_start.spef
	@echo "$$($(3)_TAG): $(1) on $(2)"
	$$(call flow_run,FLOW_OUT=$$($(3)_DIR) FLOW_CORNERS="$$($(3)_CORNERS)" TSU_CORE_PERIOD_PS=$$($(3)_PERIOD_PS) \
	  ECO_TAG=$$($(3)_TAG) ECO_ROUND=$(1) ECO_IN=$(2) ECO_SPEF=$$($(3)_DIR)/$(1)_start.spef ECO_OUT=$$@ \
	  ECO_NETS=$$($(3)_DIR)/$(1)_nets.txt ECO_SLEW_MARGIN=$$($(3)_SLEW_MARGIN_PCT) ECO_CAP_MARGIN=$$($(3)_CAP_MARGIN_PCT) \
	  ECO_SETUP_MARGIN=$$($(3)_SETUP_MARGIN_PS) ECO_HOLD_MARGIN=$$($(3)_HOLD_MARGIN_PS) ECO_REPAIR_PASSES=$$(REPAIR_PASSES) \
	  ECO_HOLD_BUFFER=$$($(3)_HOLD_BUFFER) ECO_HOLD_ROUNDS=$$($(3)_HOLD_PASSES) ECO_HOLD_SETUP_FLOOR=$$($(3)_HOLD_SETUP_FLOOR_PS) \
	  FLOW_ROUTE_TOP=$$(ROUTE_TOP_LAYER) FLOW_FILL_CELLS="$$(FILL_CELLS)" $$($(3)_ENV) \
	  $$(call FLOW_OPENROAD_AT,$$($(3)_THREADS)) eco/$(4).tcl,$$($(3)_LOG)/$(1).log,^$$($(3)_TAG):|RSZ-00(3[4-9]|4[0-9]|6[0-9])|DPL-)
	$$(call flow_no_sta_warnings,$$($(3)_LOG)/$(1).log)

$$($(3)_DIR)/$(1).odb: $$($(3)_DIR)/$(1)_edit.odb eco/route.tcl flow/eco_route.tcl flow/eco_route.py flow/setup_guard.tcl
	@echo "$$($(3)_TAG): routing the nets that $(1) changed"
	$$(call flow_run,ECO_ROUTE_IN=$$($(3)_DIR)/$(1)_edit.odb ECO_ROUTE_OUT=$$@.tmp ECO_ROUTE_NETS=$$($(3)_DIR)/$(1)_nets.txt ECO_ROUTE_CRITICAL=$$($(3)_DIR)/$(1)_critical.txt \
	  ECO_ROUTE_CELLS=$$($(3)_DIR)/$(1)_rewired.txt ECO_ROUTE_LIST=$$($(3)_DIR)/$(1)_routed.txt FLOW_OUT=$$($(3)_DIR) FLOW_ROUTE_TOP=$$(ROUTE_TOP_LAYER) \
	  FLOW_ROUTE_ADJUSTMENTS="$$(ROUTE_ADJUSTMENTS)" ECO_ROUTE_ROUNDS=$$(ECO_ROUTE_ROUNDS) ECO_ROUTE_PASSES=$$(ECO_ROUTE_PASSES) ECO_ROUTE_MARGIN=$$(ECO_ROUTE_MARGIN_UM) \
	  $$(call FLOW_OPENROAD_AT,$$($(3)_THREADS)) eco/route.tcl,$$($(3)_LOG)/$(1)_route.log,^eco_route:|DRT-0(19[5-9]|267|1231)|Number of violations|ANT-)
	mv $$@.tmp $$@

$$($(3)_DIR)/$(1).summary: $$($(3)_DIR)/$(1).odb flow/report.tcl flow/routed_timing.tcl sdc/tsu_common.sdc sdc/tsu_func.sdc
	$$(call flow_run,FLOW_OUT=$$($(3)_DIR) FLOW_REPORT_DB=$$< FLOW_REPORT_TAG=$(1) FLOW_REPORT_STAGE=routed TSU_CORE_PERIOD_PS=$$($(3)_PERIOD_PS) \
	  $$(FLOW_OPENROAD) flow/report.tcl,$$($(3)_LOG)/$(1)_report.log,^report:)
endef
