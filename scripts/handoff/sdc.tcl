# ----------------------------------------------------------------------------
# sdc.tcl  Constraints of one level and mode, as resolved
# ----------------------------------------------------------------------------

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# The constraints are read as sign-off reads them: mode set, tree built,
# from the project root, with every real clock propagated afterwards. The
# typical parasitics go in first, because the lane's port delays refer to
# the register nearest the mean clock arrival on the extracted wires.
read_spef $::env(HANDOFF_SPEF)
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
cd $::env(HANDOFF_ROOT)
source $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUTPUT)
