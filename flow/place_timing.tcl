# ----------------------------------------------------------------------------
# place_timing.tcl  Placed design figures in one sign-off mode
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block   [ord::get_db_block]
set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set mode    $::env(SIGNOFF_MODE)

# ============================================================================
# Size
# ============================================================================

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $micron2}]
  if {[string match CORE* [$master getType]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $micron2}]

puts [format "place_timing: %-6s cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $mode $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ============================================================================
# Slack
# ============================================================================

foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "place_timing: %-6s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $mode $name $check $worst $total]
  }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
