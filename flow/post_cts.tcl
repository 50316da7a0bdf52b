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

# The tree builder left a chip buffer driving 16 sinks in run C7, over the
# Liberty fanout limit of 8, which binds clock nets too. Such a net's sinks
# are split, west to east, into groups of 8 behind buffers of their own.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y [$iterm getInst] [$iterm getMTerm]]
    }
  }
  if {[llength $sinks] <= 8} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  for {set first 0} {$first < [llength $sinks]} {incr first 8} {
    set group [lrange $sinks $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set count  [llength $group]
    set buffer [odb::dbInst_create $block $master clock_split_$splits]
    set output [odb::dbNet_create $block clock_split_net_$splits]
    $output setSigType CLOCK
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach sink $group {
      set iterm [[lindex $sink 2] getITerm [lindex $sink 3]]
      $iterm disconnect
      $iterm connect $output
    }
    incr splits
  }
}
global_connect
puts "post_cts.tcl: $splits buffers split clock nets over the fanout limit"
estimate_parasitics -placement

source $::env(GOMERA_FLOW)/repair_rounds.tcl
::gomera_repair_rounds -placement 0 3

check_placement -verbose
report_worst_slack -max
report_worst_slack -min
