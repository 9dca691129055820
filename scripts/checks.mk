# Own sign-off checks

SIGNOFF_DB ?= build/flow/6_final.odb
OWN_CHECKS_DIR ?= build/power/$(basename $(notdir $(SIGNOFF_DB)))
# Floorplan stage that gave the database, for the utilization at the floorplan
OWN_FLOORPLAN_DB ?= $(dir $(SIGNOFF_DB))2_floorplan.odb
OWN_JOBS ?= 2
IDLE_POWER_MAX_PCT ?= 15
SLVT_MAX_PCT ?= 32
POWER_CORNER ?= TT
POWER_SDC ?= sdc/tsu_func.sdc
POWER_SPEF ?=
POWER_LIBS = $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach flavour,LVT SLVT RVT,$(wildcard $(FLOW_LIB)/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_2*.lib)))
POWER_BENCH = tb/power/tsu_power.vlt tb/sim/kit_cells.sv $(OWN_CHECKS_DIR)/tsu_cells.v $(MACRO_MODELS) \
  $(OWN_CHECKS_DIR)/tsu_gate.v $(BENCH_FILES) tb/power/tsu_power_tb.sv

.PHONY: own-checks own-checks-fault idle-power slvt-share floorplan-final

# Run every check and name the ones that fail
own-checks:
	@failed=""; \
	for check in slvt-share floorplan-final idle-power; do \
	  echo "own-checks: $$check on $(SIGNOFF_DB)"; \
	  $(MAKE) --no-print-directory $$check SIGNOFF_DB=$(SIGNOFF_DB) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi
	@echo "own-checks: all passed on $(SIGNOFF_DB)"

$(OWN_CHECKS_DIR):
	mkdir -p $@

# Note the database's content, without asking make to rebuild the database
$(OWN_CHECKS_DIR)/database.stamp: FORCE | $(OWN_CHECKS_DIR)
	@$(FLOW_STAMP) $@ $(SIGNOFF_DB)

# Gate-level netlist of the database, and the pins of each net
$(OWN_CHECKS_DIR)/tsu_gate.v: $(OWN_CHECKS_DIR)/database.stamp scripts/gate_netlist.tcl
	POWER_DB=$(SIGNOFF_DB) POWER_NETLIST=$@ POWER_PINS=$(OWN_CHECKS_DIR)/tsu_pins.txt \
	  openroad -no_init -no_splash -exit scripts/gate_netlist.tcl

# Cell models from the Liberty functions. Yosys writes no clock gate, whose model is in tb/sim.
$(OWN_CHECKS_DIR)/tsu_cells.v: $(FLOW_LIB)/.unpacked | $(OWN_CHECKS_DIR)
	@test -n "$(POWER_LIBS)" || { echo "idle-power: no TT Liberty in $(FLOW_LIB)"; exit 1; }
	TMPDIR=/tmp yosys -q -l $(OWN_CHECKS_DIR)/tsu_cells.log \
	  -p "$(foreach lib,$(POWER_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Gate-level bench that dumps the design's nets. Verilator 5.046 stops with an internal error in V3Localize
# when it traces the many gated clock nets unless its gate optimization is off. The C++ is compiled without
# optimization, which saves most of the build time and costs half a minute of simulation.
$(OWN_CHECKS_DIR)/obj/Vtsu_power: $(POWER_BENCH)
	@command -v $(VERILATOR) >/dev/null || { echo "idle-power: verilator not found"; exit 1; }
	mkdir -p $(OWN_CHECKS_DIR)/obj
	@echo "idle-power: building the gate-level bench, which takes about fifteen minutes"
	$(VERILATOR) --binary --timing -j $(OWN_JOBS) --trace-vcd --trace-underscore -fno-gate --top-module tsu_power_tb \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --Mdir $(OWN_CHECKS_DIR)/obj -o Vtsu_power $(POWER_BENCH) > $(OWN_CHECKS_DIR)/build.log 2>&1 \
	  || { tail -20 $(OWN_CHECKS_DIR)/build.log; exit 1; }

