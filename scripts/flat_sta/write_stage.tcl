# ----------------------------------------------------------------------------
# write_stage.tcl  Netlist and placement parasitics of a chip stage
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "flat_sta: FAIL  $message"
  exit 1
}

foreach name {FLAT_ODB FLAT_LIBERTY FLAT_RC FLAT_NETLIST FLAT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_db $::env(FLAT_ODB)
source $::env(FLAT_RC)

# Placement estimates stand in for the routed SPEF
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
write_verilog $::env(FLAT_NETLIST)

foreach path [list $::env(FLAT_NETLIST) $::env(FLAT_SPEF)] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path was not written"
  }
}
puts "flat_sta: done"
