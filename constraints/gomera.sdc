# ----------------------------------------------------------------------------
# gomera.sdc  Chip constraints for every mode
# ----------------------------------------------------------------------------

# Sign-off names the mode (func, shift or mbist). The flow reads this file
# without one and then leaves scan_en free, so that it also repairs hold on
# the chain paths, at the functional period.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift mbist flow}} {
  error "gomera.sdc: unknown mode $mode"
}

set bus_outputs [get_ports {mem_addr* mem_ce_n mem_oe_n mem_we_n mem_data* mem_check*}]
set bus_inputs  [get_ports {mem_data* mem_check*}]
set spi_inputs  [get_ports {spi_mosi spi_cs_n}]

# ============================================================================
# Mode
# ============================================================================

# test_mode and scan_en are low in the application. Scan shift holds test_mode
# high and rst_n inactive, and test_mode selects clk in place of SCK on the SPI
# flops and holds mem_clk low. scan_en is left free in shift and timed from
# its pad as the tester drives it, so that its own settling into every scan
# flop is checked.
if {$mode in {func mbist flow}} {
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode in {func mbist}} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
}

# ============================================================================
# clk
# ============================================================================

set clk_period [expr {$mode eq "shift" ? 40.0 : 7.5}]

create_clock -name clk -period $clk_period [get_ports clk]

# ============================================================================
# mem_clk
# ============================================================================

# The bus clock leaves on its own pad, high for one CLK cycle in three, so its
# edges are CLK edges 1, 3 and 7. It is timed at the port, where the memory
# sees it. Scan shift holds it low.
if {$mode in {func mbist}} {
  create_generated_clock -name mem_clk -source [get_ports clk] -edges {1 3 7} [get_ports mem_clk]
}

# The flow times the bus against an ideal copy of mem_clk instead, because
# timing-driven placement in OpenROAD 26Q2 aborts (an assertion in
# RequiredCmp) on a clock generated through the divider flop.
if {$mode eq "flow"} {
  create_clock -name mem_clk -period [expr {3 * $clk_period}] -waveform [list 0.0 $clk_period]
}

# The ideal copy carries the forwarded clock's latency: from the clk pin
# through the tree, the launch flop and the mem_clk pad into the 10 pF load.
# On a built tree it is measured at the end of this file. Before the tree
# it is 7.0 ns beyond the register tree's own insertion (run C3). Without it
# the flow sees every bus input as a hold miss and strings delay cells of
# several nanoseconds in front of the read data registers.
if {$mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency -source 7.0 [get_clocks mem_clk]
}

# ============================================================================
# sck
# ============================================================================

if {$mode ne "shift"} {
  create_clock -name sck -period 100.0 [get_ports spi_sck]
}

# ============================================================================
# Uncertainty and derates
# ============================================================================

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.05  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Board
# ============================================================================

# Every output drives 10 pF on the board, and board drivers give 1 ns edges.
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# ============================================================================
# Memory bus
# ============================================================================

if {$mode ne "shift"} {
  set_output_delay -clock mem_clk -max 10.0 $bus_outputs
  set_output_delay -clock mem_clk -min 0.0  $bus_outputs
  set_input_delay  -clock mem_clk -max 12.0 $bus_inputs
  set_input_delay  -clock mem_clk -min 0.0  $bus_inputs

  set bus_launch_registers {}
  foreach pin [get_fanin -to $bus_outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock] && ![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend bus_launch_registers $pin
    }
  }
  set bus_capture_registers {}
  foreach pin [get_fanout -from $bus_inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [llength [get_pins -of_objects $cell -filter "is_register_clock==1"]]} {
      lappend bus_capture_registers $pin
    }
  }

  # The bus output registers load only in the CLK cycle after mem_clk rises
  # (bus_launch), so their data has two CLK cycles to the next mem_clk edge.
  # Hold is checked against the mem_clk edge one CLK cycle before that launch.
  # The testbench asserts that every bus output and the data drive change
  # only at that launch edge.
  set_multicycle_path -setup 2 -start -from $bus_launch_registers -to [get_clocks mem_clk]
  set_multicycle_path -hold  2 -start -from $bus_launch_registers -to [get_clocks mem_clk]

  # The read data registers load only in the CLK cycle that ends on the next
  # mem_clk edge (bus_capture), three CLK cycles after the edge that launched
  # the read. Hold stays on the launching edge. The chain inputs on
  # mem_data[3:0] are among these endpoints and are not sampled outside shift.
  set_multicycle_path -setup 3 -end -from [get_clocks mem_clk] -to $bus_capture_registers
  set_multicycle_path -hold  2 -end -from [get_clocks mem_clk] -to $bus_capture_registers

  # mem_data[2:0] also enter the lanes' chains at scan_in, whose only load in
  # the lane netlist is one input buffer into the SCD pin of the first chain
  # flop, and scan_en keeps SCD deselected outside shift. The lanes' timing
  # views cannot see that, so the bus is cut from those pins here: to them
  # where the lanes are timed by their views, and through them where the
  # flat netlist holds the lanes' own flops.
  set lane_scan_inputs [get_pins {u_core.u_lane0/scan_in u_core.u_lane1/scan_in u_core.u_lane2/scan_in}]
  if {[get_property [get_cells u_core.u_lane0] is_hierarchical]} {
    set_false_path -from [get_clocks mem_clk] -through $lane_scan_inputs
  } else {
    set_false_path -from [get_clocks mem_clk] -to $lane_scan_inputs
  }
}

