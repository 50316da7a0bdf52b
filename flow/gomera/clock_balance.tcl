# ----------------------------------------------------------------------------
# clock_balance.tcl  Lane and SRAM clock arrivals on the top tree
# ----------------------------------------------------------------------------

# The tree builder balances the lanes' clock pins and the SRAMs' clock pins
# coarsely. On the routed lane's views the lanes' flops came out about 0.6 ns
# after the top flops' mean and the SRAM pins 0.7 to 0.85 ns before it, so the
# spread over all registers was 1.7 ns against 0.6. Here each lane pin is moved
# to a tap on an earlier level of the tree, so that its flops land on the top
# mean, and delay cells are set in front of each SRAM clock pin, so that it
# lands at the early end of the window for the SRAMs' slow-corner hold.

set sram_lead   0.30
set lane_margin 0.05
set tap_cell    sg13g2_buf_16
set delay_cell  sg13g2_dlygate4sd1_1
set step_cell   sg13g2_buf_8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "clock_balance: no clock arrival at $name"
  }
  return $arrival
}

proc top_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "clock_balance: no top register on clk"
  }
  return [expr {$total / $count}]
}

# Delay cells go in front of a clock pin one at a time until it reaches its
# goal. A cell that overshoots by more than half its own delay is taken out.
# SRAM pins take delay gates, lane pins plain buffers in finer steps.
proc delay_to_goal {name goal prefix cell_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  set iterm  [$block findITerm $name]
  set arrival [pin_arrival $name]
  set added 0
  while {$added < 8 && $arrival < $goal} {
    set net    [$iterm getNet]
    set cell   [odb::dbInst_create $block $master "${prefix}_delay_$added"]
    set output [odb::dbNet_create $block "${prefix}_delay_net_$added"]
    $output setSigType CLOCK
    set box [$iterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $iterm disconnect
    $iterm connect $output
    estimate_parasitics -placement
    set next [pin_arrival $name]
    if {$next - $goal > ($next - $arrival) / 2.0} {
      $iterm disconnect
      $iterm connect $net
      [$cell findITerm A] disconnect
      [$cell findITerm X] disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set arrival $next
    incr added
  }
  return [list $arrival $added]
}

# ============================================================================
# Lane insertion from its slow view
# ============================================================================

set lane_insertion {}
set view [open $::env(LANE_SLOW_LIB)]
set text [read $view]
close $view
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp "timing_type : $kind;\[^v\]*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    error "clock_balance: no $kind in $::env(LANE_SLOW_LIB)"
  }
  lappend lane_insertion $value
}
set lane_mid [expr {([lindex $lane_insertion 0] + [lindex $lane_insertion 1]) / 2.0}]

set top_mean [top_register_mean]
puts [format "clock_balance: top register mean %.3f ns, lane insertion %.3f to %.3f ns" \
  $top_mean {*}$lane_insertion]

# ============================================================================
# Lane taps
# ============================================================================

# Walk up the buffers in front of each lane pin and feed the pin from a new
# tap buffer on the first net that is early enough.
set tap_master [[ord::get_db] findMaster $tap_cell]
foreach lane [get_cells -filter "ref_name==gomera_lane" u_core.*] {
  set lane_name [get_full_name $lane]
  set goal [expr {$top_mean - $lane_mid}]
  set before [pin_arrival $lane_name/clk]
  if {$before <= $goal + $lane_margin} {
    puts [format "clock_balance: %s clk at %.3f ns, goal %.3f, kept" $lane_name $before $goal]
    continue
  }

  set iterm  [$block findITerm $lane_name/clk]
  set origin [$iterm getNet]
  set candidates {}
  set net $origin
  while {1} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [[$term getMTerm] getIoType] eq "OUTPUT"} {
        set driver $term
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    lappend candidates $net
  }

  set tap [odb::dbInst_create $block $tap_master "${lane_name}_clock_tap"]
  set tap_net [odb::dbNet_create $block "${lane_name}_clock_tap_net"]
  $tap_net setSigType CLOCK
  set box [$iterm getBBox]
  $tap setLocation [$box xMin] [expr {[$box yMin] - 10 * $dbu}]
  $tap setPlacementStatus PLACED
  [$tap findITerm X] connect $tap_net
  $iterm disconnect
  $iterm connect $tap_net

  set chosen ""
  foreach net $candidates {
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set after [pin_arrival $lane_name/clk]
    set chosen [$net getName]
    if {$after <= $goal + $lane_margin} {
      break
    }
  }
  if {$chosen eq ""} {
    error "clock_balance: no earlier tap for $lane_name"
  }
  # Buffers left without a load behind the old pin are taken out
  set net $origin
  while {[llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set cell [$driver getInst]
    set input [$cell findITerm A]
    set upstream [$input getNet]
    $driver disconnect
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $upstream
  }

  lassign [delay_to_goal $lane_name/clk $goal [string map {. _} $lane_name]_clock $step_cell] after added
  puts [format "clock_balance: %s clk %.3f -> %.3f ns (goal %.3f), tap on %s, %d delay cells" \
    $lane_name $before $after $goal $chosen $added]
}

# ============================================================================
# SRAM clock pins
# ============================================================================

set top_mean [top_register_mean]
set goal [expr {$top_mean - $sram_lead}]
set total 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*" u_core.*] -filter "name==A_CLK || name==A_BIST_CLK"] {
  set name [get_full_name $pin]
  set before [pin_arrival $name]
  lassign [delay_to_goal $name $goal [string map {. _ / _} $name] $delay_cell] after added
  incr total $added
  puts [format "clock_balance: %s %.3f -> %.3f ns (goal %.3f)" $name $before $after $goal]
}
puts "clock_balance: $total delay cells at the SRAM clock pins"

detailed_placement
estimate_parasitics -placement
