# ----------------------------------------------------------------------------
# pdn_ring.tcl  Core ring joins drawn after pdngen
# ----------------------------------------------------------------------------

# The flow sources this hook inside a proc, so the names that the procs
# below share are declared global.
global block topmetal1 topvia2 topmetal2 topvia2_rule cut_size cut_space cut_margin pad_strap scan_step

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set topmetal1 [$tech findLayer TopMetal1]
set topvia2   [$tech findLayer TopVia2]
set topmetal2 [$tech findLayer TopMetal2]

# The arrays name the kit's TopVia2 rule, so that DEF readers see them as
# generated vias between TopMetal1 and TopMetal2.
set topvia2_rule ""
foreach rule [$tech getViaGenerateRules] {
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    if {[[$rule getViaLayerRule $index] getLayer] eq $topvia2} {
      set topvia2_rule $rule
    }
  }
}
if {$topvia2_rule eq ""} {
  error "pdn_ring.tcl: the technology has no TopVia2 generate rule"
}

# Kit rules and pad strap sizes, in um
set rules {
  tm1_space   1.64
  tm2_space   2.0
  cut_size    0.9
  cut_space   1.06
  cut_margin  0.5
  pad_strap   20.0
  pad_margin  2.0
  scan_step   0.5
}
dict for {name value} $rules {
  set $name [expr {round($value * $dbu)}]
}

proc ring_error {message} {
  error "pdn_ring.tcl: $message"
}

proc cut_count {span} {
  expr {($span - 2 * $::cut_margin + $::cut_space) / ($::cut_size + $::cut_space)}
}

proc via_span {cuts} {
  expr {$cuts * $::cut_size + ($cuts - 1) * $::cut_space + 2 * $::cut_margin}
}

proc overlaps {a0 a1 b0 b1} {
  expr {$a0 < $b1 && $b0 < $a1}
}

# TopVia2 arrays, one master per size
proc place_vias {swire rows cols x y} {
  set name topvia2_${rows}x${cols}
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::new_dbViaParams]
    $params setBottomLayer $::topmetal1
    $params setCutLayer    $::topvia2
    $params setTopLayer    $::topmetal2
    $params setXCutSize    $::cut_size
    $params setYCutSize    $::cut_size
    $params setXCutSpacing $::cut_space
    $params setYCutSpacing $::cut_space
    foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
      $params set$side $::cut_margin
    }
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule $::topvia2_rule
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via $x $y STRIPE
}

proc place_rect {swire layer x0 y0 x1 y1} {
  odb::dbSBox_create $swire $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
}

# ============================================================================
# Ring lines and straps
# ============================================================================

set core [$block getCoreArea]

set tm1_boxes {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set lines {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq $topmetal1} {
        lappend tm1_boxes [list $name {*}$rect]
      } elseif {$layer eq $topmetal2 && [$box getWireShapeType] eq "RING"} {
        lappend lines $rect
      } elseif {$layer eq $topmetal2 && [$box getDX] > [$box getDY]} {
        lappend straps $rect
      }
    }
  }

  set ring [dict create]
  foreach rect $lines {
    lassign $rect x0 y0 x1 y1
    if {$x1 - $x0 < $y1 - $y0} {
      dict set ring [expr {$x1 < [$core xMin] ? "west" : "east"}] $rect
    } else {
      dict set ring [expr {$y1 < [$core yMin] ? "south" : "north"}] $rect
    }
  }
  if {[dict size $ring] != 4} {
    ring_error "$name has [dict size $ring] TopMetal2 ring sides, not 4"
  }
  dict set rings  $name $ring
  dict set strips $name $straps
  dict set swires $name [odb::dbSWire_create $net ROUTED]
}

if {[lindex [dict get $rings VSS west] 0] > [lindex [dict get $rings VDD west] 0]} {
  set inner VSS
  set outer VDD
} else {
  set inner VDD
  set outer VSS
}

# ============================================================================
# Strap ends
# ============================================================================

# The inner net's straps run into its own ring line. The outer net's straps
# stop a TM2.b space short of the inner line and pass under it on a TopMetal1
# jumper, with TopVia2 at both ends.
foreach {x0 y0 x1 y1} [concat {*}[dict get $strips $inner]] {
  set swire [dict get $swires $inner]
  place_rect $swire $topmetal2 [lindex [dict get $rings $inner west] 0] $y0 $x0 $y1
  place_rect $swire $topmetal2 $x1 $y0 [lindex [dict get $rings $inner east] 2] $y1
}

