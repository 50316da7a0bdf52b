# ----------------------------------------------------------------------------
# timing.tcl  Slack, worst paths and port timing of one session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flat_sta read_design.tcl]

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return -
  }
  return [get_name $clock]
}

proc path_line {kind side path} {
  puts [format "flat_sta: %s %s %.4f %s %s %s %s" $kind $side [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
          [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
}

# ============================================================================
# Slack and worst paths
# ============================================================================

foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  set failing 0
  foreach path $ends {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  puts [format "flat_sta: slack %s %.4f %.4f %d" $check [worst_slack -$side] [total_negative_slack -$side] $failing]

  set worst [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $worst 0 9] {
    path_line path $check $path
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(REPORT_PATHS)_$check.rpt
}

# ============================================================================
# Bus and SPI ports
# ============================================================================

if {$view ne "lane"} {
  set bus [get_ports {mem_addr* mem_ce_n mem_oe_n mem_we_n mem_data* mem_check*}]
  set spi [get_ports {spi_mosi spi_cs_n spi_miso}]
  foreach port [concat $bus $spi] {
    set name [get_full_name $port]
    set group [expr {[string match spi_* $name] ? "spi" : "bus"}]
    set direction [get_property $port direction]
    foreach {way option} {in -from out -to} {
      if {($way eq "in" && $direction eq "output") || ($way eq "out" && $direction eq "input")} {
        continue
      }
      foreach {check side} {setup max hold min} {
        set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
          puts "flat_sta: port $group $way $check $name none"
          continue
        }
        path_line "port $group $way" $check [lindex $paths 0]
      }
    }
  }
}

puts "flat_sta: done"
