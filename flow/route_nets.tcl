# ----------------------------------------------------------------------------
# route_nets.tcl  Net procedures shared by the ECO stage and the route check
# ----------------------------------------------------------------------------

proc is_signal {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Takes out the wires of the nets in a dict of name to net, and returns how
# many it took out
proc destroy_wires {nets} {
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The net that a router report names as net:NAME. The database keeps the
# backslashes of escaped names, as the report writes them, so the name is
# looked up as written first and unescaped second; a name found neither way
# is an error, never a skipped net.
proc marker_net {source report_name} {
  set block [ord::get_db_block]
  set name  [string range $source 4 end]
  set net   [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name of $report_name in the database"
  }
  return $net
}

# The markers of a router report: their number, the signal nets that they
# name (a dict of name to net) and their boxes in database units. A missing
# report, or a marker without a box, is an error.
proc router_markers {report_name} {
  if {![file exists $report_name]} {
    error "route_nets.tcl: no router report $report_name"
  }
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set nets  {}
  set boxes {}
  set report [open $report_name]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach source [regexp -all -inline {net:\S+} $line] {
        set net [marker_net $source $report_name]
        if {[is_signal $net]} {
          dict set nets [$net getName] $net
        }
      }
    } elseif {[regexp {^\s*bbox\s*=\s*\(\s*(\S+),\s*(\S+)\s*\)\s*-\s*\(\s*(\S+),\s*(\S+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    }
  }
  close $report
  if {[llength $boxes] != $count} {
    error "route_nets.tcl: $count markers but [llength $boxes] boxes in $report_name"
  }
  return [list $count $nets $boxes]
}

# Signal nets with a wire shape within margin (um) of any of the boxes
proc nets_near {boxes margin} {
  set block [ord::get_db_block]
  set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set areas [lmap marker $boxes {
    lassign $marker x0 y0 x1 y1
    list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
  }]
  set paths  [odb::new_dbWirePathItr]
  set path   [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  set nets {}
  foreach net [$block getNets] {
    if {![is_signal $net] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $paths begin $wire
    set near 0
    while {!$near && [$paths getNextPath $path]} {
      while {!$near && [$paths getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        foreach area $areas {
          lassign $area x0 y0 x1 y1
          if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The ECO stage's global route of the whole design, which the route check
# repeats for its reroutes: the level's own capacity script where it gives
# one (ECO_ROUTE_TCL), else a tenth of each layer held back
proc eco_global_route {} {
  if {[info exists ::env(ECO_ROUTE_TCL)]} {
    source $::env(ECO_ROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion
}

# Antenna repair on a routed design. repair_antennas routes the nets that it
# gives a diode on an incremental global route of its own. So those nets
# lose their wires, and the whole design is routed globally again as the ECO
# stage routes it, with the level's capacity script and SRAM covers. On the
# chip neither route lets the detailed router place the repaired nets again
# over the D-cache tag SRAM, across the gap between the two macros of the
# rows above and below it (README, section 3). Returns the number of nets
# given a diode.
proc repair_antennas_rerouted {} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[is_signal $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed [destroy_wires $nets]
  puts "repair_antennas_rerouted: diodes on [dict size $nets] nets, $destroyed wires taken out"
  eco_global_route
  return [dict size $nets]
}

# The detailed router's last iteration in the ECO stage and the route check
proc eco_route_iterations {} {
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    return $::env(DETAILED_ROUTE_END_ITERATION)
  }
  return 20
}
