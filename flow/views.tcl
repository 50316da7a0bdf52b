# ----------------------------------------------------------------------------
# views.tcl  Lane timing view of one corner on extracted wires
# ----------------------------------------------------------------------------

# The flow's own abstract step reads the final report's SPEF, which has the
# database's cut resistances (a tenth of the kit's) and no corner scale. The
# chip's sign-off times the lanes by these views, so each is written from
# sign-off's extraction scaled to its corner (VIEW_SPEF), one corner a
# session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_timing_model -scene $::env(CORNERS) $view
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# ============================================================================
# Derated checks
# ============================================================================

# write_timing_model leaves the SDC's 5% derates out of the model. The chip
# derates the view's delay arcs again, but not its setup and hold values,
# which hold the lane's own data delay and clock latency. Each of those
# values is therefore written again from this session's derated timing. With
# every data input at zero delay and no uncertainty, a setup value is the
# period less the input's setup slack, and a hold value is its hold slack
# negated. With the derates at 1.0 this gives the model's own values.
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set period [get_property [get_clocks clk] period]

set file [open $view]
set lines [split [read -nonewline $file] \n]
close $file

set file [open $view w]
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\)} $line -> name]} {
    set port [get_ports $name]
  } elseif {[regexp {timing_type : (setup|hold)_(\w+);} $line -> check edge]} {
    if {$edge ne "rising"} {
      error "views.tcl: $name has a $check check on the $edge edge of clk"
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> transition]} {
    set side [dict get {setup max hold min} $check]
    set slack [get_property $port slack_${side}_$transition]
    set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
  } elseif {[info exists value] && [regexp {^(\s*)values\(} $line -> indent]} {
    set line [format {%svalues("%.5f");} $indent $value]
    unset value
  }
  puts $file $line
}
close $file
