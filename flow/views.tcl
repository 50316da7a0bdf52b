# ----------------------------------------------------------------------------
# views.tcl  Lane timing view of one corner on extracted wires
# ----------------------------------------------------------------------------

# The flow's own abstract step reads the final report's SPEF, which has the
# database's cut resistances (a tenth of the kit's) and no corner scale. The
# chip's sign-off times the lanes by these views, so each is written from
# sign-off's extraction scaled to its corner (VIEW_SPEF), one corner a
# session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
