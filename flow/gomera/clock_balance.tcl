# ----------------------------------------------------------------------------
# clock_balance.tcl  Region, gate, lane and SRAM arrivals
# ----------------------------------------------------------------------------

set ::balance_lead      0.30
set ::balance_tolerance 0.03
set ::balance_step_cell sg13g2_buf_8
set ::balance_stage     0.20
set ::balance_added     0

if {![info exists ::clock_region_roots] || ![info exists ::clock_parked]} {
  error "clock_balance: the trunk and regions of clock_tree.tcl are not in this session"
}

# Where the stage estimates placement wires, clock nets are timed with the
# kit's clock wire RC. The flow's fitted wire RC stands for signal nets on
# the lower metals. On the tree of run C8 it read the region means 0.19 to
# 0.52 ns later than flat timing of the routed tree, and the kit's figures
# came within 0.17 ns of it.
foreach scene [sta::scenes] {
  set_wire_rc -corner $scene -clock -resistance 2.48603e-3 -capacitance 1.44812e-4
}

# ============================================================================
# Global-route wires
# ============================================================================

# Global routing takes the region chains that cross the SRAM rows far round
# the rows, since the SRAM covers leave little TopMetal1 capacity over them.
# In run R1 the chain of region channel_0_1 ran 1,225 um for a 351 um span
# and carried 0.246 pF, so the region came 0.29 ns after the others and set
# the flat skew of 0.666 ns. The tree is therefore balanced on a global route
# of the whole chip with the routing stage's capacity, and the nets changed
# by each round are routed again before they are measured. The stage has no
# routing layers of its own, so config.mk's range is set here.
set_routing_layers -signal Metal2-TopMetal2
source $::env(GOMERA_FLOW)/gomera/route_capacity.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
global_route -start_incremental

proc pin_arrival {pin} {
  set arrival [get_property [get_pins [get_name_of $pin]] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "clock_balance: no clock arrival at [get_name_of $pin]"
  }
  return $arrival
}

proc get_name_of {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Dummy loads from the tree builder are buffers with an open output
proc is_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  return [expr {$output ne "NULL" && [llength [$output getITerms]] > 1}]
}

