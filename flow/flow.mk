# TSU physical flow

SHELL := /bin/bash

include flow/settings.mk

FLOW_DIR ?= build/flow
FLOW_LIB := $(FLOW_DIR)/lib
FLOW_LOG := $(FLOW_DIR)/logs
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_STAMP := python3 scripts/flow_stamp.py
FLOW_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
# The same at a pinned thread count, which the stage scripts read from FLOW_THREADS
FLOW_OPENROAD_AT = FLOW_THREADS=$(1) openroad -no_init -no_splash -threads $(1) -exit
FLOW_OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(FLOW_THREADS) -gui -exit
FLOW_PYTHON := openroad -python -no_splash
FLOW_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))

export TMPDIR := /tmp
export FLOW_OUT := $(FLOW_DIR)
export FLOW_LIB_DIR := $(FLOW_LIB)
export FLOW_TOP := tsu
export FLOW_SLOTS := $(SLOTS)
export FLOW_THREADS
export FLOW_SDC := sdc/tsu_flow.sdc
export FLOW_DONT_USE
export FLOW_DETAIL_PAD := $(DETAIL_PAD_SITES)
export TSU_CORE_PERIOD_PS := $(CLOCK_PERIOD_PS)

# Run a tool into its log, printing the lines that report progress
define flow_run
	set -o pipefail; $(1) 2>&1 | tee $(2) | { grep --line-buffered -E '$(3)' || true; }
endef

# Stop a stage on any timing warning, so that a constraint that matches nothing fails. Two-corner stages read
# the SRAMs' one typical view for each corner, and the repeated library (STA-1140) is expected there.
define flow_no_sta_warnings
	@if grep -E '^\[WARNING STA-' $(1) | grep -vE 'STA-1140\] .*/fake(regfile_128x64|ram_256x64)\.lib line 1, library fake(regfile_128x64|ram_256x64) already exists'; then \
	  echo "flow: timing warnings in $(1)"; exit 1; fi
endef

.PHONY: flow flow-synth flow-floorplan flow-floorplan-gds flow-place flow-groute flow-ir flow-cts flow-route flow-final flow-ci bumps bumps-check flow-report floorplan-check floorplan-check-fault pin-order-check FORCE
FORCE:

$(FLOW_DIR) $(FLOW_LOG):
	mkdir -p $@

# Run-time copies of the kit's Liberty, unpacked for ABC
$(FLOW_LIB)/.unpacked: | $(FLOW_DIR)
	mkdir -p $(FLOW_LIB)
	for lib in $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_{SS,TT,FF}_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then zcat $$lib > $(FLOW_LIB)/$$name; else cp $$lib $(FLOW_LIB)/$$name; fi; \
	done
	touch $@

# Synthesis
$(FLOW_DIR)/1_synth.stamp: FORCE | $(FLOW_DIR)
	@$(FLOW_STAMP) $@ $(FLOW_DESIGN) $(FLOW_RTL) flow/synth.tcl -- $(SLOTS) $(SYNTH_ABC_DELAY_PS) $(SYNTH_PREFIX_ADDER) "$(SYNTH_DONT_USE)" "$(SYNTH_DONT_USE_FLOPS)"

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp $(FLOW_LIB)/.unpacked | $(FLOW_LOG)
	@echo "flow: synthesis of $(FLOW_TOP) with SLOTS=$(SLOTS)"
	set -o pipefail; FLOW_RTL="$(FLOW_RTL)" FLOW_ABC_DELAY_PS=$(SYNTH_ABC_DELAY_PS) FLOW_PREFIX_ADDER=$(SYNTH_PREFIX_ADDER) \
	  FLOW_DONT_USE="$(SYNTH_DONT_USE)" FLOW_DONT_USE_FLOPS="$(SYNTH_DONT_USE_FLOPS)" \
	  FLOW_BLACKBOX_LIBS="$(FLOW_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib" \
	  yosys -q -l $(FLOW_LOG)/1_synth.log -c flow/synth.tcl > /dev/null
	@tail -3 $(FLOW_DIR)/1_synth_area.rpt

