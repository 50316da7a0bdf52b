# ----------------------------------------------------------------------------
# check_view.tcl  Read one hand-off view in OpenROAD
# ----------------------------------------------------------------------------

set kind $::env(CHECK_KIND)
set file $::env(CHECK_FILE)
set top  $::env(CHECK_TOP)

# Kit and lane views around the one under test
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
puts "check_view: reading $file"

proc link_netlist {netlist top} {
  read_verilog $netlist
  link_design $top
  if {[llength [get_cells *]] == 0} {
    error "$netlist holds no instance of $top"
  }
}

switch $kind {
  lef {
    read_lef $file
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL" || [$master getWidth] == 0 || [llength [$master getMTerms]] == 0} {
      error "$file holds no macro $top with an outline and pins"
    }
  }
  liberty {
    read_liberty $file
    set cell [get_lib_cells -quiet */$top]
    if {![llength $cell] || ![llength [get_lib_pins -quiet -of_objects $cell]]} {
      error "$file holds no cell $top with pins"
    }
  }
  verilog {
    link_netlist $file $top
  }
  spef {
    link_netlist $::env(CHECK_NETLIST) $top
    read_spef $file

    # A SPEF cut short can still read without an error, so every driver
    # with loads must be annotated, apart from the pad nets at chip ports.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
      error "no annotation report"
    }
    set missing 0
    foreach line [lrange [split $report "\n"] 1 end] {
      if {[regexp {^Found} $line]} {
        break
      }
      set name [string trim $line]
      if {$name eq "" || [llength [get_ports -quiet $name]]} {
        continue
      }
      set net [[get_pins $name] net]
      if {$net eq "NULL" || [llength [get_ports -quiet -of_objects $net]]} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        incr missing
      }
    }
    puts "check_view: $count unannotated drivers, $missing of them with loads inside"
    if {$missing} {
      error "$missing loaded drivers without parasitics"
    }
  }
  sdc {
    link_netlist $::env(CHECK_NETLIST) $top
    read_sdc $file
    if {![llength [all_clocks]]} {
      error "$file defines no clock"
    }
  }
  default {
    error "unknown view kind $kind"
  }
}

puts "check_view: read"