# Workload run on the netlist, with its activity
$(OWN_CHECKS_DIR)/workload.log: $(OWN_CHECKS_DIR)/obj/Vtsu_power tests/cases/workload.hex
	@echo "idle-power: workload run on the netlist of $(SIGNOFF_DB)"
	set -o pipefail; timeout 1200 $< +test=workload +period_ns=$(PERIOD_NS) +power_vcd=$(OWN_CHECKS_DIR)/workload.vcd \
	  | tee $@.tmp | { grep --line-buffered -E '^(FIGURE|BENCH|ERROR)' || true; }
	mv $@.tmp $@

# Standard-cell power with no tile active over that of the sustained workload
idle-power: $(OWN_CHECKS_DIR)/workload.log $(OWN_CHECKS_DIR)/database.stamp
	python3 scripts/idle_power.py --db $(SIGNOFF_DB) --log $< --vcd $(OWN_CHECKS_DIR)/workload.vcd \
	  --pins $(OWN_CHECKS_DIR)/tsu_pins.txt --out $(OWN_CHECKS_DIR) \
	  --sdc $(POWER_SDC) --corner $(POWER_CORNER) --max-pct $(IDLE_POWER_MAX_PCT) --threads $(OWN_JOBS) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF))

# SLVT share of the logic cells
slvt-share:
	$(FLOW_PYTHON) scripts/slvt_share.py $(SIGNOFF_DB) --max-pct $(SLVT_MAX_PCT)

# Utilization, pin edges and the rest of the floorplan on the database
floorplan-final:
	$(FLOW_PYTHON) scripts/floorplan_check.py --floorplan $(OWN_FLOORPLAN_DB) $(SIGNOFF_DB)

# Every check must fail on a bad input: a lowered idle limit, an SLVT-heavy copy, a moved pin
own-checks-fault: $(OWN_CHECKS_DIR)/workload.log
	@if $(MAKE) --no-print-directory idle-power SIGNOFF_DB=$(SIGNOFF_DB) IDLE_POWER_MAX_PCT=1 > $(OWN_CHECKS_DIR)/fault-idle.log 2>&1; then \
	  cat $(OWN_CHECKS_DIR)/fault-idle.log; echo "own-checks-fault: idle-power passed at a 1% limit"; exit 1; fi
	@grep '^idle_power: FAIL' $(OWN_CHECKS_DIR)/fault-idle.log
	$(FLOW_PYTHON) scripts/slvt_share.py $(SIGNOFF_DB) --max-pct $(SLVT_MAX_PCT) --damage $(OWN_CHECKS_DIR)/slvt-heavy.odb
	@if $(FLOW_PYTHON) scripts/slvt_share.py $(OWN_CHECKS_DIR)/slvt-heavy.odb --max-pct $(SLVT_MAX_PCT) > $(OWN_CHECKS_DIR)/fault-slvt.log 2>&1; then \
	  cat $(OWN_CHECKS_DIR)/fault-slvt.log; echo "own-checks-fault: slvt-share passed an SLVT-heavy copy"; exit 1; fi
	@grep '^slvt_share: FAIL' $(OWN_CHECKS_DIR)/fault-slvt.log
	$(FLOW_PYTHON) scripts/floorplan_check.py --damage $(SIGNOFF_DB) $(OWN_CHECKS_DIR)/pin-moved.odb
	@if $(FLOW_PYTHON) scripts/floorplan_check.py --floorplan $(FLOW_DIR)/2_floorplan.odb $(OWN_CHECKS_DIR)/pin-moved.odb \
	  > $(OWN_CHECKS_DIR)/fault-floorplan.log 2>&1; then \
	  cat $(OWN_CHECKS_DIR)/fault-floorplan.log; echo "own-checks-fault: floorplan-final passed a moved pin"; exit 1; fi
	@grep -q '^floorplan_check: FAIL west pins' $(OWN_CHECKS_DIR)/fault-floorplan.log \
	  || { cat $(OWN_CHECKS_DIR)/fault-floorplan.log; echo "own-checks-fault: floorplan-final failed, but not on the moved pin"; exit 1; }
	@grep '^floorplan_check: FAIL' $(OWN_CHECKS_DIR)/fault-floorplan.log
	@echo "own-checks-fault: every check failed on its bad input, as it must"
