# ----------------------------------------------------------------------------
# route_check_case.tcl  Bad inputs for the flow's route check
#                       (flow/route_check.tcl, make route-check-cases)
# ----------------------------------------------------------------------------

# Reads the routed database ROUTE_CASE_IN, plants the fault that ROUTE_CASE
# names and writes ROUTE_CASE_OUT:
#   short    a Metal3 piece of one signal net's wire drawn across another
#            net's Metal3 wire, 2 um long: a short that the stage must find
#            and reroute away
#   overlap  a cell moved onto another: the reroute clears the markers of
#            its old wires, and the stage must then stop on the placement
set case $::env(ROUTE_CASE)
read_db $::env(ROUTE_CASE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

switch $case {
  short {
    set metal3 [$tech findLayer Metal3]
    set paths  [odb::new_dbWirePathItr]
    set path   [odb::new_dbWirePath]
    set pshape [odb::new_dbWirePathShape]
    foreach net [signal_nets $block] {
      $paths begin [$net getWire]
      while {![info exists victim] && [$paths getNextPath $path]} {
        while {[$paths getNextShape $pshape]} {
          set shape [$pshape cget -shape]
          if {![$shape isVia] && [$pshape cget -layer] eq $metal3 && [$shape getDX] > 4000} {
            set victim $net
            set box [$shape getBox]
            break
          }
        }
      }
      if {[info exists victim]} {
        break
      }
    }
    if {![info exists victim]} {
      error "route_check_case.tcl: no Metal3 wire over 4 um to draw across"
    }
    foreach net [signal_nets $block] {
      if {$net ne $victim} {
        set aggressor $net
        break
      }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$aggressor getWire]
    $encoder newPath $metal3 ROUTED
    $encoder addPoint [expr {$x - 1000}] $y
    $encoder addPoint [expr {$x + 1000}] $y
    $encoder end
    puts "route_check_case.tcl: [$aggressor getName] drawn across [$victim getName] at $x $y"
  }
  overlap {
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && [llength [$inst getITerms]] > 3 && ![string match *fill* [$master getName]]} {
        lappend cells $inst
      }
    }
    if {[llength $cells] < 2} {
      error "route_check_case.tcl: fewer than two cells to overlap"
    }
    lassign $cells first second
    $second setLocation {*}[$first getLocation]
    puts "route_check_case.tcl: [$second getName] moved onto [$first getName]"
  }
  default {
    error "route_check_case.tcl: unknown case $case"
  }
}
write_db $::env(ROUTE_CASE_OUT)
