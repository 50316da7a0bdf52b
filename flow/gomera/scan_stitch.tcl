# ----------------------------------------------------------------------------
# scan_stitch.tcl  Chip scan chains through the lanes
# ----------------------------------------------------------------------------

source $::env(GOMERA_FLOW)/scan.tcl

set block [ord::get_db_block]

# The pad cell on a port.
proc pad_of {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  error "scan_stitch.tcl: no pad on $port"
}

proc input_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# ============================================================================
# Chain ends
# ============================================================================

# In test mode mem_data[3:0] feed chains 0 to 3 and mem_data[7:4] show their
# outputs. Chains 0 to 2 enter through lane 0 to 2, and the lane's own scan
# output then runs on through the top flops that this script adds behind it.
set enable    [[[pad_of $block scan_en] findITerm p2c] getNet]
set test_mode [[[pad_of $block test_mode] findITerm p2c] getNet]

set lane_outputs {}
foreach k {0 1 2} {
  set lane ""
  foreach inst [$block getInsts] {
    if {"u_lane$k" in [split [$inst getName] "./"] && [[$inst getMaster] getType] eq "BLOCK"} {
      set lane $inst
    }
  }
  lappend lane_outputs [[$lane findITerm scan_out] getNet]
}
set chain3_input [[[pad_of $block {mem_data[3]}] findITerm p2c] getNet]

# ============================================================================
# Balance
# ============================================================================

# Each chain should hold a quarter of all flops. Chains 0 to 2 take top flops
# from the north, split west to east to follow the lanes, and chain 3 takes
# the rest.
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_SYNTH_ODB)
set lane_flops 0
foreach inst [[[$lane_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr lane_flops
  }
}
odb::dbDatabase_destroy $lane_db

set top_flops [scan_order [scan_flops]]
set count     [llength $top_flops]
set share     [expr {max(0, min($count / 3, round((3 * $lane_flops + $count) / 4.0 - $lane_flops)))}]

set north [lrange $top_flops 0 [expr {3 * $share - 1}]]
set by_x {}
foreach inst $north {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set north [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]

set chains {}
foreach k {0 1 2} {
  lappend chains [scan_order [lrange $north [expr {$k * $share}] [expr {($k + 1) * $share - 1}]]]
}
lappend chains [lrange $top_flops [expr {3 * $share}] end]

# A synchronizer's first stage may go metastable in capture, so no chain
# ends on one.
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [string match *stage1* [[lindex $chain $last] getName]]} {
    incr last -1
  }
  if {$last >= 0} {
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  }
  lappend ordered $chain
}
set chains $ordered

# ============================================================================
# Stitch
# ============================================================================

foreach k {0 1 2} {
  set chain [lindex $chains $k]
  if {![llength $chain]} {
    continue
  }
  set lane_output [lindex $lane_outputs $k]
  set sinks [input_sinks $lane_output]
  set last [scan_stitch $chain $enable $lane_output]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $last
  }
}

# Chain 3's output has no net of its own in the netlist, since its mux input
# is a constant. A mux in front of the mem_data[7] pad selects it in test mode.
set chain3 [lindex $chains 3]
set last   [scan_stitch $chain3 $enable $chain3_input]
set c2p    [[pad_of $block {mem_data[7]}] findITerm c2p]
set bus    [$c2p getNet]
set mux    [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] u_scan_out3_mux]
set muxed  [odb::dbNet_create $block scan_out3_mux]
$c2p disconnect
$c2p connect $muxed
[$mux findITerm A0] connect $bus
[$mux findITerm A1] connect $last
[$mux findITerm S]  connect $test_mode
[$mux findITerm X]  connect $muxed

scan_repair_ties

# The floorplan check reads the lane's share back from the database.
odb::dbIntProperty_create $block gomera_lane_scan_flops $lane_flops

foreach k {0 1 2 3} {
  set top [llength [lindex $chains $k]]
  set total [expr {$k < 3 ? $top + $lane_flops : $top}]
  puts "scan_stitch: chain $k holds $total flops ($top on the top)"
}

# The lanes fill the core below the north pads, so a buffer on a north pad's
# core net lands outside any row, and legalization stops (DPL-0036 on a
# capacitance buffer of spi_cs_n). The single-load nets of the north control
# pads stay as they are, once the chains have taken spi_miso. scan_en and
# test_mode keep their buffer trees.
#
# test_mode fans out to 16 cells, and with all of them on the pad's own net
# its p2c pin read 1.63 ns of slew against 1.2 in run C7. One buffer at the
# sinks' centre takes them over, and the pad drives only the wire across the
# lanes.
set test_mode_net [[[pad_of $block test_mode] findITerm p2c] getNet]
set sum_x 0
set sum_y 0
set sinks [input_sinks $test_mode_net]
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] test_mode_buffer]
set buffered [odb::dbNet_create $block test_mode_buffered]
$buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
$buffer setPlacementStatus PLACED
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $buffered
}
[$buffer findITerm A] connect $test_mode_net
[$buffer findITerm X] connect $buffered
global_connect

# The north output pads' nets are held too, so each is driven by an
# sg13g2_buf_16 placed at its core driver. Held unbuffered, the error_flag
# net ran from a single flop across the lanes (run C8: 338 fF, 2.911 ns at
# the pad's c2p pin).
foreach name $::env(GOMERA_NORTH_NETS) {
  set pad [$block findInst u_pad_$name.u_cell]
  set c2p [expr {$pad eq "NULL" ? "NULL" : [$pad findITerm c2p]}]
  if {$c2p eq "NULL" || [$c2p getNet] eq "NULL"} {
    continue
  }
  set net [$c2p getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan_stitch.tcl: no driver on the core net of u_pad_$name.u_cell"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_pad_buffer]
  set output [odb::dbNet_create $block ${name}_pad_net]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  $c2p disconnect
  $c2p connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  puts "scan_stitch.tcl: ${name}_pad_buffer at [[$driver getInst] getName]"
}
global_connect

foreach name $::env(GOMERA_NORTH_NETS) {
  set pad [$block findInst u_pad_$name.u_cell]
  if {$pad eq "NULL"} {
    error "scan_stitch.tcl: no pad u_pad_$name.u_cell"
  }
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 1
    }
  }
}