# ============================================================================
# SPI port
# ============================================================================

# Mode 0: the host changes MOSI and CS on the falling SCK edge and samples
# MISO on the rising one, one SCK cycle after the chip launched it.
if {$mode ne "shift"} {
  set_input_delay  -clock sck -clock_fall -max 40.0 $spi_inputs
  set_input_delay  -clock sck -clock_fall -min 0.0  $spi_inputs
  set_output_delay -clock sck -max 45.0 [get_ports spi_miso]
  set_output_delay -clock sck -min 0.0  [get_ports spi_miso]
}

# SCK and CLK are asynchronous. Commands and responses cross as a request
# toggle through a two-stage synchronizer with the data held stable, so each
# crossing is bounded to one CLK period and has no hold check.
if {$mode ne "shift"} {
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks sck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks sck] -to [get_clocks clk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sck]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks sck]
}

# ============================================================================
# Reset, status and scan pins
# ============================================================================

# rst_n is asynchronous and reaches only the reset synchronizers, so it is
# bounded to one CLK period and has no hold check.
if {$mode ne "shift"} {
  set_input_delay -clock clk 0.0 [get_ports rst_n]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# error_flag is a level that the host reads at any time, so it is bounded to
# two CLK periods behind its 10 pF load and has no hold check. The output
# delay only marks the port as constrained.
if {$mode ne "shift"} {
  set_output_delay -clock clk 0.0 [get_ports error_flag]
  set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -to [get_ports error_flag]
  set_false_path -hold -to [get_ports error_flag]
}

# The tester changes scan_en half a clk period after a rising edge. The flow
# times it so at the functional period, the harder case, and shift mode at
# the tester's own timing below.
if {$mode eq "flow"} {
  set_input_delay -clock clk [expr {0.5 * $clk_period}] [get_ports scan_en]
}

# In shift the chains use mem_data[3:0] in and mem_data[7:4] out, and test
# mode keeps the mem_data[3:0] drivers off. spi_sck is an input there too,
# though the SCK mux leaves it unused. The tester drives every input, scan_en
# among them, half a period after a clk rising edge and strobes every output
# a quarter period before one, each within 2 ns (integration notes, section
# 8.2), so each port has a minimum and a maximum delay and keeps its hold
# check.
if {$mode eq "shift"} {
  set tester_skew 2.0
  set drive       [expr {0.5 * $clk_period}]
  set strobe      [expr {0.25 * $clk_period}]

  set shift_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk rst_n test_mode}} {
      lappend shift_inputs $port
    }
  }
  set shift_outputs {}
  foreach port [all_outputs] {
    if {[get_full_name $port] ni {mem_data[0] mem_data[1] mem_data[2] mem_data[3]}} {
      lappend shift_outputs $port
    }
  }
  set_input_delay  -clock clk -max [expr {$drive + $tester_skew}]  $shift_inputs
  set_input_delay  -clock clk -min [expr {$drive - $tester_skew}]  $shift_inputs
  set_output_delay -clock clk -max [expr {$strobe + $tester_skew}] $shift_outputs
  set_output_delay -clock clk -min [expr {$strobe - $tester_skew}] $shift_outputs

  # No path reaches the mem_data[3:0] drivers, so no bound covers them and
  # they carry the same 40% budget as a plain output delay.
  set_output_delay -clock clk -max [expr {0.4 * $clk_period}] [get_ports {mem_data[0] mem_data[1] mem_data[2] mem_data[3]}]
  set_output_delay -clock clk -min 0.0                        [get_ports {mem_data[0] mem_data[1] mem_data[2] mem_data[3]}]
}

# ============================================================================
# Forwarded clock latency in the flow
# ============================================================================

# The arrival of the divider's edge at the mem_clk pad, with clk propagated
# and the board load set, is the ideal copy's latency (10.66 ns at the slow
# corner on the extracted database of run C6).
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
  set forwarded [find_timing_paths -to [get_ports mem_clk] -unconstrained -path_delay max]
  if {[llength $forwarded] != 1} {
    error "gomera.sdc: no path from the clk tree to the mem_clk pad"
  }
  set_clock_latency -source [sta::time_sta_ui [[lindex $forwarded 0] data_arrival_time]] [get_clocks mem_clk]
}

# The flow loads all three corners in one session, where the ideal copy's
# latency can take only one value, the slow corner's. At the fast corner every
# bus input then reads as a hold miss of several nanoseconds (-0.74 ns after
# repair on a trial of the chip), and repair would string delay cells in
# front of the read data registers. The bus's hold is therefore judged by
# sign-off alone, one corner a session, and left out of the flow's repair.
if {$mode eq "flow"} {
  set_false_path -hold -from [get_clocks mem_clk]
  set_false_path -hold -to   [get_clocks mem_clk]
}
