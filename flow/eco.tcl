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

# Incremental global routing stopped on the lane with GRT-0232 at the
# stage's own reservations, so only a tenth of each layer is held back here.
# The detailed router still finds the real tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

dict for {name net} $marked {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Repairs are judged on extracted wires with the kit's cut resistances
# (20 ohm a cut on Via1 to Via4), which the flow's own estimates leave out.
# extract_parasitics drops the router's patches from the database it runs
# on (7,420 Metal2 minimum-area markers on the lane of run L6), so it runs
# in a session of its own on the routed database, and its SPEF is read here
# into every timing corner.
set spef_file $::env(RESULTS_DIR)/5_4_eco.spef
set extract_script $::env(RESULTS_DIR)/5_4_eco_extract.tcl
set script [open $extract_script w]
puts $script "read_db $::env(RESULTS_DIR)/5_route.odb"
puts $script {foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}}
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
puts $script "write_spef $spef_file"
close $script
exec [info nameofexecutable] -no_init -no_splash -exit $extract_script >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
# The flow's hold margin was kept at the tree and at global route, so here
# only real misses are repaired.
repair_timing -hold -hold_margin 0.0 -verbose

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
set changed 0
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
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
# On the lane the nets of 29 changed cells had no wire left here, so the
# count covers only nets whose wires were still in place.
puts "eco.tcl: $changed cells changed, $touched further nets routed again"

global_route -end_incremental

set iterations 20
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  set iterations $::env(DETAILED_ROUTE_END_ITERATION)
}
if {$changed > 0 || [dict size $marked] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $iterations -verbose 1
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min

file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_before_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
