# ----------------------------------------------------------------------------
# diodes.tcl  Antenna diodes where check_antennas can't see the gates
# ----------------------------------------------------------------------------

# The lane's abstract carries no antenna values, so the chip's check_antennas
# sees neither the gates behind a lane input nor the driver behind a lane
# output, and the lane's own check sees none of the chip's wire on its inputs.
# The SRAMs' own wire takes up to 41% of the limit, which the chip's repair
# leaves unmet on some nets. A driver or diode protects a gate only from the
# metal layer that joins them. So an sg13g2_antennanp is placed beside each
# such gate or pin, where a short wire on the lowest layers joins it:
#
#   lane   each gate input on a net of an input port, the clock too
#   chip   each signal input of a lane or SRAM, and each input of a chip
#          gate that a lane output drives
#
# The procedures are idempotent: a pin that already has a diode of its net
# within the radius gets no other, so that the ECO stage can run them after
# its repair, which may have put new gates on such nets.

set ::gomera_diode_master sg13g2_antennanp

# Diodes of the router's antenna repair (ANTENNA_*) and of this file
proc ::gomera_is_diode {inst} {
  string match -nocase *antenna* [[$inst getMaster] getName]
}

# The pins that need a diode beside them, as ITerms. level: lane or chip.
proc ::gomera_diode_targets {level} {
  set block   [ord::get_db_block]
  set targets {}
  if {$level eq "lane"} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![::gomera_is_diode [$iterm getInst]]} {
          lappend targets $iterm
        }
      }
    }
    return $targets
  }
  if {$level ne "chip"} {
    error "diodes.tcl: level $level, where lane or chip is known"
  }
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
# many it placed. The new cells sit on their targets and need legalization.
proc ::gomera_place_diodes {targets prefix gate_radius pin_radius} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::gomera_diode_master]
  if {$master eq "NULL"} {
    error "diodes.tcl: no master $::gomera_diode_master"
  }
  set index 0
  set count 0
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
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
  }
  return $count
}

# Distance from each target to the nearest diode of its net, in um, as
# {most mean count}; a target with no diode on its net is an error.
proc ::gomera_diode_reach {targets} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set most 0.0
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
    set most [expr {max($most, $best)}]
    set sum  [expr {$sum + $best}]
  }
  set count [llength $targets]
  list $most [expr {$count ? $sum / $count : 0.0}] $count
}