proc distance {box x y} {
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {(abs($cx - $x) + abs($cy - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Delay ahead of a pin
# ============================================================================

# Nets changed since the last route are routed again before a measurement
proc reroute {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# New buffers are placed on the pin they feed, often inside a macro's halo,
# and a chain of 15 stacks on one spot. They are legalized before every
# measurement, because the legalizer spreads such a chain over tens of
# microns, which put SRAM pins up to 0.11 ns later than measured.
proc legalize {} {
  detailed_placement
  reroute
}

# Incremental routing took new tap chains straight over the SRAM rows on
# TopMetal1, where the full route of the next stage takes them round the
# rows. In run R2 the LSU read gate's chain measured 0.3 ns early here and
# its registers came out 0.45 ns after the others once routed. The chip is
# therefore routed again in full once new chains are built.
proc route_again {} {
  detailed_placement
  global_route -end_incremental
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  global_route -start_incremental
}

proc insert_ahead {pin cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set name   clock_balance_$::balance_added
  incr ::balance_added
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set box [$pin getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$pin getNet]
  [$inst findITerm X] connect $output
  $pin disconnect
  $pin connect $output
  return $inst
}

proc remove_ahead {pin} {
  set output [$pin getNet]
  set inst   [[net_driver $output] getInst]
  set input  [[$inst findITerm A] getNet]
  $pin disconnect
  $pin connect $input
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Buffers go in front of each pin in rounds until its measured figure is
# within the tolerance of its goal, with one estimate per round for all pins.
# The delay of one buffer is learnt from the last round of each pin.
proc delay_to_goals {items} {
  set state {}
  foreach item $items {
    lappend state [list 0 0.10 ""]
  }
  legalize
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    set next {}
    foreach item $items status $state {
      lassign $item pin goal measure
      lassign $status added unit last
      set value [{*}$measure]
      if {$last ne "" && [lindex $last 1] != $added} {
        set unit [expr {abs(($value - [lindex $last 0]) / ($added - [lindex $last 1]))}]
        set unit [expr {min(max($unit, 0.05), 0.30)}]
      }
      set last [list $value $added]
      set gap [expr {$goal - $value}]
      if {$gap > $::balance_tolerance} {
        set count [expr {max(1, int($gap / $unit + 0.5))}]
        for {set index 0} {$index < $count} {incr index} {
          insert_ahead $pin $::balance_step_cell
        }
        incr added $count
        set changed 1
      } elseif {-$gap > $unit / 2.0 && $added > 0} {
        set count [expr {min($added, max(1, int(-$gap / $unit + 0.5)))}]
        for {set index 0} {$index < $count} {incr index} {
          remove_ahead $pin
        }
        incr added -$count
        set changed 1
      }
      lappend next [list $added $unit $last]
    }
    set state $next
    if {!$changed} {
      break
    }
    legalize
  }
  set results {}
  foreach item $items status $state {
    lassign $item pin goal measure
    lappend results [list [{*}$measure] [lindex $status 0]]
  }
  return $results
}

# ============================================================================
# Leaf sinks
# ============================================================================

# The tree builder can leave a lone register on a net that also feeds leaf
# buffers, and such nets run far. Each is moved to the nearest leaf net
# with room under the fanout limit of 8.
set leaves {}
set lone {}
foreach pins [dict values $::clock_regions] {
  foreach pin $pins {
    set net [$pin getNet]
    set feeds_buffers 0
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [is_buffer [$load getInst]]} {
        set feeds_buffers 1
      }
    }
    if {$feeds_buffers} {
      lappend lone $pin
    } elseif {[lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }
}
set moved 0
foreach pin $lone {
  set box [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nearest inf
  foreach net $leaves {
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set gap [distance [[$driver getInst] getBBox] $x $y]
    if {$gap < $nearest} {
      set nearest $gap
      set best $net
    }
  }
  if {$best ne "" && $nearest < 150.0} {
    $pin disconnect
    $pin connect $best
    incr moved
  } else {
    puts "clock_balance: no leaf net near [get_name_of $pin]"
  }
}
reroute
puts "clock_balance: [llength $lone] registers on branch nets, $moved moved to leaf nets"
puts [format "clock_balance: trunk end at %.3f ns" [pin_arrival [net_driver $::clock_trunk]]]

# ============================================================================
# Taps
# ============================================================================

# Candidate sources are the nets of the trunk, the region chains and the
# region trees above their leaves, reached from the pad through buffers
# only. A pin is fed by a chain from the latest of them that is early
# enough, and then delayed to its goal. Taps from the nearest source left
# chains of up to 16 delay buffers on the SRAM pins and gates, where the
# latest source leaves one or two. A chain places a buffer at both of its
# ends, so the estimate counts one stage more than its steps.
proc tap_sources {} {
  set pad [[ord::get_db_block] findInst u_pad_clk.u_cell]
  set nets [list [[$pad findITerm p2c] getNet]]
  set sources {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set branch 0
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [is_buffer [$load getInst]]} {
        set branch 1
        lappend nets [[[$load getInst] findITerm X] getNet]
      }
    }
    set driver [net_driver $net]
    if {$branch && $driver ne "" && [is_buffer [$driver getInst]]} {
      lappend sources [list $net $driver [pin_arrival $driver]]
    }
  }
  return $sources
}

proc tap {pin goal} {
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  set best ""
  set latest -inf
  set earliest ""
  set earliest_time inf
  set end_x [expr {$x / double($dbu)}]
  set end_y [expr {$y / double($dbu)}]
  foreach source $::balance_sources {
    lassign $source net driver arrival
    set start [[$driver getInst] getBBox]
    set start_x [expr {([$start xMin] + [$start xMax]) / 2.0 / $dbu}]
    set start_y [expr {([$start yMin] + [$start yMax]) / 2.0 / $dbu}]
    set path [manhattan_path $start_x $start_y $end_x $end_y]
    set gap [path_length $path]
    set stages [expr {2 + int($gap / $::clock_step)}]
    set estimate [expr {$arrival + $stages * $::balance_stage}]
    if {$estimate <= $goal && $arrival > $latest} {
      set latest $arrival
      set best [list $net $path]
    }
    if {$estimate < $earliest_time} {
      set earliest_time $estimate
      set earliest [list $net $path]
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  lassign $best net path
  set name clock_tap_[string map {. _ / _ \[ _ \] _ \\ {}} [get_name_of $pin]]
  set output [build_chain $name $net $path]
  $pin disconnect
  $pin connect $output
  return [$net getName]
}

# The SCK mux input under case analysis has no arrival to measure, so it is
# only tapped.
proc has_arrival {pin} {
  set arrival [get_property [get_pins [get_name_of $pin]] arrival_max_rise]
  return [expr {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"}]
}

proc balance_pins {goals {tapped 0}} {
  set items {}
  foreach {pin goal} $goals {
    set source [expr {$tapped ? "its tap" : [tap $pin $goal]}]
    if {![has_arrival $pin]} {
      puts [format "clock_balance: %-45s goal %.3f ns, from %s, not timed in this mode" [get_name_of $pin] $goal $source]
      continue
    }
    lappend items [list $pin $goal [list pin_arrival $pin] $source]
  }
  if {$tapped} {
    legalize
  } else {
    route_again
  }
  set before [lmap item $items {pin_arrival [lindex $item 0]}]
  foreach item $items start $before result [delay_to_goals $items] {
    lassign $item pin goal measure source
    puts [format "clock_balance: %-45s %.3f -> %.3f ns (goal %.3f), from %s, %d buffers" \
      [get_name_of $pin] $start [lindex $result 0] $goal $source [lindex $result 1]]
  }
}

# ============================================================================
# Lane taps
# ============================================================================

set view [open $::env(LANE_SLOW_LIB)]
set text [read $view]
close $view
set lane_insertion {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp "timing_type : $kind;\[^v\]*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    error "clock_balance: no $kind in $::env(LANE_SLOW_LIB)"
  }
  lappend lane_insertion $value
}

# Flat timing of the built tree put the mean of the lane's flops within
# 0.02 ns of the middle of the view's range. The flow's arrivals carry the
# SDC's late derate of 1.05, which the view's figures leave out.
lassign $lane_insertion lane_min lane_max
set lane_latency [expr {1.05 * ($lane_min + $lane_max) / 2.0}]
puts [format "clock_balance: lane insertion %.3f to %.3f ns, taken as %.3f ns" $lane_min $lane_max $lane_latency]

# The lanes are tapped first, at the earliest source within reach, since
# their own latency sets the lowest target that they can meet.
set parked_pins [$::clock_parked getITerms]
set ::balance_sources [tap_sources]
set lane_pins {}
foreach pin $parked_pins {
  if {[[[$pin getInst] getMaster] getName] eq "gomera_lane"} {
    tap $pin -inf
    lappend lane_pins $pin
  }
}
route_again
set lane_floor -inf
foreach pin $lane_pins {
  set lane_floor [expr {max($lane_floor, [pin_arrival $pin] + $lane_latency)}]
}

# ============================================================================
# Regions
# ============================================================================

# The region trees differ in depth. Each root is delayed until its registers
# reach the mean of the latest region, or the lanes' floor if that is later.
set target $lane_floor
dict for {region pins} $::clock_regions {
  set target [expr {max($target, [mean_arrival $pins])}]
}
set items {}
set before {}
dict for {region pins} $::clock_regions {
  lappend items [list [[dict get $::clock_region_roots $region] findITerm A] $target [list mean_arrival $pins]]
  lappend before [mean_arrival $pins]
}
puts [format "clock_balance: target %.3f ns, lane floor %.3f ns" $target $lane_floor]
foreach region [dict keys $::clock_regions] item $items start $before result [delay_to_goals $items] {
  puts [format "clock_balance: region %-11s mean %.3f -> %.3f ns (goal %.3f), %d buffers" \
    $region $start [lindex $result 0] $target [lindex $result 1]]
}

# ============================================================================
# Clock gates
# ============================================================================

# A gate is aimed so that its own registers land on the target. The SCK mux
# passes clk only in scan shift, so its tree is measured on sck.
proc gated_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers $load
      }
    }
  }
  return $registers
}

set ::balance_sources [tap_sources]

# Gates are measured on the trunk end before they are tapped
foreach pin $parked_pins {
  if {[[[$pin getInst] getMaster] getType] ne "BLOCK"} {
    $pin disconnect
    $pin connect $::clock_trunk
  }
}
reroute

set goals {}
foreach pin $parked_pins {
  set inst [$pin getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set output ""
  set clocked ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output [$term getNet]
    }
  }
  set registers [gated_registers $output]
  set clock [get_name [lindex [get_property [get_pins [get_name_of [lindex $registers 0]]] clocks] 0]]
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set clocks [get_property [get_pins [get_name_of $term]] clocks]
      if {[lsearch -exact [lmap item $clocks {get_name $item}] $clock] >= 0} {
        set clocked $term
      }
    }
  }
  if {$clocked eq ""} {
    error "clock_balance: no input of [$inst getName] carries $clock"
  }
  set latency [expr {[mean_arrival $registers] - [pin_arrival $clocked]}]
  lappend goals $pin [expr {$target - $latency}]
}
balance_pins $goals