# Floorplan: outline and scan flops, macros, pins, taps and grid
PIN_ORDER := flow/tsu_pin_order.csv
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	@$(FLOW_STAMP) $@ $< flow/common.tcl flow/floorplan.tcl flow/macros.py flow/pins.py $(PIN_ORDER) flow/power.tcl sdc/tsu_common.sdc sdc/tsu_flow.sdc -- \
	  $(CORE_WIDTH_UM) $(CORE_HEIGHT_UM) $(WEST_BAND_UM) $(GROUP_GAP_UM) $(PIN_CHANNEL_UM) $(STREET_UM) $(MACRO_HALO_UM) \
	  $(PIN_MOUTH_UM) $(PIN_LAYER_WEST) $(PIN_LAYER_NORTH) $(PIN_LAYER_SOUTH) $(MESH_PITCH_UM) $(M5_PITCH_UM) $(MACRO_M5_PITCH_UM)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	@echo "flow: floorplan"
	$(call flow_run,FLOW_CORE_WIDTH=$(CORE_WIDTH_UM) FLOW_CORE_HEIGHT=$(CORE_HEIGHT_UM) \
	  $(FLOW_OPENROAD) flow/floorplan.tcl,$(FLOW_LOG)/2_1_floorplan.log,^(floorplan|scan swap):)
	$(call flow_run,FLOW_WEST_BAND=$(WEST_BAND_UM) FLOW_GROUP_GAP=$(GROUP_GAP_UM) FLOW_PIN_CHANNEL=$(PIN_CHANNEL_UM) \
	  FLOW_STREET=$(STREET_UM) FLOW_MACRO_HALO=$(MACRO_HALO_UM) FLOW_PIN_MOUTH=$(PIN_MOUTH_UM) \
	  $(FLOW_PYTHON) flow/macros.py $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/2_2_macros.odb,$(FLOW_LOG)/2_2_macros.log,^macros:)
	$(call flow_run,FLOW_PIN_LAYER_WEST=$(PIN_LAYER_WEST) FLOW_PIN_LAYER_NORTH=$(PIN_LAYER_NORTH) FLOW_PIN_LAYER_SOUTH=$(PIN_LAYER_SOUTH) \
	  $(FLOW_PYTHON) flow/pins.py $(FLOW_DIR)/2_2_macros.odb $(FLOW_DIR)/2_3_pins.odb,$(FLOW_LOG)/2_3_pins.log,^pins:)
	$(call flow_run,FLOW_MACRO_HALO=$(MACRO_HALO_UM) FLOW_MESH_PITCH=$(MESH_PITCH_UM) FLOW_M5_PITCH=$(M5_PITCH_UM) \
	  FLOW_MACRO_M5_PITCH=$(MACRO_M5_PITCH_UM) \
	  $(FLOW_OPENROAD) flow/power.tcl,$(FLOW_LOG)/2_4_power.log,^power:|PSM-|TAP-)
	$(call flow_no_sta_warnings,$(FLOW_LOG)/2_1_floorplan.log)

# Global placement, scan chains by location, and the landing checks
$(FLOW_DIR)/3_global.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(FLOW_STAMP) $@ $< flow/common.tcl flow/global_place.tcl sdc/tsu_common.sdc sdc/tsu_flow.sdc -- \
	  $(PLACE_DENSITY) $(CELL_PAD_SITES) "$(FLOW_DONT_USE)" $(CLOCK_PERIOD_PS)

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/3_global.stamp
	@echo "flow: global placement"
	$(call flow_run,FLOW_PLACE_DENSITY=$(PLACE_DENSITY) FLOW_CELL_PAD=$(CELL_PAD_SITES) \
	  $(FLOW_OPENROAD) flow/global_place.tcl,$(FLOW_LOG)/3_1_global_place.log,^global_place:|GPL-0(00[0-9]|10[0-9])|worst slack|tns)
	$(call flow_no_sta_warnings,$(FLOW_LOG)/3_1_global_place.log)

