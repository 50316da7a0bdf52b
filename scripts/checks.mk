# ----------------------------------------------------------------------------
# checks.mk  Scan shift, four-state and utilization checks
# ----------------------------------------------------------------------------

CHECKS_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks

.PHONY: scan-shift xcheck utilization

# The layout checks read the latest databases present and name their stage.
# They start no flow step, and fail where a database is missing.
scan-shift:
	python3 $(CHECKS_ROOT)/scripts/scan_shift/scan_shift.py --work $(CHECKS_BUILD)/scan_shift

# RTL chip from reset through the idle program
xcheck:
	python3 $(CHECKS_ROOT)/scripts/xcheck/xcheck.py --work $(CHECKS_BUILD)/xcheck

utilization:
	openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/utilization.tcl