set jumpers 0
set rows [cut_count [expr {[lindex [lindex [dict get $strips $outer] 0] 3] - [lindex [lindex [dict get $strips $outer] 0] 1]}]]
foreach {x0 y0 x1 y1} [concat {*}[dict get $strips $outer]] {
  set swire [dict get $swires $outer]
  set y     [expr {($y0 + $y1) / 2}]

  foreach side {west east} toward {1 -1} {
    lassign [dict get $rings $outer $side] line_x0 _ line_x1
    lassign [dict get $rings $inner $side] inner_x0 _ inner_x1
    set line_cols [cut_count [expr {$line_x1 - $line_x0}]]

    if {$toward > 0} {
      set stub_end  [expr {$inner_x1 + $tm2_space}]
      set strap_end $x0
      set line_edge $line_x0
    } else {
      set stub_end  [expr {$inner_x0 - $tm2_space}]
      set strap_end $x1
      set line_edge $line_x1
    }

    # The jumper must end a TM1.b space short of the nearest core TopMetal1
    # strap of the other net, which lies close to the east edge of the core.
    set limit $strap_end
    foreach entry $tm1_boxes {
      lassign $entry box_net bx0 by0 bx1 by1
      if {$box_net eq $outer || ![overlaps $by0 $by1 [expr {$y0 - $tm1_space}] [expr {$y1 + $tm1_space}]]} {
        continue
      }
      if {$toward > 0 && $bx0 >= $stub_end} {
        set limit [expr {min($limit, $bx0 - $tm1_space)}]
      } elseif {$toward < 0 && $bx1 <= $stub_end} {
        set limit [expr {max($limit, $bx1 + $tm1_space)}]
      } elseif {[overlaps $bx0 $bx1 [expr {min($line_edge, $stub_end)}] [expr {max($line_edge, $stub_end)}]]} {
        ring_error "$box_net TopMetal1 at ([expr {$bx0 / double($dbu)}], [expr {$by0 / double($dbu)}]) lies under a $outer jumper"
      }
    }
    set cols [expr {min($line_cols, [cut_count [expr {abs($limit - $stub_end)}]])}]
    if {$cols < 1} {
      ring_error "no room for TopVia2 at the $side end of the $outer strap at y [expr {$y / double($dbu)}]"
    }
    set jumper_end [expr {$stub_end + $toward * [via_span $cols]}]

    place_rect  $swire $topmetal2 $stub_end $y0 $strap_end $y1
    place_rect  $swire $topmetal1 $line_edge $y0 $jumper_end $y1
    place_vias  $swire $rows $line_cols [expr {($line_x0 + $line_x1) / 2}] $y
    place_vias  $swire $rows $cols [expr {($stub_end + $jumper_end) / 2}] $y
    lappend tm1_boxes [list $outer [expr {min($line_edge, $jumper_end)}] $y0 [expr {max($line_edge, $jumper_end)}] $y1]
    incr jumpers
  }
}

# ============================================================================
# Pad connections
# ============================================================================

# Every pad takes one strap of each net from its core supply rails (TopMetal1
# in the pad), the outer net on TopMetal2 with TopVia2 onto the rail, the
# inner net on TopMetal1 from the rail to TopVia2 under its own ring line. A
# pad that brings the outer net up to TopMetal2 over its rail (the Vdd pad)
# is joined by overlap alone, because new cuts beside its own TopVia2 could
# merge with them.