# The scan stage restarts from the global placement when only the stitching or the checks change
$(FLOW_DIR)/3_scan.stamp: $(FLOW_DIR)/3_1_global_place.odb FORCE
	@$(FLOW_STAMP) $@ $< flow/common.tcl flow/scan_chains.py flow/checks.tcl sdc/tsu_common.sdc sdc/tsu_flow.sdc -- \
	  $(CORE_CHAINS) $(SCAN_STRIP_UM)

$(FLOW_DIR)/3_2_scan.odb: $(FLOW_DIR)/3_scan.stamp
	$(call flow_run,FLOW_CORE_CHAINS=$(CORE_CHAINS) FLOW_SCAN_STRIP=$(SCAN_STRIP_UM) \
	  $(FLOW_PYTHON) flow/scan_chains.py $(FLOW_DIR)/3_1_global_place.odb $(FLOW_DIR)/3_2_scan.tmp.odb $(FLOW_DIR)/3_scan_chains.rpt \
	 ,$(FLOW_LOG)/3_2_scan.log,^scan_chains:)
	$(call flow_run,FLOW_CHECK_DB=$(FLOW_DIR)/3_2_scan.tmp.odb $(FLOW_OPENROAD) flow/checks.tcl,$(FLOW_LOG)/3_3_checks.log,^checks:|^Warning|^Error|PSM-)
	$(call flow_no_sta_warnings,$(FLOW_LOG)/3_3_checks.log)
	mv $(FLOW_DIR)/3_2_scan.tmp.odb $@

# Repair, legalization and timing repair
$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/3_2_scan.odb FORCE
	@$(FLOW_STAMP) $@ $< flow/common.tcl flow/place.tcl flow/picture.tcl flow/report.tcl sdc/tsu_common.sdc sdc/tsu_flow.sdc -- \
	  "$(FLOW_DONT_USE)" $(CLOCK_PERIOD_PS) $(ECO_PERIOD_PS) $(SETUP_MARGIN_PS) $(REPAIR_PASSES) $(DETAIL_PAD_SITES) $(PORT_BUFFER)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp
	@echo "flow: repair and detailed placement"
	$(call flow_run,FLOW_SETUP_MARGIN=$(SETUP_MARGIN_PS) FLOW_REPAIR_PASSES=$(REPAIR_PASSES) FLOW_PORT_BUFFER=$(PORT_BUFFER) \
	  $(FLOW_OPENROAD) flow/place.tcl,$(FLOW_LOG)/3_4_place.log,^place:|RSZ-00(3[4-9]|4[0-9])|DPL-|worst slack|tns)
	$(call flow_no_sta_warnings,$(FLOW_LOG)/3_4_place.log)
	$(call flow_run,$(FLOW_OPENROAD_GUI) flow/picture.tcl,$(FLOW_LOG)/3_5_picture.log,^picture:)
	$(call flow_run,FLOW_REPORT_DB=$@ FLOW_REPORT_TAG=3_place_820 TSU_CORE_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(FLOW_OPENROAD) flow/report.tcl,$(FLOW_LOG)/3_6_report_820.log,^report:)
	$(call flow_run,FLOW_REPORT_DB=$@ FLOW_REPORT_TAG=3_place_850 TSU_CORE_PERIOD_PS=$(ECO_PERIOD_PS) \
	  $(FLOW_OPENROAD) flow/report.tcl,$(FLOW_LOG)/3_6_report_850.log,^report:)

# Global route of the placement for the congestion review
$(FLOW_DIR)/3_groute.stamp: $(FLOW_DIR)/3_place.odb FORCE
	@$(FLOW_STAMP) $@ $< flow/common.tcl flow/groute.tcl -- $(ROUTE_TOP_LAYER)

