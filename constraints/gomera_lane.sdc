# ----------------------------------------------------------------------------
# gomera_lane.sdc  Lane partition constraints
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow reads this file without one and then
# leaves scan_en free, so that shift paths get hold repair at the func period.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "gomera_lane.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================

set period [dict get {func 7.5 shift 40.0 flow 7.5} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.05  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# scan_en is low in the application and high while the chains shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# The chip drives every input from a repeater and loads every output with
# about 300 um of channel wire. The flow writes the lane's timing views, which
# would count a driver on clk into every arc, so only sign-off drives clk.
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
if {$mode ne "flow"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.05 [all_outputs]

# ============================================================================
# Port budgets against the chip
# ============================================================================

set outside [at_mean_arrival clk]

# Requests and state words leave lane registers. The chip's share covers the
# wire to the voter under lane 1, the bitwise majority and the check-bit code
# ahead of the voted register, so the lane keeps 30% for its output path.
set request_outputs [get_ports {fetch_valid fetch_addr* fetch_fault data_* state_read_data*}]

set_output_delay {*}$outside -max [expr {0.70 * $period}] $request_outputs
set_output_delay {*}$outside -min 0.0                     $request_outputs

# Fetch and load returns end cycle S at the top, after way select, merge,
# alignment and the wire to the farthest lane. The lane only registers them.
set return_inputs [get_ports {fetch_return_* load_return_*}]

set_input_delay {*}$outside -max [expr {0.70 * $period}] $return_inputs
set_input_delay {*}$outside -min 0.0                     $return_inputs

# Stall, resync, state writes, fault injection, interrupt and core reset come
# from top registers over the channel to all three lanes. The lane keeps 60%
# for the stall clock gate enable and the register-file write decode.
set control_inputs [get_ports {rst_n lane_stall resync_* state_read_index* state_write_* inject_* irq}]

set_input_delay {*}$outside -max [expr {0.40 * $period}] $control_inputs
set_input_delay {*}$outside -min 0.0                     $control_inputs

# Scan ports run to the bus pads and the chip's own chain flops. The chip
# routes them across the core, so each side takes half the period.
set scan_inputs [get_ports {scan_en scan_in}]

set_input_delay  {*}$outside -max [expr {0.50 * $period}] $scan_inputs
set_input_delay  {*}$outside -min 0.0                     $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0.0                     [get_ports scan_out]
