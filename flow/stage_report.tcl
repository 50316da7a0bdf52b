# ----------------------------------------------------------------------------
# stage_report.tcl  Size and slack of one flow stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

set block   [ord::get_db_block]
set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set routed  [expr {[string index $stage 0] >= 5 && $stage ne "5_1_grt"}]

# The SDC measures port budgets from the built tree.
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(GOMERA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Size
# ============================================================================

set cells 0
set fill 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $micron2}]
  if {[string match sg13g2_fill_* [$master getName]]} {
    incr fill
  } elseif {[string match CORE* [$master getType]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $micron2}]

puts [format "stage_report: %-10s cells %d (fill %d), cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $stage $cells $fill $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ============================================================================
# Slack
# ============================================================================

foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "stage_report: %-10s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $stage $name $check $worst $total]
  }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
