# Own sign-off checks

SIGNOFF_DB ?= build/flow/6_final.odb
SLVT_MAX_PCT ?= 32

.PHONY: slvt-share floorplan-final

# SLVT share of the logic cells
slvt-share:
	$(FLOW_PYTHON) scripts/slvt_share.py $(SIGNOFF_DB) --max-pct $(SLVT_MAX_PCT)

# Utilization, pin edges and the rest of the floorplan on the database
floorplan-final:
	$(FLOW_PYTHON) scripts/floorplan_check.py $(SIGNOFF_DB)
