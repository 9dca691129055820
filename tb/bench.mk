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

.PHONY: model-check cases sim fourstate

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
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) --top-module tsu_tb -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --Mdir $(BENCH_DIR)/obj -o Vtsu_tb tb/sim/kit_cells.sv $(MACRO_MODELS) $(DESIGN_FILES) $(BENCH_FILES)

sim: $(BENCH_DIR)/obj/Vtsu_tb
	$(BENCH_DIR)/obj/Vtsu_tb +test=$(BENCH_TEST) $(BENCH_ARGS) +period_ns=$(PERIOD_NS) | tee $(BENCH_DIR)/$(BENCH_TEST).log
	tail -n 1 $(BENCH_DIR)/$(BENCH_TEST).log | grep -qx "BENCH PASS"

# Check that no control output is unknown after both resets
fourstate:
	@command -v $(IVERILOG) >/dev/null || { echo "fourstate: iverilog not found"; exit 1; }
	mkdir -p $(BENCH_DIR)
	$(IVERILOG) -g2012 -o $(BENCH_DIR)/fourstate.vvp -s tsu_fourstate_tb \
	  $(MACRO_MODELS) $(DESIGN_FILES) tb/fourstate/tsu_fourstate_tb.sv
	$(VVP) -n $(BENCH_DIR)/fourstate.vvp | tee $(BENCH_DIR)/fourstate.log
	tail -n 1 $(BENCH_DIR)/fourstate.log | grep -qx "FOURSTATE PASS"
