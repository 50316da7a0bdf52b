# ----------------------------------------------------------------------------
# global_route.tcl  Chip routing capacity and lane-edge diodes
# ----------------------------------------------------------------------------

source $::env(GOMERA_FLOW)/gomera/route_capacity.tcl

# ============================================================================
# Lane-edge diodes
# ============================================================================

# The lane's abstract carries no antenna values, so check_antennas can't see
# the gates behind its inputs or the driver behind its outputs. A diode is
# therefore placed beside every lane input pin and beside every top gate that
# a lane output drives, before global routing.
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set count  0

proc place_diode {block diode net x y} {
  upvar count count
  set inst [odb::dbInst_create $block $diode "lane_diode_$count"]
  incr count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gomera_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      place_diode $block $diode $net [$box xMin] [$box yMin]
      continue
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {![$sink isInputSignal] || [[$cell getMaster] getType] eq "BLOCK" || [[$cell getMaster] isPad]} {
        continue
      }
      set location [$cell getLocation]
      place_diode $block $diode $net [lindex $location 0] [lindex $location 1]
    }
  }
}

global_connect
detailed_placement
check_placement -verbose

puts "global_route: $count diodes at the lane edges"
