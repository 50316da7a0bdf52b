# ----------------------------------------------------------------------------
# rows.tcl  Row cuts around the macros
# ----------------------------------------------------------------------------

# Rows end at least 10 um from every lane and SRAM, which keeps standard cells
# out of the halos. The cut snaps to the 0.48 um site, so it asks for one site
# more across. Slivers under 20 um are dropped.
cut_rows -halo_width_x 10.48 -halo_width_y 10 -row_min_width 20
