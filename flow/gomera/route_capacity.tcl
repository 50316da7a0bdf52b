# ----------------------------------------------------------------------------
# route_capacity.tcl  Chip global-route capacity and SRAM covers
# ----------------------------------------------------------------------------

# ============================================================================
# Capacity
# ============================================================================

# With the floorplan's 0.65 on Metal2 and 0.5 on Metal3, global routing kept
# about 10,000 overflows in the voter channel and the I-cache rows after 50
# rounds, mostly on the vertical layers. Over the SRAM rows TopMetal1 is the
# only vertical layer left, so the top metals keep nearly all their tracks.
# TopMetal1 tracks lie 2.28 um apart while a wire and its space take 3.28 um,
# so a third of them is reserved.
foreach {layer adjustment} {Metal2 0.45 Metal3 0.35 Metal4 0.10 Metal5 0.10 TopMetal1 0.35 TopMetal2 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# SRAM covers
# ============================================================================

# The SRAMs leave gaps in their Metal2 and Metal4 obstructions, and their
# supplies run upright on Metal4 as pins. Global routing counted those gaps
# as tracks and sent the I-cache's tag and line nets across the I-cache data
# row on Metal4, where detailed routing kept about 150 shorts against VSS!
# and on TopMetal1 above it. Global routing therefore keeps 5% of Metal2 to
# Metal4 over each SRAM, apart from a 2 um strip along its pin edge, so that
# nets crossing a row are sent over TopMetal1 and TopMetal2 from the start.
# (An adjustment of 1.0 was ignored.) Detailed routing still sees the SRAMs'
# own obstructions only.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set covers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  # R0 brings the pins out on the south edge, MX on the north edge
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {$y1 - 2.0}]
  } else {
    set y0 [expr {$y0 + 2.0}]
  }
  foreach layer {Metal2 Metal3 Metal4} {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 0.95
    incr covers
  }
}
puts "global_route: $covers SRAM covers on Metal2 to Metal4"
