# ----------------------------------------------------------------------------
# pinout.tcl  Pad list from the final database
# ----------------------------------------------------------------------------

# Run as: openroad -no_init -no_splash -exit scripts/pinout/pinout.tcl
# PINOUT_ODB, PINOUT_RTL, PINOUT_FLOW, PINOUT_OUT and PINOUT_RUN may name
# other inputs, the output and the run of the database.

set root [file normalize [file join [file dirname [info script]] .. ..]]

proc fail {message} {
  puts "pinout: FAIL  $message"
  exit 1
}

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

set odb_file  [setting PINOUT_ODB  [file join $root build flow gomera results ihp-sg13g2 gomera base 6_final.odb]]
set rtl_dir   [setting PINOUT_RTL  [file join $root rtl]]
set flow_dir  [setting PINOUT_FLOW [file join $root flow]]
set out_file  [setting PINOUT_OUT  [file join $root doc pinout.rst]]
set run_label [setting PINOUT_RUN  "the checkout's own build"]

set sides {north west east south}
set side_title {north North west West east East south South}
set side_order {
  north "west to east"
  west  "north to south"
  east  "north to south"
  south "west to east"
}

# ============================================================================
# RTL pad order
# ============================================================================

set wrapper_cell {}
foreach path [glob -nocomplain [file join $rtl_dir gomera_pad_*.v]] {
  set text [read [open $path]]
  if {![regexp {module\s+(gomera_pad_\w+)} $text -> wrapper] || ![regexp {(sg13g2_IOPad\w+)\s+u_cell} $text -> cell]} {
    fail "no pad wrapper and kit cell in $path"
  }
  dict set wrapper_cell $wrapper $cell
}
if {[dict size $wrapper_cell] == 0} {
  fail "no pad wrappers in $rtl_dir"
}

set top_file [file join $rtl_dir gomera.v]
if {![file readable $top_file]} {
  fail "no $top_file"
}

