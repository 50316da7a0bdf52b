# ----------------------------------------------------------------------------
# global_route.tcl  Chip routing capacity and macro-edge diodes
# ----------------------------------------------------------------------------

source $::env(GOMERA_FLOW)/gomera/route_capacity.tcl

# ============================================================================
# Diodes at the macro edges
# ============================================================================

# A diode beside every signal input of a lane or SRAM and beside every chip
# gate that a lane output drives, before global routing (flow/diodes.tcl).
# Lane pins keep the names of earlier runs' diodes.
source $::env(GOMERA_FLOW)/diodes.tcl

set lane_targets {}
set sram_targets {}
foreach iterm [::gomera_diode_targets] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne "gomera_lane"} {
    lappend sram_targets $iterm
  } else {
    lappend lane_targets $iterm
  }
}
set lane_count [::gomera_place_diodes $lane_targets lane_diode 8 40]
set sram_count [::gomera_place_diodes $sram_targets sram_diode 8 40]

global_connect
detailed_placement
check_placement -verbose

puts "global_route: $lane_count diodes at the lane edges, $sram_count at the SRAM inputs"
::gomera_diode_check [concat $lane_targets $sram_targets] 30 100 global_route