$(FLOW_DIR)/3_groute.rpt: $(FLOW_DIR)/3_groute.stamp
	@echo "flow: global route"
	$(call flow_run,FLOW_ROUTE_TOP=$(ROUTE_TOP_LAYER) $(FLOW_OPENROAD_GUI) flow/groute.tcl,$(FLOW_LOG)/3_7_groute.log,^groute:|GRT-0(096|101|102|103|111)|[Oo]verflow)
	grep -E 'Total|M[1-7] ' $(FLOW_LOG)/3_7_groute.log | tail -9 > $@

# Static drop of the grid with the macro powers, fed from the bumps
$(FLOW_DIR)/3_irdrop.stamp: $(FLOW_DIR)/3_place.odb FORCE
	@$(FLOW_STAMP) $@ $< flow/common.tcl flow/irdrop.tcl -- $(BUMP_PITCH_UM) $(BUMP_PAD_UM) $(BUMP_POINT_STEP_UM) $(RING_MACRO_MW) $(CACHE_MACRO_MW)

$(FLOW_DIR)/3_irdrop.rpt: $(FLOW_DIR)/3_irdrop.stamp
	@echo "flow: static IR drop"
	$(call flow_run,FLOW_CORNER=TT FLOW_BUMP_PITCH=$(BUMP_PITCH_UM) FLOW_BUMP_PAD=$(BUMP_PAD_UM) FLOW_BUMP_POINT_STEP=$(BUMP_POINT_STEP_UM) FLOW_RING_MW=$(RING_MACRO_MW) FLOW_CACHE_MW=$(CACHE_MACRO_MW) \
	  $(FLOW_OPENROAD) flow/irdrop.tcl,$(FLOW_LOG)/3_8_irdrop.log,^irdrop:|PSM-)

# Clock tree, then setup repair at the slow corner and hold repair at both
$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	@$(FLOW_STAMP) $@ $< flow/common.tcl flow/clock_arrival.tcl flow/cts.tcl sdc/tsu_common.sdc sdc/tsu_flow.sdc -- \
	  "$(FLOW_DONT_USE)" $(CLOCK_PERIOD_PS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(REPAIR_PASSES) "$(REPAIR_CORNERS)" \
	  $(CTS_ROOT_BUF) $(CTS_MACRO_BUF) $(CTS_MACRO_LEAD_PS) $(CTS_MACRO_WINDOW_PS) $(CTS_BALANCE_BUF) $(CTS_BALANCE_STEP_PS) "$(CTS_BUFFERS)" $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_DELAY_BUF) $(DETAIL_PAD_SITES)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	@echo "flow: clock tree"
	$(call flow_run,FLOW_CORNERS="$(REPAIR_CORNERS)" FLOW_SETUP_MARGIN=$(SETUP_MARGIN_PS) FLOW_HOLD_MARGIN=$(HOLD_MARGIN_PS) \
	  FLOW_REPAIR_PASSES=$(REPAIR_PASSES) FLOW_CTS_ROOT_BUF=$(CTS_ROOT_BUF) FLOW_CTS_MACRO_BUF=$(CTS_MACRO_BUF) FLOW_CTS_MACRO_LEAD=$(CTS_MACRO_LEAD_PS) FLOW_CTS_MACRO_WINDOW=$(CTS_MACRO_WINDOW_PS) \
	  FLOW_CTS_BALANCE_BUF=$(CTS_BALANCE_BUF) FLOW_CTS_BALANCE_STEP=$(CTS_BALANCE_STEP_PS) FLOW_CTS_BUFFERS="$(CTS_BUFFERS)" \
	  FLOW_CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) FLOW_CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) FLOW_CTS_DELAY_BUF=$(CTS_DELAY_BUF) \
	  $(FLOW_OPENROAD) flow/cts.tcl,$(FLOW_LOG)/4_1_cts.log,^cts:|CTS-00(0[0-9]|1[0-9]|9[0-9])|RSZ-00(3[4-9]|4[0-9]|6[0-9])|DPL-)
	$(call flow_no_sta_warnings,$(FLOW_LOG)/4_1_cts.log)

