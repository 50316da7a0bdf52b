# ----------------------------------------------------------------------------
# eco.tcl  Last repairs on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(GOMERA_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ============================================================================
# Nets with router markers
# ============================================================================

# The router's last report names the nets on each marker. Their wires are
# taken out and routed again from fresh guides.
set marked {}
set report_name $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report_name]} {
  error "eco.tcl: no router report $report_name"
}
set report [open $report_name]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach source [regexp -all -inline {net:\S+} $line] {
    set name [string map {\\ {}} [string range $source 4 end]]
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set marked $name $net
    }
  }
}
close $report
puts "eco.tcl: [dict size $marked] nets with router markers"

# ============================================================================
# Repair
# ============================================================================

remove_fillers

# Cell positions and masters before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

dict for {name net} $marked {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, moved or resized cell is routed again
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "eco.tcl: $touched nets on changed cells routed again"

global_route -end_incremental

set iterations 20
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  set iterations $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $iterations -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min

file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_before_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
