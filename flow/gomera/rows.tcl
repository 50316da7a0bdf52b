# ----------------------------------------------------------------------------
# rows.tcl  Row cuts around the macros
# ----------------------------------------------------------------------------

# Rows end at least 10 um from every lane and SRAM, which keeps standard cells
# out of the halos. The cut snaps to the 0.48 um site, so it asks for one site
# more across. Slivers under 20 um are dropped.
cut_rows -halo_width_x 10.48 -halo_width_y 10 -row_min_width 20

# Placement blockages over the halos too, since a row below a macro's corner
# can survive the cut and take a cell within 10 um of the macro.
set block  [ord::get_db_block]
set halo   [expr {int(10.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