# Clock group and timing reports of a stage's database, at one corner each
$(FLOW_DIR)/%_clock_SS.rpt $(FLOW_DIR)/%_clock_FF.rpt: $(FLOW_DIR)/%.odb flow/clock_report.tcl flow/clock_arrival.tcl
	$(call flow_run,FLOW_REPORT_DB=$< FLOW_REPORT_TAG=$* FLOW_REPORT_STAGE=$(if $(filter 6_final,$*),routed,cts) FLOW_CORNER=SS \
	  $(FLOW_OPENROAD) flow/clock_report.tcl,$(FLOW_LOG)/$*_clock_SS.log,^clock_report:)
	$(call flow_run,FLOW_REPORT_DB=$< FLOW_REPORT_TAG=$* FLOW_REPORT_STAGE=$(if $(filter 6_final,$*),routed,cts) FLOW_CORNER=FF \
	  $(FLOW_OPENROAD) flow/clock_report.tcl,$(FLOW_LOG)/$*_clock_FF.log,^clock_report:)

$(FLOW_DIR)/4_cts_820.summary: $(FLOW_DIR)/4_cts.odb flow/report.tcl
	$(call flow_run,FLOW_REPORT_DB=$< FLOW_REPORT_TAG=4_cts_820 FLOW_REPORT_STAGE=cts TSU_CORE_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(FLOW_OPENROAD) flow/report.tcl,$(FLOW_LOG)/4_3_report_820.log,^report:)

