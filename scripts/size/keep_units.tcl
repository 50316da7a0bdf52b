# ----------------------------------------------------------------------------
# keep_units.tcl  Unit boundaries kept through synthesis
# ----------------------------------------------------------------------------

# The flow's flat synthesis leaves modules with keep_hierarchy unflattened.
# This runs after elaboration, so parameterized units already carry derived
# names, either $paramod$HASH\gomera_lsu or $paramod\gomera_lsu\SB_DEPTH=...
if {[info exists ::env(SIZE_CHAIN_TCL)] && $::env(SIZE_CHAIN_TCL) ne ""} {
  source $::env(SIZE_CHAIN_TCL)
}

set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]

foreach unit $::env(SIZE_UNITS) {
  set found 0
  foreach module $modules {
    if {$module eq $unit || [string match "\$paramod*\\\\$unit" $module] || [string match "\$paramod\\\\$unit\\\\*" $module]} {
      rtlil::set_attr -mod -uint $module keep_hierarchy 1
      incr found
    }
  }
  if {$found != 1} {
    error "keep_units.tcl: $found modules for $unit"
  }
}
