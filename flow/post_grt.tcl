# ----------------------------------------------------------------------------
# post_grt.tcl  Repair rounds on global-route wires
# ----------------------------------------------------------------------------

# The stage's own repair has run once. Its result is estimated again here
# after legalization and the incremental route, and repaired again.
source $::env(GOMERA_FLOW)/repair_rounds.tcl

estimate_parasitics -global_routing
puts [format "repair_rounds: %-12s legalized %.3f ns, hold %.3f ns" "stage repair" [::gomera_worst max] [::gomera_worst min]]

# The stage's timing repair and legalization undo part of its slew repair. On
# run R4's lane tree repair_design found 23 nets over the lane's 1.0 ns again
# at this point, and without this pass 22 were left after the rounds, the
# worst an sg13g2_a221oi_1 at 2.03 ns on 0.10 pF. A level with a slew margin
# is therefore repaired to it once more, ahead of the rounds, because repair
# after their chain removal stops on EST-0104.
if {[env_var_exists_and_non_empty SLEW_MARGIN]} {
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "repair_rounds: %-12s legalized %.3f ns, hold %.3f ns" "slew margin" [::gomera_worst max] [::gomera_worst min]]
}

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
