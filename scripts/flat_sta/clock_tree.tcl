# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock arrival at every register and SRAM clock pin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_design.tcl]

proc clock_names {pin} {
  set names [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {![llength $names]} {
    return -
  }
  return [join $names +]
}

# Arrivals are at the rising edge, the active edge of every flop and SRAM.
proc report_sink {kind pin} {
  set clocks [clock_names $pin]
  if {$clocks eq "-"} {
    puts "flat_sta: sink $kind [get_full_name $pin] - - -"
    return
  }
  puts [format "flat_sta: sink %s %s %s %.4f %.4f" $kind [get_full_name $pin] $clocks \
          [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# ============================================================================
# Registers
# ============================================================================

foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_* [get_property $cell ref_name]]} {
    continue
  }
  set kind top
  regexp {^u_core\.(u_lane\d)/} [get_full_name $pin] -> kind
  report_sink $kind $pin
}

# ============================================================================
# SRAMs
# ============================================================================

set srams [get_cells -quiet -filter "ref_name=~RM_IHPSG13_1P_*" *]
foreach pin [get_pins -quiet -of_objects $srams -filter "name==A_CLK||name==A_BIST_CLK"] {
  report_sink sram $pin
}

puts "flat_sta: done"
