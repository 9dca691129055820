# Scan shift simulation

SCAN_DB ?= build/flow/6_final.odb
SCAN_DIR ?= build/scan
SCAN_JOBS ?= 2
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --db $(SCAN_DB) --report $(FLOW_DIR)/3_scan_chains.rpt --jobs $(SCAN_JOBS)

.PHONY: scan-shift scan-shift-fault

# Flush a pattern through all 17 chains of the database's netlist
scan-shift:
	$(SCAN_SHIFT) --out $(SCAN_DIR)/shift

# The check must fail on chain 5 expected one flop short and on a netlist with one scan input of
# chain 11 cut, with every other chain passing, and on chain 16 when the test enable of its clock
# gate is tied low. The first run reuses the build of scan-shift.
scan-shift-fault:
	mkdir -p $(SCAN_DIR)
	@set -o pipefail; if $(SCAN_SHIFT) --out $(SCAN_DIR)/fault-short --obj $(SCAN_DIR)/shift/obj --fault-short 5 | tee $(SCAN_DIR)/fault-short.log; then \
	  echo "scan-shift-fault: the check passed chain 5 expected one flop short"; exit 1; \
	fi
	@test "$$(grep -cE '^ +[0-9]+ .* FAIL$$' $(SCAN_DIR)/fault-short.log)" = 1 && grep -qE '^ +5 .* FAIL$$' $(SCAN_DIR)/fault-short.log \
	  || { echo "scan-shift-fault: chain 5 alone did not fail"; exit 1; }
	@set -o pipefail; if $(SCAN_SHIFT) --out $(SCAN_DIR)/fault-cut --fault-cut 11 | tee $(SCAN_DIR)/fault-cut.log; then \
	  echo "scan-shift-fault: the check passed a netlist with a scan input cut in chain 11"; exit 1; \
	fi
	@test "$$(grep -cE '^ +[0-9]+ .* FAIL$$' $(SCAN_DIR)/fault-cut.log)" = 1 && grep -qE '^ +11 .* FAIL$$' $(SCAN_DIR)/fault-cut.log \
	  || { echo "scan-shift-fault: chain 11 alone did not fail"; exit 1; }
	@set -o pipefail; if $(SCAN_SHIFT) --out $(SCAN_DIR)/fault-gate --fault-gate 16 | tee $(SCAN_DIR)/fault-gate.log; then \
	  echo "scan-shift-fault: the check passed a netlist with the test enable of a chain 16 clock gate tied low"; exit 1; \
	fi
	@grep -qE '^ +16 .* FAIL$$' $(SCAN_DIR)/fault-gate.log || { echo "scan-shift-fault: chain 16 did not fail"; exit 1; }
	@echo "scan-shift-fault: the check failed on all three faults, as it must"