set rtl_pads {}
set side ""
set pending ""
foreach line [split [read [open $top_file]] "\n"] {
  if {[regexp {^\s*//\s*(North|West|East|South) side} $line -> title]} {
    set side [string tolower $title]
    continue
  }
  if {[regexp {^\s*//\s*Core\s*$} $line]} {
    set side ""
    continue
  }
  if {[regexp {^\s*(gomera_pad_\w+)\s+(u_pad_\w+)\s*\((.*)$} $line -> wrapper instance rest]} {
    if {$side eq ""} {
      fail "$top_file: pad $instance outside a side section"
    }
    if {![dict exists $wrapper_cell $wrapper]} {
      fail "$top_file: $instance uses $wrapper, which is not a pad wrapper"
    }
    set kind [string range $wrapper [string length gomera_pad_] end]
    if {$kind in {vdd vss iovdd iovss}} {
      dict lappend rtl_pads $side [list $instance $kind [dict get $wrapper_cell $wrapper] $kind]
    } else {
      set pending [list $side $instance $kind [dict get $wrapper_cell $wrapper]]
    }
    continue
  }
  if {$pending ne "" && [regexp {^\s*\.pad\s*\(\s*([^)\s]+)\s*\)} $line -> port]} {
    lassign $pending pad_side instance kind cell
    dict lappend rtl_pads $pad_side [list $instance $port $cell $kind]
    set pending ""
  }
}

set rtl_count 0
foreach side $sides {
  if {![dict exists $rtl_pads $side]} {
    fail "$top_file: no pads on the $side side"
  }
  incr rtl_count [llength [dict get $rtl_pads $side]]
}

# ============================================================================
# Flow pinout
# ============================================================================

set pinout_file [file join $flow_dir gomera pinout.tcl]
if {![file readable $pinout_file]} {
  fail "no $pinout_file"
}
source $pinout_file

set mismatches {}
foreach side $sides {
  set flow_names [set pinout_$side]
  set rtl_names  {}
  foreach pad [dict get $rtl_pads $side] {
    lappend rtl_names [lindex $pad 1]
  }
  set position 0
  foreach flow_name $flow_names rtl_name $rtl_names {
    incr position
    if {$flow_name ne $rtl_name} {
      lappend mismatches "$side $position: $flow_name in the flow pinout, $rtl_name in the RTL"
    }
  }
}

# ============================================================================
# Database
# ============================================================================

if {![file readable $odb_file]} {
  fail "no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_y [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "pad [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # The side is the die edge nearest to the pad centre
  set distances [dict create west $x east [expr {$die_x - $x}] south $y north [expr {$die_y - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  switch $side {
    north - south { set key $x }
    west - east   { set key [expr {-$y}] }
  }

  set port ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set port [$bterm getName]
      }
    }
  }
  set instance [lindex [split [$inst getName] .] 0]
  dict lappend placed $side [list $key $instance $port [$master getName] $x $y]
}

set db_count 0
foreach side $sides {
  if {![dict exists $placed $side]} {
    fail "no pads on the $side side of the database"
  }
  dict set placed $side [lsort -real -index 0 [dict get $placed $side]]
  incr db_count [llength [dict get $placed $side]]
}

# ============================================================================
# Comparison
# ============================================================================

foreach side $sides {
  set rtl_list [dict get $rtl_pads $side]
  set db_list  [dict get $placed $side]
  if {[llength $rtl_list] != 17 || [llength $db_list] != 17} {
    lappend mismatches "$side side: [llength $rtl_list] pads in the RTL and [llength $db_list] in the database, expected 17"
  }
  set position 0
  foreach rtl_pad $rtl_list db_pad $db_list {
    incr position
    if {$rtl_pad eq "" || $db_pad eq ""} {
      continue
    }
    lassign $rtl_pad instance name cell kind
    lassign $db_pad key db_instance port db_cell
    if {$db_instance ne $instance} {
      lappend mismatches "$side $position: RTL $instance, database $db_instance"
    }
    if {$db_cell ne $cell} {
      lappend mismatches "$side $position: $instance is $cell in the RTL and $db_cell in the database"
    }
    if {$kind ni {vdd vss iovdd iovss} && $port ne $name} {
      lappend mismatches "$side $position: $instance drives port $port in the database, $name in the RTL"
    }
  }
}
if {$rtl_count != 68 || $db_count != 68} {
  lappend mismatches "$rtl_count pads in the RTL and $db_count in the database, expected 68"
}
if {[llength $mismatches]} {
  foreach mismatch $mismatches {
    puts "pinout: mismatch  $mismatch"
  }
  fail "[llength $mismatches] differences between the RTL, the flow pinout and the database"
}

# ============================================================================
# Pin data
# ============================================================================

# Board budget group and test-mode function of each signal. Each group's
# load and timing are given once, in the budget table of the document.
proc signal_data {port} {
  if {[regexp {^mem_data\[(\d+)\]$} $port -> bit]} {
    if {$bit <= 3} {
      return [list inout bus-data "scan in, chain $bit"]
    }
    if {$bit <= 7} {
      return [list inout bus-data "scan out, chain [expr {$bit - 4}]"]
    }
    return [list inout bus-data "not used"]
  }
  switch -glob -- $port {
    clk           { return {in clk "shift clock"} }
    rst_n         { return {in reset "held high"} }
    spi_sck       { return {in spi-clock "not used"} }
    spi_cs_n      { return {in spi-input "held low"} }
    spi_mosi      { return {in spi-input "not used"} }
    spi_miso      { return {out spi-output "not used"} }
    error_flag    { return {out status "not used"} }
    test_mode     { return {in test-mode "test_mode, high"} }
    scan_en       { return {in scan-enable "scan_en, high in shift"} }
    mem_clk       { return {out bus-clock "held low"} }
    mem_check*    { return {inout bus-data "not used"} }
    mem_addr* -
    mem_ce_n -
    mem_oe_n -
    mem_we_n      { return {out bus-output "not used"} }
  }
  fail "no pin data for port $port"
}

set supply_data {
  vdd   {"core, 1.2 V"}
  vss   {"core, 0 V"}
  iovdd {"I/O, 3.3 V"}
  iovss {"I/O, 0 V"}
}

# ============================================================================
# Document
# ============================================================================

set lines {}
proc emit {args} {
  foreach line $args {
    lappend ::lines $line
  }
}

proc group_digits {number} {
  regexp {^(\d+)(.*)$} $number -> whole rest
  while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
  return $whole$rest
}

proc cell_row {first args} {
  emit "   * - $first"
  foreach value $args {
    emit "     - $value"
  }
}

emit ".. Generated by scripts/pinout/pinout.tcl (make pinout) from the final" \
     "   database of $run_label. Do not edit by hand." \
     "" \
     "===================" \
     "Gomera-LSU pinout" \
     "===================" \
     "" \
     "1. Pad ring" \
     "============" \
     "" \
     "The die is [group_digits [format %.2f $die_x]] um square and carries 68 pads, 17 on each" \
     "side, in the order of the package pinout. This list was read from the final" \
     "database of $run_label and checked pad by pad against the pad instances of" \
     "the chip top and against the flow's pinout. Positions are counted in the" \
     "reading order of each side's table, and centres are those of the pad cells," \
     "in um from the south-west die corner." \
     "" \
     "The pads of each side are counted below." \
     "" \
     ".. list-table:: Pads by side" \
     "   :header-rows: 1" \
     ""
cell_row Side Signal "vdd and vss" "iovdd and iovss" Total
set totals {0 0 0 0}
foreach side $sides {
  set counts {0 0 0}
  foreach pad [dict get $rtl_pads $side] {
    switch [lindex $pad 3] {
      vdd - vss     { lset counts 1 [expr {[lindex $counts 1] + 1}] }
      iovdd - iovss { lset counts 2 [expr {[lindex $counts 2] + 1}] }
      default       { lset counts 0 [expr {[lindex $counts 0] + 1}] }
    }
  }
  lappend counts [llength [dict get $rtl_pads $side]]
  cell_row [dict get $side_title $side] {*}$counts
  set totals [lmap total $totals count $counts {expr {$total + $count}}]
}
cell_row Total {*}$totals
emit "" \
     "Signal pads are powered from both rails. Their drivers and receivers run on" \
     "iovdd (3.3 V), and their core side on vdd (1.2 V). The test-mode column" \
     "gives the use of each pad in scan shift, with ``test_mode`` and ``scan_en``" \
     "high." \
     ""

set section 2
foreach side $sides {
  set title "$section. [dict get $side_title $side] side"
  emit $title [string repeat = [string length $title]] ""
  emit "The pads of the [string tolower [dict get $side_title $side]] side are listed below from [dict get $side_order $side]." ""
  emit ".. list-table:: [dict get $side_title $side] side, [dict get $side_order $side]" \
       "   :header-rows: 1" \
       "   :widths: 6 16 20 8 18 14 12 12" \
       ""
  cell_row Position Pad "Pad cell" Direction "Test mode" "Board budget" Domain "Centre (um)"
  set position 1
  foreach pad [dict get $placed $side] rtl_pad [dict get $rtl_pads $side] {
    lassign $pad key instance port cell x y
    set kind [lindex $rtl_pad 3]
    set centre [format "%.1f, %.1f" $x $y]
    if {[dict exists $supply_data $kind]} {
      cell_row $position $kind "``$cell``" supply powered none [lindex [dict get $supply_data $kind] 0] $centre
    } else {
      lassign [signal_data $port] direction budget test
      cell_row $position "``$port``" "``$cell``" $direction $test $budget "I/O and core" $centre
    }
    incr position
  }
  emit ""
  incr section
}

set title "$section. Board load and timing"
emit $title [string repeat = [string length $title]] ""
emit "Every output drives 10 pF on the board, and board drivers give 1 ns edges." \
     "The budgets of the groups named in the side tables are listed below, at the" \
     "pins, as the chip constraints set them in the func and mbist modes. A figure" \
     "for an input is what the board must meet, and a figure for an output is what" \
     "the chip gives." \
     ""
emit ".. list-table:: Board budget groups" \
     "   :header-rows: 1" \
     "   :widths: 16 26 10 48" \
     ""
cell_row Group Pins Load Budget
cell_row clk "``clk``" "none" "7.5 ns period (40 ns in scan shift), with jitter inside the 225 ps setup and 50 ps hold uncertainty"
cell_row reset "``rst_n``" "none" "asynchronous, low for at least 40 ns with no SCK edge while low"
cell_row spi-clock "``spi_sck``" "none" "SPI clock, 100 ns period at least, asynchronous to ``clk``"
cell_row spi-input "``spi_cs_n``, ``spi_mosi``" "none" "changes after a falling ``spi_sck`` edge, valid at most 40 ns after it"
cell_row spi-output "``spi_miso``" "10 pF" "launched on the rising ``spi_sck`` edge, valid 45 ns before the host's next rising edge"
cell_row status "``error_flag``" "10 pF" "level, settles within two CLK periods (15 ns)"
cell_row test-mode "``test_mode``" "none" "static low in the application"
cell_row scan-enable "``scan_en``" "none" "static low in the application, and in shift it changes half a ``clk`` period after a rising edge"
cell_row bus-clock "``mem_clk``" "10 pF" "``clk`` divided by 3, 22.5 ns period, high for one CLK cycle, the reference of the bus budgets"
cell_row bus-output "``mem_addr[18:0]``, ``mem_ce_n``, ``mem_oe_n``, ``mem_we_n``" "10 pF" "valid 10 ns before the next ``mem_clk`` rising edge, held until that edge"
cell_row bus-data "``mem_data[15:0]``, ``mem_check[5:0]``" "10 pF" "as bus-output when written, and read data valid at most 12 ns after the ``mem_clk`` rising edge that samples the read and held until the next rising edge"
emit ""

set handle [open $out_file w]
puts -nonewline $handle [join $lines "\n"]
puts $handle ""
close $handle

puts "pinout: PASS  68 pads match the RTL and the flow pinout, written to $out_file"