# ============================================================================
# Leaf clusters
# ============================================================================

# Leaves of every tree on clk that come early are delayed towards the 85th
# percentile of the leaf means. This narrows the register spread from below
# and raises the mean by a few tens of picoseconds.
set registers [concat {*}[dict values $::clock_regions]]
foreach pin $parked_pins {
  set inst [$pin getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      foreach register [gated_registers [$term getNet]] {
        set clocks [get_property [get_pins [get_name_of $register]] clocks]
        if {"clk" in [lmap clock $clocks {get_name $clock}]} {
          lappend registers $register
        }
      }
    }
  }
}
set leaves [dict create]
foreach pin $registers {
  dict lappend leaves [[net_driver [$pin getNet]] getInst] $pin
}
set means [lsort -real [lmap pins [dict values $leaves] {mean_arrival $pins}]]
set goal [lindex $means [expr {int(0.85 * [llength $means])}]]
set items {}
dict for {driver pins} $leaves {
  if {[mean_arrival $pins] < $goal - 2 * $::balance_tolerance} {
    lappend items [list [$driver findITerm A] $goal [list mean_arrival $pins]]
  }
}
set before [mean_arrival $registers]
set added 0
foreach result [delay_to_goals $items] {
  incr added [lindex $result 1]
}
set target [mean_arrival $registers]
puts [format "clock_balance: %d of %d leaves delayed towards %.3f ns, %d buffers, register mean %.3f -> %.3f ns" \
  [llength $items] [dict size $leaves] $goal $added $before $target]