# Global route, with repair on the routed estimate
$(FLOW_DIR)/5_1_groute.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	@$(FLOW_STAMP) $@ $< flow/common.tcl flow/route_global.tcl sdc/tsu_common.sdc sdc/tsu_flow.sdc -- \
	  "$(FLOW_DONT_USE)" $(CLOCK_PERIOD_PS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(REPAIR_PASSES) "$(REPAIR_CORNERS)" \
	  $(ROUTE_TOP_LAYER) "$(ROUTE_ADJUSTMENTS)" $(ROUTE_HOLD_REPAIR) $(DETAIL_PAD_SITES)

$(FLOW_DIR)/5_1_groute.odb: $(FLOW_DIR)/5_1_groute.stamp
	@echo "flow: global route"
	$(call flow_run,FLOW_CORNERS="$(REPAIR_CORNERS)" FLOW_SETUP_MARGIN=$(SETUP_MARGIN_PS) FLOW_HOLD_MARGIN=$(HOLD_MARGIN_PS) \
	  FLOW_REPAIR_PASSES=$(REPAIR_PASSES) FLOW_ROUTE_TOP=$(ROUTE_TOP_LAYER) FLOW_ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)" FLOW_ROUTE_HOLD_REPAIR=$(ROUTE_HOLD_REPAIR) \
	  $(FLOW_OPENROAD) flow/route_global.tcl,$(FLOW_LOG)/5_1_groute.log,^route_global:|GRT-0(096|101|102|103|111|116|118)|[Oo]verflow|RSZ-00(3[4-9]|4[0-9]|6[0-9]))
	$(call flow_no_sta_warnings,$(FLOW_LOG)/5_1_groute.log)

# Detailed route and fill
$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/5_1_groute.odb FORCE
	@$(FLOW_STAMP) $@ $< flow/common.tcl flow/route_detail.tcl -- $(ROUTE_TOP_LAYER) $(DROUTE_ITERATIONS) "$(FILL_CELLS)" $(DROUTE_THREADS)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.stamp
	@echo "flow: detailed route"
	$(call flow_run,FLOW_ROUTE_TOP=$(ROUTE_TOP_LAYER) FLOW_DROUTE_ITERATIONS=$(DROUTE_ITERATIONS) FLOW_FILL_CELLS="$(FILL_CELLS)" \
	  $(call FLOW_OPENROAD_AT,$(DROUTE_THREADS)) flow/route_detail.tcl,$(FLOW_LOG)/5_2_droute.log,DRT-0(19[5-9]|267|336)|Number of violations|ANT-|DPL-|elapsed)

# Timing of the detailed route's database before the closure rounds, at either clock, and its picture
$(FLOW_DIR)/5_route_%.summary: $(FLOW_DIR)/5_route.odb flow/report.tcl flow/routed_timing.tcl sdc/tsu_common.sdc sdc/tsu_func.sdc
	$(call flow_run,FLOW_REPORT_DB=$< FLOW_REPORT_TAG=5_route_$* FLOW_REPORT_STAGE=routed \
	  TSU_CORE_PERIOD_PS=$(if $(filter 850,$*),$(ECO_PERIOD_PS),$(CLOCK_PERIOD_PS)) \
	  $(FLOW_OPENROAD) flow/report.tcl,$(FLOW_LOG)/5_2_report_$*.log,^report:)

$(FLOW_DIR)/5_route.png: $(FLOW_DIR)/5_route.odb flow/picture.tcl
	$(call flow_run,FLOW_PICTURE_TAG=5_route $(FLOW_OPENROAD_GUI) flow/picture.tcl,$(FLOW_LOG)/5_2_picture.log,^picture:)

include flow/eco.mk

# Final database, netlist, DEF and GDS, with the routed reports
$(FLOW_DIR)/6_final.stamp: $(CLOSE_LAST) FORCE
	@$(FLOW_STAMP) $@ $< flow/common.tcl flow/final.tcl sdc/tsu_common.sdc sdc/tsu_flow.sdc

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.stamp
	@echo "flow: final views"
	$(call flow_run,FLOW_FINAL_IN=$(CLOSE_LAST) $(FLOW_OPENROAD) flow/final.tcl,$(FLOW_LOG)/6_1_final.log,^final:)

$(FLOW_DIR)/6_final_%.summary: $(FLOW_DIR)/6_final.odb flow/report.tcl flow/routed_timing.tcl sdc/tsu_common.sdc sdc/tsu_func.sdc
	$(call flow_run,FLOW_REPORT_DB=$< FLOW_REPORT_TAG=6_final_$* FLOW_REPORT_STAGE=routed \
	  TSU_CORE_PERIOD_PS=$(if $(filter 850,$*),$(ECO_PERIOD_PS),$(CLOCK_PERIOD_PS)) \
	  $(FLOW_OPENROAD) flow/report.tcl,$(FLOW_LOG)/6_2_report_$*.log,^report:)

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	$(call flow_run,FLOW_PICTURE_TAG=6_final $(FLOW_OPENROAD_GUI) flow/picture.tcl,$(FLOW_LOG)/6_4_picture.log,^picture:)

# Stream the GDS with the platform's layer map, from a technology file whose LEF paths count from the DEF's folder
GDS_CELLS := $(foreach flavour,L SL R,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	@echo "flow: GDS"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --reference-dir $(FLOW_DIR) \
	  --lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(FLOW_TOP) -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(FLOW_DIR)/6_final.tmp.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOG)/6_5_gds.log | { grep -E 'ERROR|Error|WARN' || true; }
	mv $(FLOW_DIR)/6_final.tmp.gds $@

# Stream the floorplan's GDS to check the grid with the platform's deck. The standard cells are not placed
# yet and are left out, so it holds the macros, taps, pins and supply wires.
$(FLOW_DIR)/2_floorplan.gds: $(FLOW_DIR)/2_floorplan.odb
	@echo "flow: floorplan GDS"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --reference-dir $(FLOW_DIR) --lef-files $(GDS_LEFS)
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(FLOW_TOP) -rd in_def=$(FLOW_DIR)/2_floorplan.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(FLOW_DIR)/2_floorplan.tmp.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOG)/2_5_gds.log | { grep -E 'ERROR|Error|WARN' || true; }
	mv $(FLOW_DIR)/2_floorplan.tmp.gds $@

# Bump feed points for sign-off, generated from the drop analysis and committed
$(FLOW_DIR)/tsu_bumps.toml: $(FLOW_DIR)/3_irdrop.rpt scripts/bump_sources.py
	python3 scripts/bump_sources.py $(FLOW_DIR)/3_bump_sources.txt $@

