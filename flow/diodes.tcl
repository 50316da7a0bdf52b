# ----------------------------------------------------------------------------
# diodes.tcl  Antenna diodes where check_antennas can't see the gates
# ----------------------------------------------------------------------------

# The lane's abstract carries no antenna values, so the chip's check_antennas
# sees neither the gates behind a lane input nor the driver behind a lane
# output. The SRAMs' own wire takes up to 41% of the limit, which the chip's
# repair leaves unmet on some nets. A driver or diode protects a gate only
# from the metal layer that joins them. So the chip places an sg13g2_antennanp
# beside each signal input of a lane or SRAM and beside each chip gate that a
# lane output drives, where a short wire on the lowest layers joins it.
#
# The procedures are idempotent: a pin that already has a diode of its net
# within the radius gets no other. Repair after global routing splits nets
# with buffers, and a diode can end up on the driver's side: in run R21 the
# diode of u_core.u_lane2/rst_n did, and the GDS read 308 on Metal4 against
# 200. So the ECO stage runs them again after its own repair.

set ::gomera_diode_master sg13g2_antennanp

# Diodes of the router's antenna repair (ANTENNA_*) and of this file
proc ::gomera_is_diode {inst} {
  string match -nocase *antenna* [[$inst getMaster] getName]
}

# The pins that need a diode beside them, as ITerms
proc ::gomera_diode_targets {} {
  set block   [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
        continue
      }
      if {![$iterm isOutputSignal] || [$master getName] ne "gomera_lane"} {
        continue
      }
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        if {![$sink isInputSignal] || [[$cell getMaster] getType] eq "BLOCK"
            || [[$cell getMaster] isPad] || [::gomera_is_diode $cell]} {
          continue
        }
        lappend targets $sink
      }
    }
  }
  return $targets
}

# Centre of a target in database units: a macro pin's shape, else its cell
proc ::gomera_diode_anchor {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Places a diode at each target that has none of its net within reach
# (Manhattan, centre to centre): gate_radius um from a gate, pin_radius um
# from a macro pin, whose diode lands beyond the macro's halo. Returns how
# many it placed; ::gomera_new_diodes lists them. With room 1, a diode first
# makes room for itself (Room beside a target, below); else, and where that
# finds none, it sits on its target for legalization.
proc ::gomera_place_diodes {targets prefix gate_radius pin_radius {room 1}} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::gomera_diode_master]
  if {$master eq "NULL"} {
    error "diodes.tcl: no master $::gomera_diode_master"
  }
  set index 0
  set count 0
  set ::gomera_new_diodes {}
  set roomless {}
  if {$room} {
    ::gomera_index_rows
  }
  foreach iterm $targets {
    set net [$iterm getNet]
    lassign [::gomera_diode_anchor $iterm] x y
    set radius $gate_radius
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set radius $pin_radius
    }
    set reach [expr {round($radius * $micron)}]
    set covered 0
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![::gomera_is_diode $cell]} {
        continue
      }
      set box [$cell getBBox]
      set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
      set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$dx + $dy <= $reach} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    if {$room && ![::gomera_make_room $inst $x $y]} {
      lappend roomless $inst
    } else {
      $inst setPlacementStatus PLACED
    }
    [$inst findITerm A] connect $net
    lappend ::gomera_new_diodes $inst
    incr count
  }
  foreach inst $roomless {
    $inst setPlacementStatus PLACED
  }
  if {[llength $roomless] > 0} {
    puts "diodes.tcl: [llength $roomless] of $count diodes found no room beside their targets and are left to legalization"
  }
  return $count
}

# Distance from each target to the nearest diode of its net, in um, as
# {gate_most pin_most mean count}; a target with no diode on its net is an
# error.
proc ::gomera_diode_reach {targets} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set gate_most 0.0
  set pin_most  0.0
  set sum  0.0
  foreach iterm $targets {
    lassign [::gomera_diode_anchor $iterm] x y
    set best ""
    foreach other [[$iterm getNet] getITerms] {
      set cell [$other getInst]
      if {![::gomera_is_diode $cell]} {
        continue
      }
      set box [$cell getBBox]
      set d [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($micron)}]
      if {$best eq "" || $d < $best} {
        set best $d
      }
    }
    if {$best eq ""} {
      error "diodes.tcl: no diode on net [[$iterm getNet] getName] of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set pin_most [expr {max($pin_most, $best)}]
    } else {
      set gate_most [expr {max($gate_most, $best)}]
    }
    set sum  [expr {$sum + $best}]
  }
  set count [llength $targets]
  list $gate_most $pin_most [expr {$count ? $sum / $count : 0.0}] $count
}

# Fails where a diode lies further from its target than a gate_limit um
# (gates) or pin_limit um (macro pins); prints the distances.
proc ::gomera_diode_check {targets gate_limit pin_limit label} {
  lassign [::gomera_diode_reach $targets] gate_most pin_most mean count
  puts [format "%s: nearest diode of %d antenna targets at most %.1f um from a gate, %.1f um from a macro pin, %.1f um on average" \
    $label $count $gate_most $pin_most $mean]
  if {$gate_most > $gate_limit || $pin_most > $pin_limit} {
    error [format "%s: a diode lies %.1f um from its gate or %.1f um from its macro pin, against %g and %g" \
      $label $gate_most $pin_most $gate_limit $pin_limit]
  }
}

# ============================================================================
# Room beside a target
# ============================================================================