# ============================================================================
# Lanes and SRAMs
# ============================================================================

# Each lane pin is delayed until its flops land on the register mean. The
# SRAMs' hold times at the slow corner need their clock early, so their pins
# are aimed at the early end of the window.
set goals {}
foreach pin $lane_pins {
  lappend goals $pin [expr {$target - $lane_latency}]
}
balance_pins $goals 1

# A delay buffer moves a lane's flops by about 0.14 ns, since the lane pin
# loads its driver with 0.145 pF, and the lanes came out up to 0.08 ns apart.
# The last driver of each lane pin is therefore sized to the cell that brings
# the pin nearest its goal.
foreach {pin goal} $goals {
  set driver [[net_driver [$pin getNet]] getInst]
  set best   [$driver getMaster]
  set error  [expr {abs([pin_arrival $pin] - $goal)}]
  foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
    $driver swapMaster [[ord::get_db] findMaster $cell]
    set gap [expr {abs([pin_arrival $pin] - $goal)}]
    if {$gap < $error} {
      set best  [$driver getMaster]
      set error $gap
    }
  }
  $driver swapMaster $best
  puts [format "clock_balance: %-45s %.3f ns (goal %.3f), driven by %s" \
    [get_name_of $pin] [pin_arrival $pin] $goal [$best getName]]
}

set goals {}
foreach pin $parked_pins {
  if {[string match RM_IHPSG13_* [[[$pin getInst] getMaster] getName]]} {
    lappend goals $pin [expr {$target - $::balance_lead}]
  }
}
balance_pins $goals

set left [llength [$::clock_parked getITerms]]
foreach pin [$::clock_trunk getITerms] {
  if {![$pin isOutputSignal] && ![is_buffer [$pin getInst]]} {
    incr left
  }
}
if {$left} {
  error "clock_balance: $left pins left on the trunk end or unconnected"
}
odb::dbNet_destroy $::clock_parked
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_balance_* [$inst getName]]} {
    incr kept
  }
}
puts "clock_balance: $kept delay buffers"

legalize
global_route -end_incremental
estimate_parasitics -placement
