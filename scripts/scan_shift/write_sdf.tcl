# ----------------------------------------------------------------------------
# write_sdf.tcl  SDF of a final database at one corner
# ----------------------------------------------------------------------------

foreach library $::env(SDF_LIBERTY) {
  read_liberty $library
}
read_db $::env(SDF_ODB)

# The shift mode of the SDC gives the 10 pF pad loads and the tester's
# clock. The SPEF is read after the SDC, which sets loads on the ports.
set ::SIGNOFF_MODE shift
read_sdc $::env(SDF_SDC)
read_spef $::env(SDF_SPEF)
set_propagated_clock [all_clocks]

report_parasitic_annotation
write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_OUT)
