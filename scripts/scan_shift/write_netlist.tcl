# ----------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a flow database
# ----------------------------------------------------------------------------

read_db $::env(SCAN_ODB)

# Bond pads are COVER macros with no simulation model
set cover {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match COVER* [$master getType]]} {
      lappend cover [$master getName]
    }
  }
}

write_verilog -remove_cells $cover $::env(SCAN_NETLIST)
