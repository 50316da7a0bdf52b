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
