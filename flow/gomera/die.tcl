# ----------------------------------------------------------------------------
# die.tcl  Die and core outline from 53% utilization
# ----------------------------------------------------------------------------

# Standard-cell area of a block, without the buffers that the flow removes
# from the synthesized netlist right after this step.
proc synthesized_cell_area {block} {
  set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
      continue
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $micron2}]
  }
  return $area
}

set block   [ord::get_db_block]
set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# ============================================================================
# Area of all levels
# ============================================================================

set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_SYNTH_ODB)
set lane_area [synthesized_cell_area [[$lane_db getChip] getBlock]]
odb::dbDatabase_destroy $lane_db

set top_area  [synthesized_cell_area $block]
set lanes     0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {[$master getName] eq "gomera_lane"} {
    incr lanes
  } else {
    set sram_area [expr {$sram_area + [$master getWidth] * double([$master getHeight]) / $micron2}]
  }
}
if {$lanes != 3} {
  error "die.tcl: found $lanes lanes, expected 3"
}

# ============================================================================
# Outline
# ============================================================================

# The core is square, a whole number of 30.24 um steps (63 sites by 8 rows) on
# a side. The margin holds the seal ring offset and bond pads (140 um), the pad
# cells (180 um) and 60 um for the core ring and the pad routes. It is rounded
# up to whole rows, and the core's west edge to whole sites, so that the
# floorplan keeps the core square without snapping it.
#
# The die has stood at 2,517.48 um since the RTL freeze (specification,
# section 9.2), a core of 58 steps. An RTL change after the freeze moved the
# synthesized area by one step in run C7, so the core is now fixed and the
# utilization only reported.
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set total_area  [expr {$top_area + $lanes * $lane_area + $sram_area}]
set step        30.24
set core_side   [expr {58 * $step}]
set margin      [expr {ceil(380.0 / 3.78) * 3.78}]
set west        [expr {floor($margin / 0.48) * 0.48}]
set die_side    [expr {$core_side + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $west $margin [expr {$west + $core_side}] [expr {$margin + $core_side}]]

# The figures stay in the database for the floorplan check.
odb::dbDoubleProperty_create $block gomera_top_cell_area_um2  $top_area
odb::dbDoubleProperty_create $block gomera_lane_cell_area_um2 $lane_area
odb::dbDoubleProperty_create $block gomera_sram_area_um2      $sram_area
odb::dbDoubleProperty_create $block gomera_utilization_target $utilization

puts [format "die.tcl: top cells  %10.0f um2" $top_area]
puts [format "die.tcl: lane cells %10.0f um2 x %d" $lane_area $lanes]
puts [format "die.tcl: SRAMs      %10.0f um2" $sram_area]
puts [format "die.tcl: core       %10.2f um square, die %.2f um" $core_side $die_side]
puts [format "die.tcl: utilization %.1f%%" [expr {100.0 * $total_area / ($core_side * $core_side)}]]
