# ----------------------------------------------------------------------------
# read_design.tcl  Netlists, parasitics and mode of one sta session
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "flat_sta: FAIL  $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path not found"
  }
  return $path
}

set view   [setting FLAT_VIEW]
set mode   [setting FLAT_MODE]
set lanes  {u_core.u_lane0 u_core.u_lane1 u_core.u_lane2}

foreach library [setting FLAT_LIBERTY] {
  read_liberty [need_file $library]
}

# ============================================================================
# Parasitics
# ============================================================================

# Drivers without parasitics are failed unless their net has no load or runs
# to a chip port, where the pad pin and the port share one unrouted net.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  set section ""
  set missing {}
  set partial 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
      continue
    }
    if {$section ne "unannotated" || [string trim $line] eq ""} {
      continue
    }
    set name [string trim $line]
    if {[llength [get_ports -quiet $name]]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      fail "unparsed line in the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_ports -quiet -of_objects $net]]} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads]} {
      lappend missing $name
    }
  }
  if {![info exists count]} {
    fail "no annotation report"
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
  }
  puts "flat_sta: annotation unannotated $count partial $partial"
}

proc read_lane_parasitics {} {
  foreach lane $::lanes {
    read_spef -path $lane [need_file [setting FLAT_LANE_SPEF]]
  }
}

# ============================================================================
# Netlists
# ============================================================================

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode

switch $view {
  flat {
    read_verilog [need_file [setting FLAT_LANE_NETLIST]]
    read_verilog [need_file [setting FLAT_GOMERA_NETLIST]]
    link_design gomera
    foreach lane $lanes {
      if {[llength [get_cells -quiet $lane/*]] == 0} {
        fail "$lane is not linked to the lane netlist"
      }
    }
    read_sdc [need_file [setting FLAT_SDC]]
    read_spef [need_file [setting FLAT_GOMERA_SPEF]]
    read_lane_parasitics
  }
  lane {
    read_verilog [need_file [setting FLAT_LANE_NETLIST]]
    link_design gomera_lane

    # The SDC takes its port budgets from the arrival with parasitics, and a
    # load that it sets after a SPEF is timed only once the SPEF is read again.
    read_spef [need_file [setting FLAT_LANE_SPEF]]
    read_sdc [need_file [setting FLAT_SDC]]
    read_spef $::env(FLAT_LANE_SPEF)
  }
  views {
    read_verilog [need_file [setting FLAT_GOMERA_NETLIST]]
    link_design gomera
    foreach lane $lanes {
      set cell [get_cells -quiet $lane]
      if {![llength $cell] || [get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "gomera_lane"} {
        fail "$lane is not the gomera_lane timing view"
      }
    }
    read_sdc [need_file [setting FLAT_SDC]]
    read_spef [need_file [setting FLAT_GOMERA_SPEF]]
  }
  default {
    fail "unknown view $view"
  }
}

set_propagated_clock [all_clocks]
check_annotation
