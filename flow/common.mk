# ----------------------------------------------------------------------------
# common.mk  Flow settings shared by the lane and the chip
# ----------------------------------------------------------------------------

GOMERA_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GOMERA_FLOW  := $(GOMERA_ROOT)/flow
GOMERA_BUILD := $(GOMERA_ROOT)/build/flow
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export GOMERA_ROOT
export GOMERA_FLOW

# ============================================================================
# Corners
# ============================================================================

# The flow repairs at the slow corner for setup and hold and at the fast corner
# for hold. Synthesis maps against the slow Liberty.
export CORNERS        = slow fast
export LIB_FILES      = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES      ?= $(sort $(wildcard $(GOMERA_ROOT)/rtl/*.v))
export ABC_AREA            = 1
export REMOVE_ABC_BUFFERS  = 1
export DFF_MAP_FILE        = $(GOMERA_FLOW)/scan_flops.v

# The tie cell on the open scan pins is split only once the chains are
# stitched, not at the floorplan.
export SKIP_REPAIR_TIE_FANOUT = 1
export SCAN_TIE_CELLS         = $(TIELO_CELL_AND_PORT) $(TIEHI_CELL_AND_PORT)

# ============================================================================
# Floorplan
# ============================================================================

export MAKE_TRACKS   = $(GOMERA_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(GOMERA_FLOW)/fastroute.tcl

# ============================================================================
# Placement
# ============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN      = 0.03
export SETUP_SLACK_MARGIN     = 0.0
export SKIP_REPORT_METRICS    = 1
