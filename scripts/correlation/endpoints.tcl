# ----------------------------------------------------------------------------
# endpoints.tcl  Worst setup endpoints of one database and corner
# ----------------------------------------------------------------------------

# CORRELATE_PARASITICS is "global_route" (the flow's estimate on the stage's
# guides) or the path of a SPEF (sign-off's extraction of the routed
# database).
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "correlate: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

foreach library [setting CORRELATE_LIBERTY] {
  read_liberty $library
}
read_db [setting CORRELATE_ODB]

set parasitics [setting CORRELATE_PARASITICS]
if {$parasitics eq "global_route"} {
  source [setting LAYER_PARASITICS_FILE]
} else {
  read_spef $parasitics
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE [setting CORRELATE_MODE]
source [setting CORRELATE_SDC]
set_propagated_clock [all_clocks]
if {$parasitics eq "global_route"} {
  estimate_parasitics -global_routing
}

puts "correlate: wns [sta::time_sta_ui [sta::worst_slack_cmd max]]"
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_pins 0
foreach line [split $slew_report "\n"] {
  if {[string match *VIOLATED* $line]} {
    incr slew_pins
  }
}
puts "correlate: slew_violations $slew_pins"

foreach path [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_full_name [$path pin]]
  puts "correlate: endpoint $end [sta::time_sta_ui [$path slack]]"
}
puts "correlate: done"
