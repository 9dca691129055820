# Reference model, testbench and four-state check

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_TEST ?= workload
PERIOD_NS ?= 1.2195
PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator

# Sources as design.json lists them
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS = tb/macros/fakeregfile_128x64.v tb/macros/fakeram_256x64.v
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES = tb/tsu_tb.sv

.PHONY: model-check cases sim fourstate clock-stop

# Check the model over whole images and the committed cases against it
model-check:
	$(PYTHON) model/model_check.py
	rm -rf $(BENCH_DIR)/cases
	$(PYTHON) model/gen_cases.py --out $(BENCH_DIR)/cases
	diff -r tests/cases $(BENCH_DIR)/cases
	@echo "model-check: cases are current"

# Regenerate the case files
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Build the testbench and run one test
$(BENCH_DIR)/obj/Vtsu_tb: $(DESIGN_FILES) $(MACRO_MODELS) $(BENCH_FILES) tb/sim/kit_cells.sv
	@command -v $(VERILATOR) >/dev/null || { echo "sim: verilator not found"; exit 1; }
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) --top-module tsu_tb -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --Mdir $(BENCH_DIR)/obj -o Vtsu_tb tb/sim/kit_cells.sv $(MACRO_MODELS) $(DESIGN_FILES) $(BENCH_FILES)

sim: $(BENCH_DIR)/obj/Vtsu_tb
	$(BENCH_DIR)/obj/Vtsu_tb +test=$(BENCH_TEST) $(BENCH_ARGS) +period_ns=$(PERIOD_NS) | tee $(BENCH_DIR)/$(BENCH_TEST).log
	grep -qx "BENCH PASS" $(BENCH_DIR)/$(BENCH_TEST).log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$(BENCH_TEST).log

# Check that no control output is unknown after both resets. Icarus does not read all of the
# RTL's SystemVerilog, so Yosys elaborates it first (processes kept, nothing optimized) and
# Icarus simulates that with the macro models and the platform's cell models.
YOSYS ?= yosys
SEQ_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
FOURSTATE_DIR = $(BENCH_DIR)/fourstate

fourstate:
	@command -v $(IVERILOG) >/dev/null || { echo "fourstate: iverilog not found"; exit 1; }
	@command -v $(YOSYS) >/dev/null || { echo "fourstate: yosys not found"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "fourstate: FLOW_HOME not set"; exit 1; }
	mkdir -p $(FOURSTATE_DIR)
	$(PYTHON) tb/fourstate/macro_stubs.py $(MACRO_MODELS) > $(FOURSTATE_DIR)/macro_stubs.v
	TMPDIR=/tmp $(YOSYS) -q -l $(FOURSTATE_DIR)/yosys.log -p "read_liberty -lib $(SEQ_LIBERTY); \
	  read_verilog -lib $(FOURSTATE_DIR)/macro_stubs.v; \
	  read_slang --top tsu --ignore-assertions $(DESIGN_FILES); \
	  hierarchy -check -top tsu; proc; bwmuxmap; opt_clean; write_verilog -noattr $(FOURSTATE_DIR)/tsu_rtl.v"
	$(IVERILOG) -g2012 -o $(FOURSTATE_DIR)/fourstate.vvp -s tsu_fourstate_tb \
	  $(MACRO_MODELS) $(KIT_CELLS) $(FOURSTATE_DIR)/tsu_rtl.v tb/fourstate/tsu_fourstate_tb.sv
	$(VVP) -n $(FOURSTATE_DIR)/fourstate.vvp | tee $(FOURSTATE_DIR)/fourstate.log
	grep -qx "FOURSTATE PASS" $(FOURSTATE_DIR)/fourstate.log

# Run every bench run again inside a wrapper that watches the RTL's clock gates, and check that
# each unit's clock stops while the block is idle. The sign-off bench sees only the ports.
GATES_DIR = $(BENCH_DIR)/gates
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

$(GATES_DIR)/obj/Vtsu_gates_tb: $(DESIGN_FILES) $(MACRO_MODELS) $(BENCH_FILES) tb/sim/kit_cells.sv tb/gates/tsu_gates_tb.sv
	@command -v $(VERILATOR) >/dev/null || { echo "clock-stop: verilator not found"; exit 1; }
	mkdir -p $(GATES_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) --top-module tsu_gates_tb -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --Mdir $(GATES_DIR)/obj -o Vtsu_gates_tb tb/sim/kit_cells.sv $(MACRO_MODELS) $(DESIGN_FILES) \
	  $(BENCH_FILES) tb/gates/tsu_gates_tb.sv

clock-stop: $(GATES_DIR)/obj/Vtsu_gates_tb
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(GATES_DIR)/$$run.log; \
	  $(GATES_DIR)/obj/Vtsu_gates_tb $$(echo $$run | tr ',' ' ') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  echo "clock-stop: $$run: $$(grep -E '^gates: [0-9]+ clock gates checked' $$log)"; \
	  if ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL" $$log \
	     || ! grep -qE '^gates: [1-9][0-9]* clock gates checked over [1-9][0-9]* idle cycles' $$log; then \
	    grep -E "^ERROR" $$log | head -5; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-stop: FAIL$$failed"; exit 1; fi; \
	echo "clock-stop: every unit clock stops while the block is idle"
