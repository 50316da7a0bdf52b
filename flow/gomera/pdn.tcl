# ----------------------------------------------------------------------------
# pdn.tcl  Chip power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core ring and straps
# ============================================================================

# The ring lies wholly on TopMetal2. pdngen drops every TopMetal2 strap that
# is extended into a ring on the same layer, and cannot take the outer net
# across the inner ring line, so the TopMetal2 straps stop at their last via
# here. Their ends, the TopMetal1 jumpers under the inner line and the pad
# straps are drawn after pdngen by pdn_ring.tcl. The 15 um core offset leaves
# room on the east side for the jumper vias between the last TopMetal1 strap
# and the inner line. The ring lines are 10 um wide, so TM2.bR asks 5 um
# between them. The straps stay at 5 um, below the width where that rule
# starts.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers TopMetal2 -widths 10.0 -spacings 5.0 -core_offsets 15.0

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
# VDD and VSS straps alternate every 37.8 um. The TopMetal2 set is centred
# in the core height, so that the outer straps keep more than 5 um from the
# 10 um ring lines beyond the core edge (TM2.bR).
set block       [ord::get_db_block]
set core        [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double([$block getDbUnitsPerMicron])}]
set tm2_offset  [expr {($core_height - floor(($core_height - 5.0) / 37.8) * 37.8) / 2.0}]

add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset $tm2_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAMs
# ============================================================================

# The macros block Metal1 to Metal4 and bring their supplies out as upright
# Metal4 stripes, VDD! in one third of the height and VDDARRAY! in the rest.
# Metal5 straps 10 um apart cross both parts and rise to TopMetal1.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && $master ni $srams} {
    lappend srams $master
  }
}

define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo 2.0

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ============================================================================
# Lanes
# ============================================================================

# A lane brings its supplies out as TopMetal1 straps, which the core straps
# join from TopMetal2 above it.
define_pdn_grid -name lane -macro -cells gomera_lane -voltage_domains CORE

add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