bumps: $(FLOW_DIR)/tsu_bumps.toml
	cp $< signoff/tsu_bumps.toml

bumps-check: $(FLOW_DIR)/tsu_bumps.toml
	diff signoff/tsu_bumps.toml $<
	@echo "bumps-check: signoff/tsu_bumps.toml is current"

flow-synth: $(FLOW_DIR)/1_synth.v
flow-floorplan: $(FLOW_DIR)/2_floorplan.odb
flow-floorplan-gds: $(FLOW_DIR)/2_floorplan.gds
flow-place: $(FLOW_DIR)/3_place.odb
flow-groute: $(FLOW_DIR)/3_groute.rpt
flow-ir: $(FLOW_DIR)/3_irdrop.rpt
flow-cts: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts_clock_SS.rpt $(FLOW_DIR)/4_cts_820.summary
flow-route: $(FLOW_DIR)/5_route.odb
flow-final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final_clock_SS.rpt \
  $(FLOW_DIR)/6_final_820.summary $(FLOW_DIR)/6_final_850.summary $(FLOW_DIR)/6_final.png wire-keep
flow: flow-place flow-groute flow-ir floorplan-check
	$(FLOW_PYTHON) scripts/floorplan_check.py $(FLOW_DIR)/3_place.odb

# Synthesis through global placement, with the landing checks
flow-ci: $(FLOW_DIR)/3_2_scan.odb
	@echo "flow-ci: synthesis through global placement passed its checks"

# Floorplan and scan targets on the database that the landing checks place
FLOORPLAN_CHECK_DB ?= $(FLOW_DIR)/3_2_scan.odb
floorplan-check: $(FLOORPLAN_CHECK_DB)
	$(FLOW_PYTHON) scripts/floorplan_check.py $(FLOORPLAN_CHECK_DB)

# The check must fail on a database with one macro turned and one pin on the wrong edge
floorplan-check-fault: $(FLOORPLAN_CHECK_DB)
	mkdir -p build/flow-scratch
	$(FLOW_PYTHON) scripts/floorplan_check.py --damage $(FLOORPLAN_CHECK_DB) build/flow-scratch/damaged.odb
	@if $(FLOW_PYTHON) scripts/floorplan_check.py --floorplan $(FLOW_DIR)/2_floorplan.odb build/flow-scratch/damaged.odb \
	  > build/flow-scratch/damaged.log 2>&1; then \
	  cat build/flow-scratch/damaged.log; echo "floorplan-check-fault: the check passed a damaged database"; exit 1; \
	fi
	@grep -E '^floorplan_check: FAIL' build/flow-scratch/damaged.log
	@grep -q '^floorplan_check: FAIL ring row' build/flow-scratch/damaged.log && grep -q '^floorplan_check: FAIL west pins' build/flow-scratch/damaged.log \
	  || { echo "floorplan-check-fault: the check failed, but not on the turned macro and the moved pin"; exit 1; }
	@echo "floorplan-check-fault: the check failed on the damaged database, as it must"

# Pin order of a database against the committed one. The database is read as it stands, never rebuilt here.
PIN_ORDER_DB ?= $(FLOW_DIR)/6_final.odb
PIN_ORDER_OUT := build/pin-order/$(subst /,-,$(PIN_ORDER_DB:.odb=)).csv
pin-order-check:
	@mkdir -p $(dir $(PIN_ORDER_OUT))
	$(FLOW_PYTHON) scripts/pin_order.py $(PIN_ORDER_DB) $(PIN_ORDER_OUT)
	@diff -u $(PIN_ORDER) $(PIN_ORDER_OUT) > $(PIN_ORDER_OUT).diff \
	  || { head -40 $(PIN_ORDER_OUT).diff; echo "pin-order-check: FAIL $(PIN_ORDER_DB) differs from $(PIN_ORDER), see $(PIN_ORDER_OUT).diff"; exit 1; }
	@echo "pin-order-check: PASS $(PIN_ORDER_DB) gives $(PIN_ORDER) exactly"
