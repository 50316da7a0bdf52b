# ----------------------------------------------------------------------------
# views.tcl  Lane timing view of one corner on extracted wires
# ----------------------------------------------------------------------------

# The flow's own abstract step reads the final report's SPEF, which has the
# database's cut resistances (a tenth of the kit's) and no corner scale. The
# chip's sign-off times the lanes by these views, so each is written from
# sign-off's extraction scaled to its corner (VIEW_SPEF), one corner a
# session.
#
# The views are read without the SDC's driving cells. A driving cell would
# count its own delay into every arc and check (the clock port's into the
# clock latency), and it takes precedence over the input slews that the
# checks below are timed at. The model's arcs are tables over the input slew,
# so the chip's own drivers time them.
source $::env(SCRIPTS_DIR)/load.tcl
set reader [open $::env(RESULTS_DIR)/6_final.sdc]
set writer [open $::env(RESULTS_DIR)/views.sdc w]
set drives 0
while {[gets $reader line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr drives
    continue
  }
  puts $writer $line
}
close $reader
close $writer
if {$drives == 0} {
  error "views.tcl: 6_final.sdc sets no driving cell"
}
load_design 6_final.odb views.sdc

read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_timing_model -scene $::env(CORNERS) $view
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# ============================================================================
# Derated checks, indexed by input slew
# ============================================================================

# write_timing_model leaves the SDC's 5% derates out of the model. The chip
# derates the view's delay arcs again, but not its setup and hold values,
# which hold the lane's own data delay and clock latency. Each of those
# values is therefore written again from this session's derated timing. With
# every data input at zero delay and no uncertainty, a setup value is the
# period less the input's setup slack, and a hold value is its hold slack
# negated. With the derates at 1.0 this gives the model's own values.
#
# The model writes each check as one value, timed at the SDC's drive. In the
# chip, scan_en reaches the lanes' clock gates through the lane's input
# buffers with a slower edge than that drive gives, and on run R4 the views
# read shift-mode setup 0.067 ns better than flat timing did. Each check is
# therefore a table over the slew at the lane's pin (constrained pin
# transition), timed with the port at each slew of CHECK_SLEWS in turn.
set_clock_uncertainty 0 [all_clocks]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $data_inputs
set period [get_property [get_clocks clk] period]

set check_slews {0.02 0.1 0.25 0.5 1.0 2.0}
set slacks {}
foreach slew $check_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_name $port]
    foreach side {max min} {
      foreach transition {rise fall} {
        dict lappend slacks $name,$side,$transition [get_property $port slack_${side}_$transition]
      }
    }
  }
}

# A table whose values do not change with the slew would mean that the port's
# drive was not replaced by set_input_transition.
set varied 0
dict for {key series} $slacks {
  if {[lindex $series 0] != [lindex $series end] && abs([lindex $series 0]) < 1e20} {
    incr varied
  }
}
if {$varied == 0} {
  error "views.tcl: no check changes with the input slew"
}

set file [open $view]
set lines [split [read -nonewline $file] \n]
close $file

set file [open $view w]
set template 0
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\)} $line -> name]} {
    set port [get_ports $name]
  } elseif {[regexp {timing_type : (setup|hold)_(\w+);} $line -> check edge]} {
    if {$edge ne "rising"} {
      error "views.tcl: $name has a $check check on the $edge edge of clk"
    }
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent transition rest]} {
    set side [dict get {setup max hold min} $check]
    set values {}
    foreach slack [dict get $slacks [get_name $port],$side,$transition] {
      if {abs($slack) >= 1e20} {
        error "views.tcl: $name has a $check check but no constrained path"
      }
      lappend values [format %.5f [expr {$check eq "setup" ? $period - $slack : -$slack}]]
    }
    set line "$indent${transition}_constraint(gomera_check_slew)$rest"
  } elseif {[info exists values] && [regexp {^(\s*)values\(} $line -> indent]} {
    set line [format {%svalues("%s");} $indent [join $values ", "]]
    unset values
  } elseif {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    puts $file "${indent}lu_table_template(gomera_check_slew) \{"
    puts $file "$indent  variable_1 : constrained_pin_transition;"
    puts $file "$indent  index_1(\"[join $check_slews {, }]\");"
    puts $file "$indent\}"
    set template 1
  }
  puts $file $line
}
close $file
if {[info exists values]} {
  error "views.tcl: a check table of $name has no values line"
}
if {!$template} {
  error "views.tcl: the model has no lu_table_template(template_1) to write the check template beside"
}
