# ----------------------------------------------------------------------------
# clock_tree.tcl  Chip clock trunk and register regions
# ----------------------------------------------------------------------------

set ::clock_buffer sg13g2_buf_16
set ::clock_step   350.0

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ============================================================================
# Floorplan
# ============================================================================

set ::clock_macros {}
set lanes_bottom inf
set lanes_left   inf
set sram_right   0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  lappend ::clock_macros $outline
  if {[[$inst getMaster] getName] eq "gomera_lane"} {
    set lanes_bottom [expr {min($lanes_bottom, [lindex $outline 1])}]
    set lanes_left   [expr {min($lanes_left, [lindex $outline 0])}]
  } else {
    set sram_right [expr {max($sram_right, [lindex $outline 2])}]
  }
}

# Channels are the horizontal gaps between macro rows that can hold a leaf
# cluster. The gap between two rows placed back to back is too thin.
set spans {}
foreach outline $::clock_macros {
  lappend spans [list [lindex $outline 1] [lindex $outline 3]]
}
set spans [lsort -real -index 0 $spans]
set channels {}
set floor [microns [$core yMin]]
foreach span $spans {
  lassign $span bottom top
  if {$bottom - $floor >= 40.0} {
    lappend channels [list $floor $bottom]
  }
  set floor [expr {max($floor, $top)}]
}
if {![llength $channels]} {
  error "clock_tree: no channel between the macro rows"
}

proc channel_of {y} {
  set best ""
  set distance inf
  foreach channel $::clock_channels {
    lassign $channel bottom top
    set gap [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0.0)}]
    if {$gap < $distance} {
      set distance $gap
      set best $channel
    }
  }
  return $best
}
set ::clock_channels $channels

# Clock nets are routed on Metal4 to TopMetal1. On the lower layers global
# routing sent the nets that cross the SRAM rows far round them, where
# TopMetal1 carries them straight over.
set tech [ord::get_db_tech]
$block setMinLayerForClock [[$tech findLayer Metal4] getRoutingLevel]
$block setMaxLayerForClock [[$tech findLayer TopMetal1] getRoutingLevel]

set ::clock_sram_right   $sram_right
set ::clock_lanes_bottom $lanes_bottom

proc band_of {x y} {
  if {$x > $::clock_sram_right && $y < $::clock_lanes_bottom} {
    return east
  }
  return [channel_of $y]
}

# Paths into the east side turn there first, the others run to the target's
# channel first.
proc manhattan_path {x0 y0 x1 y1} {
  if {[band_of $x1 $y1] eq "east"} {
    return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  }
  return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
}

proc path_length {points} {
  set length 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  return $length
}

# ============================================================================
# Buffer chains
# ============================================================================

proc inside_macro {x y} {
  foreach outline $::clock_macros {
    lassign $outline x0 y0 x1 y1
    if {$x > $x0 - 3.0 && $x < $x1 + 3.0 && $y > $y0 - 3.0 && $y < $y1 + 3.0} {
      return 1
    }
  }
  return 0
}

proc place_buffer {name x y} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffers go along the path at every step. One that would land on a macro is
# moved along the path to the macro's far side, so the wire crosses the row
# unbuffered on the upper metals.
proc build_chain {prefix source points} {
  set block [ord::get_db_block]
  set positions {}
  set travelled 0.0
  set next 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length == 0.0} {
      continue
    }
    while {$next <= $travelled + $length} {
      set fraction [expr {($next - $travelled) / $length}]
      set x [expr {$x0 + $fraction * ($x1 - $x0)}]
      set y [expr {$y0 + $fraction * ($y1 - $y0)}]
      if {[inside_macro $x $y]} {
        set next [expr {$next + 5.0}]
        continue
      }
      lappend positions [list $x $y]
      set next [expr {$next + $::clock_step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  lassign [lindex $points end] x y
  if {![llength $positions] || [lindex $positions end] ne [list $x $y]} {
    lappend positions [list $x $y]
  }

  set net $source
  set index 0
  foreach position $positions {
    set inst [place_buffer "${prefix}_$index" {*}$position]
    set output [odb::dbNet_create $block "${prefix}_net_$index"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set net $output
    incr index
  }
  return $net
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# ============================================================================
# Sinks
# ============================================================================

set pad  [$block findInst u_pad_clk.u_cell]
set root [[$pad findITerm p2c] getNet]
if {$root eq "NULL"} {
  error "clock_tree: clk pad drives no net"
}

# Lanes, SRAMs, clock gates and the SCK mux are hung on the built tree
# afterwards, each at its own depth, so they stay off the register regions.
set registers {}
set others    {}
set gated     {}
set total_x   0.0
set total_y   0.0
foreach pin [$root getITerms] {
  if {[$pin isOutputSignal]} {
    continue
  }
  set inst   [$pin getInst]
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && [$master findMTerm GCLK] eq "NULL" && [$master isSequential]} {
    lappend registers $pin
    lassign [inst_centre $inst] x y
    set total_x [expr {$total_x + $x}]
    set total_y [expr {$total_y + $y}]
    continue
  }
  lappend others $pin
  if {[$master getType] ne "BLOCK"} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend gated [[$output getNet] getName]
      }
    }
  }
}
if {![llength $registers]} {
  error "clock_tree: no register on [$root getName]"
}
set centre_x [expr {$total_x / [llength $registers]}]
set centre_y [expr {$total_y / [llength $registers]}]