# A supply pin of the pads also has a port at the bond pad edge, so the rail
# is the port nearest the core.
proc pad_rail {master pin_name layer} {
  set rail {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer && [$box getDY] < [$box getDX]
          && ($rail eq "" || [$box yMin] > [lindex $rail 1])} {
        set rail [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rail
}

# First free window of the strap width along a pad, nearest its middle
proc pad_window {first last blocked} {
  set middle [expr {($first + $last - $::pad_strap) / 2}]
  set best {}
  for {set start $first} {$start + $::pad_strap <= $last} {incr start $::scan_step} {
    set free 1
    foreach {b0 b1} $blocked {
      if {[overlaps $start [expr {$start + $::pad_strap}] $b0 $b1]} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($start - $middle) < abs($best - $middle))} {
      set best $start
    }
  }
  return $best
}

set pads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match PAD_* [$master getType]] || [$master getType] eq "PAD_SPACER"} {
    continue
  }
  set outer_rail [pad_rail $master [string tolower $outer] $topmetal1]
  set inner_rail [pad_rail $master [string tolower $inner] $topmetal1]
  if {$outer_rail eq "" || $inner_rail eq ""} {
    continue
  }
  set outer_patch [pad_rail $master [string tolower $outer] $topmetal2]
  if {$outer_patch ne "" && ![overlaps [lindex $outer_patch 1] [lindex $outer_patch 3] [lindex $outer_rail 1] [lindex $outer_rail 3]]} {
    set outer_patch {}
  }

  set box [$inst getBBox]
  if {[$box xMax] <= [$core xMin]} {
    set side west
  } elseif {[$box xMin] >= [$core xMax]} {
    set side east
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }

  # Depth is measured from the outer edge of the pad toward the core
  if {$side in {west east}} {
    set pad_first [$box yMin]
    set pad_last  [$box yMax]
  } else {
    set pad_first [$box xMin]
    set pad_last  [$box xMax]
  }
  switch $side {
    west  { set base [$box xMin]; set sign  1 }
    south { set base [$box yMin]; set sign  1 }
    east  { set base [$box xMax]; set sign -1 }
    north { set base [$box yMax]; set sign -1 }
  }
  set depth_of [list apply {{base sign d} {expr {$base + $sign * $d}}} $base $sign]

  set outer_line [dict get $rings $outer $side]
  set inner_line [dict get $rings $inner $side]
  if {$side in {west east}} {
    set outer_far [expr {$sign > 0 ? [lindex $outer_line 2] : [lindex $outer_line 0]}]
    set inner_far [expr {$sign > 0 ? [lindex $inner_line 2] : [lindex $inner_line 0]}]
    set inner_mid [expr {([lindex $inner_line 0] + [lindex $inner_line 2]) / 2}]
    set inner_cuts [cut_count [expr {[lindex $inner_line 2] - [lindex $inner_line 0]}]]
    set line_first [lindex $inner_line 1]
    set line_last  [lindex $inner_line 3]
  } else {
    set outer_far [expr {$sign > 0 ? [lindex $outer_line 3] : [lindex $outer_line 1]}]
    set inner_far [expr {$sign > 0 ? [lindex $inner_line 3] : [lindex $inner_line 1]}]
    set inner_mid [expr {([lindex $inner_line 1] + [lindex $inner_line 3]) / 2}]
    set inner_cuts [cut_count [expr {[lindex $inner_line 3] - [lindex $inner_line 1]}]]
    set line_first [lindex $inner_line 0]
    set line_last  [lindex $inner_line 2]
  }
  set first [expr {max($pad_first, $line_first) + $pad_margin}]
  set last  [expr {min($pad_last, $line_last) - $pad_margin}]

  # Inner net, clear of every TopMetal1 shape across its path
  set inner_near [{*}$depth_of [lindex $inner_rail 1]]
  set blocked {}
  foreach entry $tm1_boxes {
    lassign $entry _ bx0 by0 bx1 by1
    if {$side in {west east}} {
      set across [list $bx0 $bx1]
      set span   [list [expr {$by0 - $tm1_space}] [expr {$by1 + $tm1_space}]]
    } else {
      set across [list $by0 $by1]
      set span   [list [expr {$bx0 - $tm1_space}] [expr {$bx1 + $tm1_space}]]
    }
    if {[overlaps {*}$across [expr {min($inner_near, $inner_far)}] [expr {max($inner_near, $inner_far)}]]} {
      lappend blocked {*}$span
    }
  }
  set inner_start [pad_window $first $last $blocked]
  if {$inner_start eq ""} {
    ring_error "no free TopMetal1 window for $inner on [$inst getName]"
  }
  set inner_end [expr {$inner_start + $pad_strap}]

  # Outer net, beside the inner strap and on the pad's own TopMetal2 if any
  set outer_first $first
  set outer_last  $last
  if {$outer_patch ne ""} {
    lassign $outer_patch px0 _ px1 _
    set outer_first [expr {max($first, $pad_first + $px0, $pad_last - $px1)}]
    set outer_last  [expr {min($last, $pad_first + $px1, $pad_last - $px0)}]
  }
  set outer_start [pad_window $outer_first $outer_last \
                     [list [expr {$inner_start - $pad_margin}] [expr {$inner_end + $pad_margin}]]]
  if {$outer_start eq ""} {
    ring_error "no free TopMetal2 window for $outer on [$inst getName]"
  }
  set outer_end  [expr {$outer_start + $pad_strap}]
  set outer_near [{*}$depth_of [lindex $outer_rail 1]]

  set outer_swire [dict get $swires $outer]
  set inner_swire [dict get $swires $inner]
  set along_cuts  [cut_count $pad_strap]
  set rail_cuts   [cut_count [expr {[lindex $outer_rail 3] - [lindex $outer_rail 1]}]]
  set rail_mid    [{*}$depth_of [expr {([lindex $outer_rail 1] + [lindex $outer_rail 3]) / 2}]]
  set outer_mid   [expr {($outer_start + $outer_end) / 2}]
  set inner_along [expr {($inner_start + $inner_end) / 2}]

  if {$side in {west east}} {
    place_rect $outer_swire $topmetal2 $outer_near $outer_start $outer_far $outer_end
    place_rect $inner_swire $topmetal1 $inner_near $inner_start $inner_far $inner_end
    place_vias $inner_swire $along_cuts $inner_cuts $inner_mid $inner_along
    if {$outer_patch eq ""} {
      place_vias $outer_swire $along_cuts $rail_cuts $rail_mid $outer_mid
    }
  } else {
    place_rect $outer_swire $topmetal2 $outer_start $outer_near $outer_end $outer_far
    place_rect $inner_swire $topmetal1 $inner_start $inner_near $inner_end $inner_far
    place_vias $inner_swire $inner_cuts $along_cuts $inner_along $inner_mid
    if {$outer_patch eq ""} {
      place_vias $outer_swire $rail_cuts $along_cuts $outer_mid $rail_mid
    }
  }
  incr pads
}

if {$jumpers == 0 || $pads == 0} {
  ring_error "$jumpers jumpers and $pads pads joined"
}
puts "pdn_ring.tcl: $jumpers $outer jumpers under the $inner ring line, $pads pads joined on both nets"
