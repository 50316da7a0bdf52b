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
