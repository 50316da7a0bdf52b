# ----------------------------------------------------------------------------
# post_cts.tcl  Timing repair on the built clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register clock arrival, which the SDC can
# only measure once the tree exists, so it is read again here. The flow has
# unset SDC_FILE by this stage.
# The chip's SDC measures the forwarded clock's latency on the tree, so the
# wires are estimated first.
estimate_parasitics -placement

set ::clock_tree_built 1
source $::env(GOMERA_SDC)
set_propagated_clock [all_clocks]

# The chip moves its lane and SRAM clock pins on the built tree first
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}

source $::env(GOMERA_FLOW)/repair_rounds.tcl
::gomera_repair_rounds -placement 0 3

check_placement -verbose
report_worst_slack -max
report_worst_slack -min
