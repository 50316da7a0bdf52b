# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        ?= build
THREADS      ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci lint model programs-check signoff-function signoff-early \
        signoff signoff-lane signoff-gomera clean

all: ci

# ============================================================================
# Fragments
# ============================================================================

# CI places the chip on views of the placed lane, to keep it short
ifeq ($(MAKECMDGOALS),ci)
LANE_VIEW_STAGE ?= 3_place
endif

include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk

# ============================================================================
# RTL checks
# ============================================================================

RTL_FILES := $(sort $(wildcard rtl/*.v))

KIT_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
IO_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# Elaborate the chip against the kit's cells, pads and macros as black boxes
lint:
	yosys -q -p "read_liberty -lib $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -lib $(IO_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  $(foreach m,256x48 256x64 256x32,read_liberty -lib $(SRAM_LIB)/RM_IHPSG13_1P_$(m)_c2_bm_bist_typ_1p20V_25C.lib;) \
	  read_verilog -sv $(RTL_FILES); hierarchy -check -top gomera"

# LSU protocol models (rumur), run outside CI
model:
	proto/run

# ============================================================================
# Sign-off
# ============================================================================

# Function checks of both levels, as CI runs them
signoff-function:
	signoff run signoff/gomera_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_lane
	signoff run signoff/gomera.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_gomera

# Constraints and taps before routing, every level
signoff-early: lane-place gomera-place
	signoff run signoff/gomera_lane.toml --early $(LANE_PLACED_ODB) --out $(BUILD)/signoff/early_lane
	signoff run signoff/gomera.toml --early $(GOMERA_PLACED_ODB) --out $(BUILD)/signoff/early_gomera

# The committed program images and signatures must be what their generator
# gives from the committed sources
programs-check: programs
	git diff --exit-code -- tests/cases

ci: programs-check signoff-function lane-gpl floorplan-check signoff-early

# Each run records its figures in runs/signoff.csv, which the release run
# then compares against
SIGNOFF_JOBS ?= 4

signoff-lane: lane-final
	signoff run signoff/gomera_lane.toml -j $(SIGNOFF_JOBS) --record

# The chip's LVS takes the lane as clean only from the lane's own sign-off
# result. Run beside it (make -j2, run R2), the lane's run had emptied its
# folder and the chip's LVS stopped on the lane, so the chip waits for it.
signoff-gomera: gomera-final | signoff-lane
	signoff run signoff/gomera.toml -j $(SIGNOFF_JOBS) --record

# The sign-off command on both levels, then the project's own checks, each
# of which runs even when one before it fails
signoff: signoff-lane signoff-gomera
	$(MAKE) -k floorplan-check scan-shift xcheck utilization clock-tree tm2-spacing flat-timing density-check \
	  lane-density-check reset-reach pad-capacitance antenna-strict lane-edge-drc

clean:
	rm -rf $(BUILD)/*
