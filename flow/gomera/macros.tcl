# ----------------------------------------------------------------------------
# macros.tcl  Lane and SRAM placement along the data flow
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The one macro whose hierarchical name holds this instance name.
proc find_macro {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    if {$name in [split [$inst getName] "./"]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: [llength $found] macros named $name"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[$master getDb] getDbuPerMicron])}]
}

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[$master getDb] getDbuPerMicron])}]
}

# ============================================================================
# Stack
# ============================================================================

# From north to south: the lanes, the voter channel, the I-cache data row
# facing down, the I-cache channel, the tag row facing up, the way 0 row
# facing down, the LSU channel and the way 1 row facing up on the south edge.
# Channel heights are minimums and share whatever height is left.
#
# Nets that cross a row, from the I-cache and the LSU to the lanes, find no
# vertical layer over an SRAM in global routing. With 10 um between the two
# macros of a row, run C6 routed them round the west end of the row (an
# I-cache return net of 190 um took 1,350 um and read 4.9 ns of slew), so
# the macros of each row stand 90 um apart, which leaves about 250 vertical
# tracks on Metal2 and Metal4 through every row.
set edge_halo    10.0
set back_to_back 20.0
set row_gap      90.0
set lane_gap     25.0
set channels     {voter 130.0 icache 120.0 lsu 150.0}

set lanes        [lmap name {u_lane0 u_lane1 u_lane2} {find_macro $block $name}]
set icache_data  [lmap name {u_icache_data_b0 u_icache_data_b1} {find_macro $block $name}]
set tags         [lmap name {u_icache_tag u_dcache_tag} {find_macro $block $name}]
set way0         [lmap name {u_dcache_data_w0b0 u_dcache_data_w0b1} {find_macro $block $name}]
set way1         [lmap name {u_dcache_data_w1b0 u_dcache_data_w1b1} {find_macro $block $name}]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]

set lane_height [macro_height [lindex $lanes 0]]
set sram_height [macro_height [lindex $way0 0]]
set fixed [expr {2 * $edge_halo + $back_to_back + $lane_height + 4 * $sram_height}]
set slack [expr {$core_y1 - $core_y0 - $fixed - [tcl::mathop::+ {*}[dict values $channels]]}]
if {$slack < 0} {
  error [format "macros.tcl: the stack is %.1f um taller than the core" [expr {-$slack}]]
}
set channel_sum [tcl::mathop::+ {*}[dict values $channels]]
dict for {name height} $channels {
  dict set channels $name [expr {$height + $slack * $height / $channel_sum}]
}

# ============================================================================
# Placement
# ============================================================================

# Positions snap to the site and row grid of the core.
proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Places a row of macros from x to the east, with its south edge at y.
proc place_row {insts x y orientation gap origin} {
  lassign $origin origin_x origin_y
  foreach inst $insts {
    set location [list [snap $x $origin_x 0.48] [snap $y $origin_y 3.78]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation
    set x [expr {$x + [macro_width $inst] + $gap}]
  }
}

set origin [list $core_x0 $core_y0]

set lanes_width [expr {3 * [macro_width [lindex $lanes 0]] + 2 * $lane_gap}]
set lanes_x [expr {($core_x0 + $core_x1 - $lanes_width) / 2}]
set lanes_y [expr {$core_y1 - $edge_halo - $lane_height}]
place_row $lanes $lanes_x $lanes_y R0 $lane_gap $origin

set west [expr {$core_x0 + $edge_halo}]
set y [expr {$lanes_y - [dict get $channels voter] - $sram_height}]
place_row $icache_data $west $y R0 $row_gap $origin

set y [expr {$y - [dict get $channels icache] - $sram_height}]
place_row $tags $west $y MX $row_gap $origin

set y [expr {$y - $back_to_back - $sram_height}]
place_row $way0 $west $y R0 $row_gap $origin

set y [expr {$core_y0 + $edge_halo}]
place_row $way1 $west $y MX $row_gap $origin

foreach inst [concat $lanes $icache_data $tags $way0 $way1] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros.tcl: %-40s %-3s (%8.2f %8.2f) (%8.2f %8.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
