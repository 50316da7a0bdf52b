# ----------------------------------------------------------------------------
# config.mk  Lane partition flow settings
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = gomera_lane
export DESIGN_NICKNAME = gomera_lane

# ============================================================================
# Synthesis
# ============================================================================

export SDC_FILE               = $(GOMERA_ROOT)/constraints/gomera_lane.sdc
export GOMERA_RC_FIT          = $(GOMERA_FLOW)/lane/rc_fit.tcl
export GOMERA_RC_TRIM         = 0.92
export ABC_CLOCK_PERIOD_IN_PS = 7500

# ============================================================================
# Floorplan
# ============================================================================

# The outline is set from the first synthesis, about 213,000 um2 of cells
# without buffers and scan flops included, which fill 56% of it. Three lanes
# and their gaps fit across the chip's 1,754 um core, and the lane height
# leaves the macro rows and channels below it.
export DIE_AREA  = 0 0 520.32 740.88
export CORE_AREA = 0.96 3.78 519.36 737.10

export PDN_TCL   = $(GOMERA_FLOW)/lane/pdn.tcl

# Signals stay on Metal2 to Metal5, so the chip routes over the lane on the
# top metals only.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ============================================================================
# Pins
# ============================================================================

# Every signal pin faces the voter channel on the south edge. Three tracks
# between pins spread the 337 pins over the whole edge, because at two the
# placer packed the east end at the least pitch and the lane's global route
# overflowed there once timing repair had added its buffers.
export IO_PLACER_H     = Metal3
export IO_PLACER_V     = Metal4 Metal2
export PLACE_PINS_ARGS = -exclude top:* -exclude left:* -exclude right:* -min_distance 3 -min_distance_in_tracks

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY                 = 0.62

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GOMERA_FLOW)/lane/scan_stitch.tcl

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(GOMERA_FLOW)/lane/global_route.tcl
