# ----------------------------------------------------------------------------
# global_route.tcl  Chip routing capacity and lane-edge diodes
# ----------------------------------------------------------------------------

# ============================================================================
# Capacity
# ============================================================================

# With the floorplan's 0.65 on Metal2 and 0.5 on Metal3, global routing kept
# about 10,000 overflows in the voter channel and the I-cache rows after 50
# rounds, mostly on the vertical layers. Over the SRAM rows TopMetal1 is the
# only vertical layer left, so the top metals keep nearly all their tracks.
foreach {layer adjustment} {Metal2 0.45 Metal3 0.35 Metal4 0.10 Metal5 0.10 TopMetal1 0.05 TopMetal2 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Lane-edge diodes
# ============================================================================

# The lane's abstract carries no antenna values, so check_antennas can't see
# the gates behind its inputs or the driver behind its outputs. A diode is
# therefore placed beside every lane input pin and beside every top gate that
# a lane output drives, before global routing.
set block  [ord::get_db_block]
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