# Registers are grouped by channel, or in the east beside the SRAM rows, and
# each group is cut into parts of at most 700 um along its length.
set span     700.0
set core_x   [microns [$core xMin]]
set core_y   [microns [$core yMin]]
set parts    [expr {int(ceil(([microns [$core xMax]] - $core_x) / $span))}]
set part     [expr {([microns [$core xMax]] - $core_x) / $parts}]
set ::clock_regions [dict create]
foreach pin $registers {
  lassign [inst_centre [$pin getInst]] x y
  if {$x > $sram_right && $y < $lanes_bottom} {
    set region east_[expr {int(($y - $core_y) / $part)}]
  } else {
    set region channel_[lsearch -exact $channels [channel_of $y]]_[expr {int(($x - $core_x) / $part)}]
  }
  dict lappend ::clock_regions $region $pin
}

# ============================================================================
# Trunk
# ============================================================================

# From the pad down the strip west of the lanes, east through the channel
# under them, and down to the channel that holds the register centroid
set strip_x [expr {([microns [$core xMin]] + $lanes_left) / 2.0}]
set top_y   [expr {[microns [$core yMax]] - 5.0}]
set under   [channel_of [expr {$lanes_bottom - 1.0}]]
set under_y [expr {([lindex $under 0] + [lindex $under 1]) / 2.0}]
set centre  [channel_of $centre_y]
set end_y   [expr {([lindex $centre 0] + [lindex $centre 1]) / 2.0}]

set ::clock_trunk [build_chain clock_trunk $root [list \
  [list $strip_x $top_y] [list $strip_x $under_y] [list $centre_x $under_y] [list $centre_x $end_y]]]
puts [format "clock_tree: trunk from (%.0f, %.0f) to (%.0f, %.0f) um" $strip_x $top_y $centre_x $end_y]

# ============================================================================
# Regions
# ============================================================================

# Each region gets its own chain from the nearest trunk buffer and its own
# tree, so that only the chains cross the macro rows.
set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    lappend taps [list [[$inst findITerm X] getNet] {*}[inst_centre $inst]]
  }
}

set ::clock_region_roots [dict create]
set clock_nets {}
dict for {region pins} $::clock_regions {
  set total_x 0.0
  set total_y 0.0
  foreach pin $pins {
    lassign [inst_centre [$pin getInst]] x y
    set total_x [expr {$total_x + $x}]
    set total_y [expr {$total_y + $y}]
  }
  set x [expr {$total_x / [llength $pins]}]
  set y [expr {$total_y / [llength $pins]}]
  if {![string match east_* $region]} {
    set channel [channel_of $y]
    set y [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
  }

  set source ""
  set nearest inf
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set gap [path_length [manhattan_path $tap_x $tap_y $x $y]]
    if {$gap < $nearest} {
      set nearest $gap
      set source $tap
    }
  }
  lassign $source net tap_x tap_y

  set net [build_chain clock_$region $net [manhattan_path $tap_x $tap_y $x $y]]
  move_pins $pins $net
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      dict set ::clock_region_roots $region [$pin getInst]
    }
  }
  lappend clock_nets [$net getName]
  puts [format "clock_tree: region %-11s %4d registers, root at (%4.0f, %4.0f) um, %3.0f um from the trunk" \
    $region [llength $pins] $x $y $nearest]
}

# The rest wait on a net without a driver, so that the tree builder sees no
# long wire to repair on the trunk.
set ::clock_parked [odb::dbNet_create $block clock_parked]
$::clock_parked setSigType CLOCK
move_pins $others $::clock_parked

# ============================================================================
# Tree builder
# ============================================================================

# Only the region and gated nets are listed, so the trunk and the chains are
# kept as placed. The tree builder splits the list at spaces and takes each
# name as it stands in the database, escapes included. Repair after the tree
# stopped on ODB-0445 (no undo for a non-default rule) in a floorplan trial,
# so the tree's nets keep the default rule.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join [concat $clock_nets $gated] " "]]
