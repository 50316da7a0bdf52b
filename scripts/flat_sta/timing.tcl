# ----------------------------------------------------------------------------
# timing.tcl  Worst and total slack of one session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_design.tcl]

# Paths from a lane's own registers to its own registers, which the lane
# times alone against no port budget
proc internal_slack {side cells} {
  set ends [find_timing_paths -from $cells -to $cells -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [format %.4f [get_property [lindex $ends 0] slack]]
}

foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts [format "flat_sta: slack %s %.4f %.4f" $check $worst $total]

  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set path [lindex $ends 0]
    puts "flat_sta: worst $check [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }

  switch $view {
    flat {
      set internal {}
      foreach lane $lanes {
        lappend internal [internal_slack $side [get_cells $lane/*]]
      }
      puts "flat_sta: internal $check [join $internal { }]"
    }
    lane {
      puts "flat_sta: internal $check [internal_slack $side [get_cells *]]"
    }
  }
}

puts "flat_sta: done"
