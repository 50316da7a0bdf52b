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
# nearest the aim. The driver of each pin drives that pin alone, so its net
# keeps its extracted wire; the resized cells are legalized and their nets
# routed again with the rest of the stage's changes, and the stage's setup
# and hold repair follows.
#
# Arrivals are the late ones at the slow corner, the latest of the session's
# corners. Flat timing judges the mean of the early and late arrivals, which
# differ by the SDC's derates of 0.95 and 1.05, so a lead in the late
# arrivals is the judged lead times 1.05.

set ::sram_trim_aim       0.30
set ::sram_trim_tolerance 0.05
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
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_* [get_property $cell ref_name]] || ![sram_trim_on_clk $pin]} {
    continue
  }
  set total [expr {$total + [sram_trim_arrival $pin]}]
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

set srams [get_cells -quiet -filter "ref_name=~RM_IHPSG13_1P_*" *]
set pins  [get_pins -quiet -of_objects $srams -filter "name==A_CLK||name==A_BIST_CLK"]
if {![llength $pins]} {
  error "sram_clock_trim: no SRAM clock pin"
}
set block [ord::get_db_block]
set trimmed 0
foreach pin $pins {
  set name [get_full_name $pin]
  if {![sram_trim_on_clk $pin]} {
    error "sram_clock_trim: $name is not clocked by clk"
  }
  set lead [expr {$register_mean - [sram_trim_arrival $pin]}]
  if {$lead <= $aim_late + $tolerance} {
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
  set best  $first
  set error [expr {abs($lead - $aim_late)}]
  foreach cell $::sram_trim_cells {
    $driver swapMaster [[ord::get_db] findMaster $cell]
    set gap  [expr {abs($register_mean - [sram_trim_arrival $pin] - $aim_late)}]
    set slew [get_property $pin slew_max_rise]
    if {$gap < $error && $slew <= $::sram_trim_slew} {
      set best  $cell
      set error $gap
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $best]
  set after [expr {$register_mean - [sram_trim_arrival $pin]}]
  puts [format "sram_clock_trim: %-45s %.3f -> %.3f ns ahead, %s -> %s (%s)" \
    $name $lead $after $first $best [$driver getName]]
  if {$best ne $first} {
    incr trimmed
  }
}
puts "sram_clock_trim: $trimmed SRAM clock drivers resized"
