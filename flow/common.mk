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

# The flow repairs at every corner that sign-off reads, setup at the slow one
# and hold at all three. Synthesis maps against the slow Liberty.
export CORNERS        = slow typ fast
export LIB_FILES      = $(SLOW_LIB_FILES)

# Wire RC of every stage, fitted to sign-off's extraction of the level
# (flow/parasitics.tcl, GOMERA_RC_FIT and GOMERA_RC_TRIM in each config)
export LAYER_PARASITICS_FILE = $(GOMERA_FLOW)/parasitics.tcl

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
# Global-route hold slack read within 10 ps of sign-off's at the fast corner
# (run C6), and its setup within 0.1 ns on average over the worst 20
# endpoints, so both margins cover that gap with some room.
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.1
export SKIP_REPORT_METRICS    = 1

# ============================================================================
# Clock tree
# ============================================================================

# The kit's Liberty allows a fanout of 8, on clock nets too, so leaf clusters
# hold 8 sinks at most and the root is buffered every 100 um. Timing is
# repaired in POST_CTS_TCL instead of the stock step, after the SDC has been
# read again on the built tree.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(GOMERA_FLOW)/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL  = $(GOMERA_FLOW)/post_grt.tcl
export GOMERA_SDC             = $(SDC_FILE)

# ============================================================================
# Routing
# ============================================================================

# Decap cells break M1.b next to some cells, so rows are filled with plain
# fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
