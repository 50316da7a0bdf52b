# ----------------------------------------------------------------------------
# sram_clock_trim.tcl  SRAM clock pins trimmed on the routed tree
# ----------------------------------------------------------------------------

# The tree stage aims every SRAM clock pin 0.3 ns ahead of the register mean
# (clock_balance.tcl), measured on a global route. Once routed, the pins of
# run R4 lay 0.191 to 0.441 ns ahead at the slow corner, and the earliest,
# the D-cache SRAM u_dcache_data_w1b0, set the flat skew of 0.611 ns against
# the limit of 0.6 ns (make clock-tree). The ECO stage has the extraction of
# the routed tree, so each SRAM clock pin that is still more than
# sram_trim_tolerance ahead of its aim gets its last driver resized, among
# buffers and delay cells with the same pins, to the cell that brings it
# nearest the aim. The driver of each pin drives that pin alone. The resized
# cells are legalized and their nets routed again with the rest of the
# stage's changes, and the stage's setup and hold repair follows.
#
# Arrivals are the late ones at the slow corner, the latest of the session's
# corners. Flat timing judges the mean of the early and late arrivals, which
# differ by the SDC's derates of 0.95 and 1.05, so a lead in the late
# arrivals is the judged lead times 1.05.
#
# The aim alone left run R5 at a flat skew of 0.607 ns. Its register mean
# held the chip's own flops only, and lane 2's clock pin came 0.13 ns after
# the other lanes', so the lanes' flops set the latest arrival. Every pin is
# therefore also held within sram_trim_window of the latest register, the
# lanes' flops taken as their clock pin's arrival plus the view's longest
# clock tree path, as the tree stage takes them. That figure came 0.06 ns
# short of flat timing on run R6, so the window leaves 0.15 ns of the limit.

set ::sram_trim_aim       0.30
set ::sram_trim_tolerance 0.05
set ::sram_trim_window    0.45
set ::sram_trim_slew      0.15
set ::sram_trim_cells     {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
                           sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc sram_trim_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "sram_clock_trim: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc sram_trim_on_clk {pin} {
  return [expr {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]}]
}

# The register mean is the mean of the chip's own flops on clk. The lanes'
# flops are balanced to the same target by the tree stage and are timed here
# only through their views.
set total  0.0
set count  0
set latest 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_* [get_property $cell ref_name]] || ![sram_trim_on_clk $pin]} {
    continue
  }
  set arrival [sram_trim_arrival $pin]
  set total   [expr {$total + $arrival}]
  set latest  [expr {max($latest, $arrival)}]
  incr count
}
if {$count == 0} {
  error "sram_clock_trim: no register on clk"
}
set register_mean [expr {$total / $count}]
set aim_late  [expr {1.05 * $::sram_trim_aim}]
set tolerance [expr {1.05 * $::sram_trim_tolerance}]
puts [format "sram_clock_trim: %d registers on clk, late mean %.3f ns; SRAM pins aimed %.3f ns ahead (late)" \
  $count $register_mean $aim_late]

# Latest register, the lanes' flops from the view
set view [open $::env(LANE_SLOW_LIB)]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;[^v]*values\("([0-9.]+)"\)} $text -> lane_tree]} {
  error "sram_clock_trim: no max_clock_tree_path in $::env(LANE_SLOW_LIB)"
}
set lanes [get_cells -quiet -filter "ref_name==gomera_lane" *]
if {![llength $lanes]} {
  error "sram_clock_trim: no lane instance"
}
foreach lane $lanes {
  set lane_latest [expr {[sram_trim_arrival [get_pins [get_full_name $lane]/clk]] + 1.05 * $lane_tree}]
  puts [format "sram_clock_trim: %s flops up to %.3f ns (late)" [get_full_name $lane] $lane_latest]
  set latest [expr {max($latest, $lane_latest)}]
}
set floor [expr {$latest - 1.05 * $::sram_trim_window}]
puts [format "sram_clock_trim: latest register %.3f ns, SRAM pins held after %.3f ns (late)" $latest $floor]

set srams [get_cells -quiet -filter "ref_name=~RM_IHPSG13_1P_*" *]
set pins  [get_pins -quiet -of_objects $srams -filter "name==A_CLK||name==A_BIST_CLK"]
if {![llength $pins]} {
  error "sram_clock_trim: no SRAM clock pin"
}
set block [ord::get_db_block]
set trimmed 0
set outside 0
foreach pin $pins {
  set name [get_full_name $pin]
  if {![sram_trim_on_clk $pin]} {
    error "sram_clock_trim: $name is not clocked by clk"
  }
  set arrival [sram_trim_arrival $pin]
  set lead [expr {$register_mean - $arrival}]
  if {$lead <= $aim_late + $tolerance && $arrival >= $floor} {
    puts [format "sram_clock_trim: %-45s %.3f ns ahead, kept" $name $lead]
    continue
  }
  set net     [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  set loads   [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $drivers] != 1 || [llength $loads] != 1} {
    error "sram_clock_trim: $name shares its net [get_full_name $net] ([llength $drivers] drivers, [llength $loads] loads)"
  }
  set driver [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
  set first  [[$driver getMaster] getName]
  if {$first ni $::sram_trim_cells} {
    error "sram_clock_trim: $name is driven by a $first"
  }
  # A swapped cell's nets lose their extracted wires to the placement
  # estimate, which put a tap 0.107 ns later than routed on run R6. Each cell
  # is therefore judged by its change against the first cell, both timed on
  # the estimate, added to the extracted arrival.
  set trials {}
  foreach cell [concat $::sram_trim_cells [list $first]] {
    $driver swapMaster [[ord::get_db] findMaster $cell]
    dict set trials $cell [list [sram_trim_arrival $pin] [get_property $pin slew_max_rise]]
  }
  set base [lindex [dict get $trials $first] 0]

  # Nearest the aim among the cells that keep the window, else the latest
  set best   $first
  set inside [expr {$arrival >= $floor}]
  set error  [expr {$inside ? abs($lead - $aim_late) : $floor - $arrival}]
  dict for {cell trial} $trials {
    lassign $trial estimate slew
    set predicted [expr {$arrival + $estimate - $base}]
    if {$slew > $::sram_trim_slew} {
      continue
    }
    if {$predicted >= $floor} {
      set gap [expr {abs($register_mean - $predicted - $aim_late)}]
      if {!$inside || $gap < $error} {
        set best   $cell
        set inside 1
        set error  $gap
      }
    } elseif {!$inside && $floor - $predicted < $error} {
      set best  $cell
      set error [expr {$floor - $predicted}]
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $best]
  set after [expr {$register_mean - $arrival - [lindex [dict get $trials $best] 0] + $base}]
  puts [format "sram_clock_trim: %-45s %.3f -> %.3f ns ahead, %s -> %s (%s)" \
    $name $lead $after $first $best [$driver getName]]
  if {$best ne $first} {
    incr trimmed
  }
  if {!$inside} {
    incr outside
  }
}
puts "sram_clock_trim: $trimmed SRAM clock drivers resized, $outside pins still before [format %.3f $floor] ns"
