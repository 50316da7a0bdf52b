# ----------------------------------------------------------------------------
# route_check.tcl  The router's check of the whole routed design after the
#                  ECO stage, and a reroute of the nets on its markers
# ----------------------------------------------------------------------------

# The ECO stage's detailed route reports the markers that it finds while it
# routes the changed nets. On the chip of run R18 it left two of those nets
# on TopMetal2 runs 1.26 um apart, where the technology LEF's spacing is
# 2 um, and reported no marker. This stage checks the whole design with the
# router's own checker (drt::check_drc), takes out the wires of the signal
# nets on each marker, routes them again on a fresh global route and checks
# again. It stops with an error while markers are left after three rounds,
# or when a marker names no signal net that it could reroute.
#
# Input: RESULTS_DIR/6_1_fill.odb from the ECO stage. The stage rewrites
# that file only when it rerouted something, writes its reports as
# REPORTS_DIR/5_6_route_check_<round>.rpt and, last, the summary line
# RESULTS_DIR/5_6_route_check.txt. ROUTE_CHECK_ODB, ROUTE_CHECK_OUT and
# ROUTE_CHECK_TXT name another input, output and summary (the stage's test
# cases use them).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set started [clock seconds]
set ::route_check_dir [file dirname [file normalize [info script]]]
source $::route_check_dir/route_nets.tcl
set input  $::env(RESULTS_DIR)/6_1_fill.odb
set output $input
if {[info exists ::env(ROUTE_CHECK_ODB)]} {
  set input $::env(ROUTE_CHECK_ODB)
}
if {[info exists ::env(ROUTE_CHECK_OUT)]} {
  set output $::env(ROUTE_CHECK_OUT)
}
read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

# Checks the whole design as written in odb and returns the number of
# markers, the signal nets that they name (a dict of name to net) and the
# markers' boxes in database units. The check runs in a session of its own
# on the written database: in a session that has checked once, the router's
# checker reports the design as it first loaded it, and missed a short drawn
# after the first check. A report that cannot be read, or a marker without
# a box, stops the stage.
proc check_design {odb report_name} {
  file delete -force $report_name
  set ::env(ROUTE_CHECK_DB)     $odb
  set ::env(ROUTE_CHECK_REPORT) $report_name
  exec [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::route_check_dir/route_check_drc.tcl >@ stdout 2>@ stderr
  if {![file exists $report_name]} {
    error "route_check.tcl: the router's check wrote no report $report_name"
  }
  return [router_markers $report_name]
}

# One global route of the whole design at the level's own capacities, as
# the ECO stage routes, then the detailed route of the nets without wires
proc reroute {report_name} {
  eco_global_route
  detailed_route -output_drc $report_name -droute_end_iter [eco_route_iterations] -verbose 1
}

# ============================================================================
# Check and reroute
# ============================================================================

# The first reroute takes the nets that the markers name. Should the router
# put them back the same way, the later rounds also take every signal net
# with a wire within 10 um, then 30 um, of a marker, so that the router has
# other tracks to choose from.
set margins {0 10 30}
set rerouted 0
set current  $input
set work     [file rootname $output]_work.odb
for {set round 1} {1} {incr round} {
  set report_name $::env(REPORTS_DIR)/5_6_route_check_$round.rpt
  lassign [check_design $current $report_name] count nets boxes
  puts "route_check.tcl: round $round, $count markers on [dict size $nets] signal nets ([elapsed])"
  foreach box $boxes {
    puts "route_check.tcl:   marker at [lmap value $box { format %.3f [expr {$value / double($dbu)}] }] um"
  }
  if {$count == 0} {
    break
  }
  if {$round > [llength $margins]} {
    error "route_check.tcl: $count markers left after [llength $margins] reroutes, see $report_name"
  }
  if {[dict size $nets] == 0} {
    error "route_check.tcl: $count markers name no signal net, see $report_name"
  }
  set margin [lindex $margins [expr {$round - 1}]]
  if {$margin > 0} {
    set nets [dict merge $nets [nets_near $boxes $margin]]
  }
  puts "route_check.tcl: [destroy_wires $nets] wires taken out: [lsort [dict keys $nets]]"
  reroute $::env(REPORTS_DIR)/5_6_route_check_${round}_route.rpt
  incr rerouted
  write_db $work
  set current $work
}

# Rerouted wires can break the antenna rule again. Diodes need free sites,
# so the filler cells come out for the repair and go back after it. The
# diodes' nets are routed globally with the level's capacity script, as the
# ECO stage routes them (flow/route_nets.tcl).
if {$rerouted > 0} {
  for {set antenna_round 1} {[check_antennas] > 0} {incr antenna_round} {
    if {$antenna_round > 3} {
      error "route_check.tcl: antenna violations left after three repairs"
    }
    remove_fillers
    repair_antennas_rerouted
    detailed_route -output_drc $::env(REPORTS_DIR)/5_6_route_check_antenna_$antenna_round.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    write_db $work
    set report_name $::env(REPORTS_DIR)/5_6_route_check_antenna_${antenna_round}_check.rpt
    lassign [check_design $work $report_name] count nets boxes
    puts "route_check.tcl: antenna repair $antenna_round, $count markers ([elapsed])"
    if {$count > 0} {
      error "route_check.tcl: $count markers after antenna repair $antenna_round, see $report_name"
    }
  }
  check_placement
  global_connect
  orfs_write_db $output
  file delete $work
  puts "route_check.tcl: $rerouted reroutes, result written to $output ([elapsed])"
} elseif {$output ne $input} {
  file copy -force $input $output
  puts "route_check.tcl: no marker, $input copied to $output ([elapsed])"
} else {
  puts "route_check.tcl: no marker, $input kept ([elapsed])"
}

# The summary line comes last, so that make sees the stage done only once
# its result is written
set summary $::env(RESULTS_DIR)/5_6_route_check.txt
if {[info exists ::env(ROUTE_CHECK_TXT)]} {
  set summary $::env(ROUTE_CHECK_TXT)
}
set summary_file [open $summary w]
puts $summary_file "markers 0 reroutes $rerouted rounds $round"
close $summary_file
