# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        ?= build
THREADS      ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci lint model programs bench signoff-function signoff-early \
        signoff signoff-lane signoff-gomera views clean

all: ci

# ============================================================================
# Fragments
# ============================================================================

include tb/bench.mk
include flow/flow.mk

# ============================================================================
# RTL checks
# ============================================================================

RTL_FILES := $(sort $(wildcard rtl/*.v))

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP \
	  -y $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog \
	  --top-module gomera_core $(filter-out rtl/gomera.v rtl/gomera_pad_%.v,$(RTL_FILES)) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x*_c2_bm_bist.v) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# LSU protocol models (rumur), run outside CI
model:
	proto/run

# ============================================================================
# Sign-off
# ============================================================================

# Function checks of both levels, as CI runs them
signoff-function:
	signoff run signoff/gomera_lane.toml --only lock,design,bench --out $(BUILD)/signoff/ci_lane
	signoff run signoff/gomera.toml --only lock,design,bench --out $(BUILD)/signoff/ci_gomera

# Constraints and taps before routing, every level
signoff-early: lane-place
	signoff run signoff/gomera_lane.toml --early $(LANE_PLACED_ODB) --out $(BUILD)/signoff/early_lane
	signoff run signoff/gomera.toml --early $(GOMERA_SYNTH_V) --out $(BUILD)/signoff/early_gomera

ci: programs bench signoff-function lane-gpl floorplan-check signoff-early

signoff-lane: lane-final
	signoff run signoff/gomera_lane.toml

signoff-gomera: gomera-final
	signoff run signoff/gomera.toml

signoff: signoff-lane signoff-gomera

clean:
	rm -rf $(BUILD)/*