# Legalization alone places each new cell in the nearest free gap with every
# other cell held, and in a full region such a gap lies far off: on the
# routed lane a gap of three sites lay 42 um from the median input buffer.
# So a diode gets its room here: in the row of its target or one of the six
# rows above or below (a macro pin's rows lie beyond the macro's 10 um halo),
# within 25 um either side (a cell across the window's edge counts as inside
# it), the movable cells of a stretch between held ones are pushed apart
# just enough to open a gap of the diode's width, where it lies nearest the
# target. Fixed, locked and firm cells, macros and cells that drive a clock
# net hold their places. The pushed cells keep their order and move by whole
# sites. Where no stretch has the room, the diode stays on its target for
# legalization to place in the nearest free gap; the distance check that
# follows prints how far. The chip uses the room before global routing,
# while every cell is still free. On the routed lane it pushed 480 cells and
# rerouted 1,263 nets in the crowded region by its pins, and the ECO stage's
# setup fell from -0.023 to -0.616 ns, so the ECO stage places its diodes by
# legalization alone.
set ::gomera_room_rows  6
set ::gomera_room_reach 25.0

# Placed cells by the yMin of their row, built once per placement run
proc ::gomera_index_rows {} {
  set ::gomera_row_index {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    dict lappend ::gomera_row_index [[$inst getBBox] yMin] $inst
  }
}

proc ::gomera_row_cells {block row_box} {
  if {[dict exists $::gomera_row_index [$row_box yMin]]} {
    return [dict get $::gomera_row_index [$row_box yMin]]
  }
  return {}
}

proc ::gomera_is_held {inst} {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] eq "BLOCK"} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Opens a gap for the new cell diode nearest (x, y) and places it there;
# returns 1, or 0 where no stretch had the room.
proc ::gomera_make_room {diode x y} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set width  [[$diode getMaster] getWidth]
  set reach  [expr {round($::gomera_room_reach * $micron)}]
  set best   {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set height [expr {[$row_box yMax] - [$row_box yMin]}]
    set rise [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
    if {$rise > ($::gomera_room_rows + 0.5) * $height} {
      continue
    }
    set site [[$row getSite] getWidth]
    set lo [expr {max([$row_box xMin], $x - $reach)}]
    set hi [expr {min([$row_box xMax], $x + $reach)}]
    if {$hi - $lo < $width} {
      continue
    }
    # Cells of the window, in order; held cells and cells that reach out of
    # the window split it into stretches
    set cells {}
    foreach inst [::gomera_row_cells $block $row_box] {
      if {$inst eq $diode} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] <= $lo || [$box xMin] >= $hi} {
        continue
      }
      lappend cells [list [$box xMin] [$box xMax] $inst]
    }
    foreach cell $cells {
      set lo [expr {min($lo, [lindex $cell 0])}]
      set hi [expr {max($hi, [lindex $cell 1])}]
    }
    set cells [lsort -integer -index 0 $cells]
    set stretches {}
    set start $lo
    set movable {}
    foreach cell $cells {
      lassign $cell x0 x1 inst
      if {[::gomera_is_held $inst] || $x0 < $lo || $x1 > $hi || [[$inst getMaster] getHeight] != $height} {
        lappend stretches [list $start $x0 $movable]
        set start $x1
        set movable {}
      } else {
        lappend movable $cell
      }
    }
    lappend stretches [list $start $hi $movable]
    foreach stretch $stretches {
      lassign $stretch a b movable
      set used 0
      foreach cell $movable {
        incr used [expr {[lindex $cell 1] - [lindex $cell 0]}]
      }
      if {$b - $a - $used < $width} {
        continue
      }
      # Site-aligned gap positions, nearest the gate first
      set origin [$row_box xMin]
      set first [expr {$origin + int(ceil(($a - $origin) / double($site))) * $site}]
      for {set g $first} {$g + $width <= $b} {incr g $site} {
        set left_used 0
        set right_used 0
        foreach cell $movable {
          lassign $cell x0 x1
          if {($x0 + $x1) / 2 < $g + $width / 2} {
            incr left_used [expr {$x1 - $x0}]
          } else {
            incr right_used [expr {$x1 - $x0}]
          }
        }
        if {$left_used > $g - $a || $right_used > $b - $g - $width} {
          continue
        }
        set cost [expr {abs($g + $width / 2 - $x) + $rise}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $g $row $movable $width]
        }
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best cost g row movable width
  set row_box [$row getBBox]
  set left {}
  set right {}
  foreach cell $movable {
    lassign $cell x0 x1
    if {($x0 + $x1) / 2 < $g + $width / 2} {
      lappend left $cell
    } else {
      lappend right $cell
    }
  }
  set bound $g
  foreach cell [lreverse $left] {
    lassign $cell x0 x1 inst
    set new [expr {min($x0, $bound - ($x1 - $x0))}]
    if {$new != $x0} {
      lassign [$inst getLocation] lx ly
      $inst setLocation [expr {$lx + $new - $x0}] $ly
    }
    set bound $new
  }
  set bound [expr {$g + $width}]
  foreach cell $right {
    lassign $cell x0 x1 inst
    set new [expr {max($x0, $bound)}]
    if {$new != $x0} {
      lassign [$inst getLocation] lx ly
      $inst setLocation [expr {$lx + $new - $x0}] $ly
    }
    set bound [expr {$new + $x1 - $x0}]
  }
  $diode setOrient [$row getOrient]
  $diode setLocation $g [$row_box yMin]
  dict lappend ::gomera_row_index [$row_box yMin] $diode
  return 1
}
