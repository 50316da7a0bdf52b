# ----------------------------------------------------------------------------
# config.mk  Chip flow settings
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = gomera
export DESIGN_NICKNAME = gomera

LANE_RESULTS = $(GOMERA_BUILD)/lane/results/ihp-sg13g2/gomera_lane/base

# ============================================================================
# Macros
# ============================================================================

SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) $(LANE_RESULTS)/gomera_lane.lef
export ADDITIONAL_SLOW_LIBS += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) $(LANE_RESULTS)/gomera_lane_slow.lib
export ADDITIONAL_FAST_LIBS += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib) $(LANE_RESULTS)/gomera_lane_fast.lib
export ADDITIONAL_TYP_LIBS  += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib) $(LANE_RESULTS)/gomera_lane_typ.lib
export ADDITIONAL_GDS       += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds) $(LANE_RESULTS)/6_final.gds

export LANE_SYNTH_ODB = $(LANE_RESULTS)/1_synth.odb

# ============================================================================
# Synthesis
# ============================================================================

# The lane is hardened, so the chip reads it from its Liberty view and never
# sees its RTL. Equal registers of the three lanes can then not be merged.
export VERILOG_FILES          = $(filter-out %/gomera_lane.v,$(sort $(wildcard $(GOMERA_ROOT)/rtl/*.v)))
export SDC_FILE               = $(GOMERA_ROOT)/constraints/gomera.sdc
export GOMERA_RC_FIT          = $(GOMERA_FLOW)/gomera/rc_fit.tcl
export GOMERA_RC_TRIM         = 1.0
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Input pads would otherwise serve ABC as buffers.
export DONT_USE_CELLS        += sg13g2_IOPad*
export SYNTH_CANONICALIZE_TCL = $(GOMERA_FLOW)/gomera/keep_pads.tcl

# The output pads' pad pins meet the ports through an assign, which a buffer
# would otherwise fill. OpenROAD merges the two nets when it reads the assign.
export SYNTH_INSBUF = 0

# ============================================================================
# Floorplan
# ============================================================================

# The die follows from 53% core utilization, so neither DIE_AREA nor
# CORE_AREA is set here.
export CORE_UTILIZATION_TARGET = 53
export PRE_FLOORPLAN_TCL       = $(GOMERA_FLOW)/gomera/die.tcl
export FOOTPRINT_TCL           = $(GOMERA_FLOW)/gomera/pads.tcl
export MACRO_PLACEMENT_TCL     = $(GOMERA_FLOW)/gomera/macros.tcl
export TAPCELL_TCL             = $(GOMERA_FLOW)/gomera/rows.tcl
export PDN_TCL                 = $(GOMERA_FLOW)/gomera/pdn.tcl
export POST_PDN_TCL            = $(GOMERA_FLOW)/gomera/pdn_ring.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# ============================================================================
# Placement
# ============================================================================

export DONT_BUFFER_PORTS             = 1
export PLACE_DENSITY                 = 0.60

# Run C6's worst paths ran through single-strength gates into 0.2 to 0.4 pF
# of channel wire with slews of 1.7 to 4.3 ns, inside the Liberty limit of
# 2.5 ns at the slow corner. repair_design holds every net to half the
# limit, and to 80% of the capacitance limit, so that such nets are buffered
# before timing repair.
export SLEW_MARGIN                   = 50
export CAP_MARGIN                    = 20

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GOMERA_FLOW)/gomera/scan_stitch.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The trunk and the register regions are laid out before the tree builder,
# which then gets its own arguments from that script. Gates, lanes and SRAM
# clock pins are hung on the built tree against the lane's insertion delay
# from its slow view.
export PRE_CTS_TCL       = $(GOMERA_FLOW)/gomera/clock_tree.tcl
export CLOCK_BALANCE_TCL = $(GOMERA_FLOW)/gomera/clock_balance.tcl
export LANE_SLOW_LIB     = $(LANE_RESULTS)/gomera_lane_slow.lib

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(GOMERA_FLOW)/gomera/global_route.tcl

# The north pad nets are held from buffering from scan stitching to the end
# of global-route repair (flow/gomera/scan_stitch.tcl), and antennas are
# repaired after the repair rounds, once they are released (flow/post_grt.tcl)
export SKIP_ANTENNA_REPAIR   = 1
export GOMERA_NORTH_NETS     = rst_n spi_cs_n spi_mosi spi_miso error_flag test_mode

# The router's last markers on the chip sat in the I-cache data row and fell
# by about five an iteration after the tenth, so it stops at 30 and the ECO
# stage reroutes what is left. With the SRAM covers it reached no marker in
# 16 iterations (run C5).
export DETAILED_ROUTE_END_ITERATION = 30

# ============================================================================
# Final
# ============================================================================

# The seal ring is drawn to the die outline by the kit's own script and merged
# into the top cell with the GDS.
export SEAL_GDS = $(GOMERA_BUILD)/gomera/sealring.gds
