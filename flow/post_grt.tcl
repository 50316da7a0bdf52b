# ----------------------------------------------------------------------------
# post_grt.tcl  Repair rounds on global-route wires
# ----------------------------------------------------------------------------

# The stage's own repair has run once. Its result is estimated again here
# after legalization and the incremental route, and repaired again.
source $::env(GOMERA_FLOW)/repair_rounds.tcl

estimate_parasitics -global_routing
puts [format "repair_rounds: %-12s legalized %.3f ns, hold %.3f ns" "stage repair" [::gomera_worst max] [::gomera_worst min]]
::gomera_repair_rounds -global_routing 1 3

report_worst_slack -max
report_worst_slack -min

# The stage wrote its guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide

# ============================================================================
# Antennas
# ============================================================================

# The chip keeps buffers off the north control pads' nets (dont_touch) until
# repair is over, and the stage's own antenna repair, which comes before this
# hook, stopped on them (ODB-0373). The chip therefore repairs antennas here,
# once the nets are released.
if {[info exists ::env(GOMERA_NORTH_NETS)]} {
  set block [ord::get_db_block]
  foreach name $::env(GOMERA_NORTH_NETS) {
    set pad [$block findInst u_pad_$name.u_cell]
    foreach iterm [$pad getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
      }
    }
  }
  set iterations 5
  if {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)]} {
    set iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  }
  repair_antennas -iterations $iterations
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}
