# ----------------------------------------------------------------------------
# checks.mk  Scan shift, four-state and utilization checks
# ----------------------------------------------------------------------------

CHECKS_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks

.PHONY: scan-shift xcheck utilization

# Latest stage of each level, lane and chip chains
scan-shift: $(LANE_PLACED_ODB) $(GOMERA_PLACED_ODB)
	python3 $(CHECKS_ROOT)/scripts/scan_shift/scan_shift.py --work $(CHECKS_BUILD)/scan_shift

# RTL chip from reset through the idle program
xcheck:
	python3 $(CHECKS_ROOT)/scripts/xcheck/xcheck.py --work $(CHECKS_BUILD)/xcheck

utilization: $(LANE_PLACED_ODB) $(GOMERA_PLACED_ODB)
	openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/utilization.tcl
