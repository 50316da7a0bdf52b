# ----------------------------------------------------------------------------
# repair_rounds.tcl  Timing repair checked after legalization
# ----------------------------------------------------------------------------

# Repair judges its own moves before legalization. Placing the new buffers
# legally can move them far in a full region (run L6: the fill path read
# -0.21 ns to repair and -1.27 ns after it), so each round estimates the
# wires again after legalization and prints both figures.

proc ::gomera_worst {side} {
  set worst 1e9
  foreach name [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] $side]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Series chains of three or more rebuffer cells, each driving only the next
proc ::gomera_rebuffer_chains {} {
  set block [ord::get_db_block]
  set previous {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && [string match rebuffer* [$driver getName]]} {
          dict set previous [$inst getName] [$driver getName]
        }
      }
    }
  }
  set members {}
  dict for {name driver} $previous {
    set chain [list $name]
    while {[dict exists $previous [lindex $chain end]]} {
      lappend chain [dict get $previous [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
      lappend members {*}$chain
    }
  }
  return [lsort -unique $members]
}

# Nets reached from the roots through cells whose master matches the pattern,
# a clock gate passing only from its CLK pin
proc ::gomera_clock_network {roots pattern} {
  set nets {}
  set todo $roots
  while {[llength $todo] > 0} {
    set net  [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp $pattern $master]} {
        continue
      }
      if {[regexp {gcp} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

# Nets of the clock network, from each primary clock's source through pads,
# buffers, inverters and clock gates
proc ::gomera_clock_nets {} {
  set block [ord::get_db_block]
  set roots {}
  foreach clock [all_clocks] {
    if {[$clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        lappend roots [$bterm getNet]
      } else {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend roots [$iterm getNet]
        }
      }
    }
  }
  return [::gomera_clock_network $roots {^sg13g2_(buf|inv|slgcp|lgcp|dlygate|IOPadIn)}]
}

# The chip's trunk, balance and split buffers are made in the database within
# the tree stage's session, where the resizer took their nets for data: run
# C8's tree-stage repair strung 26 rebuffer cells on the clock network, 14 of
# them sg13g2_buf_1, which raised clock-pin slew and skew. Repair therefore
# runs with every clock net held.
proc ::gomera_hold_clock_nets {} {
  set held {}
  foreach net [::gomera_clock_nets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc ::gomera_release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

proc ::gomera_repair_round {estimate routed tag} {
  set held [::gomera_hold_clock_nets]
  repair_timing_helper
  ::gomera_release_nets $held
  set view [::gomera_worst max]
  set ::gomera_view $view
  if {$routed} {
    global_route -start_incremental
  }
  detailed_placement
  if {$routed} {
    global_route -end_incremental
  }
  estimate_parasitics $estimate
  puts [format "repair_rounds: %-12s repair's view %.3f ns, legalized %.3f ns, hold %.3f ns" \
    $tag $view [::gomera_worst max] [::gomera_worst min]]
}

# Takes one buffer out, its loads moved to its input net. remove_buffers
# crashed in the global router's net callback (OpenROAD 26Q2) on a routed
# database, so the cell is removed in the database directly.
proc ::gomera_unbuffer {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "" || $output eq "" || [llength [$output getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

# Repairs again until legalization changes repair's figure by 0.1 ns or less,
# or a round gains nothing, then takes the rebuffer chains out. Repair after such a removal stopped on EST-0104 (inconsistent
# parasitics state), so the removal comes last. On global-route wires the
# changed nets are routed again incrementally.
proc ::gomera_repair_rounds {estimate routed rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set before [::gomera_worst max]
    ::gomera_repair_round $estimate $routed "round $round"
    set after [::gomera_worst max]
    if {$after >= 0.0 || $after < $before + 0.05 || $::gomera_view - $after <= 0.1} {
      break
    }
  }

  set block [ord::get_db_block]
  set chains [::gomera_rebuffer_chains]
  if {[llength $chains] == 0} {
    return
  }
  if {$routed} {
    global_route -start_incremental
  }
  set removed 0
  foreach name $chains {
    incr removed [::gomera_unbuffer [$block findInst $name]]
  }
  if {$routed} {
    global_route -end_incremental
  }
  estimate_parasitics $estimate
  puts [format "repair_rounds: %-12s %d of %d chain buffers removed, %.3f ns, hold %.3f ns" \
    "unbuffered" $removed [llength $chains] [::gomera_worst max] [::gomera_worst min]]
}
