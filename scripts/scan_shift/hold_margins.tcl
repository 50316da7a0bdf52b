# ----------------------------------------------------------------------------
# hold_margins.tcl  Hold of every scan hop of the chip as the timed shift sees it
# ----------------------------------------------------------------------------
# Reads what write_sdf.tcl reads (SDF_LIBERTY, SDF_ODB, SDF_SDC, SDF_SPEF) in
# shift mode, takes out the SDC's 5% derates and hold uncertainty, which the
# simulation does not apply, and writes one line per scan input (each SCD pin
# and each lane's scan_in) to RACE_OUT: pin, startpoint, hold slack, the
# Liberty hold limit, data arrival and capture clock arrival (ns). Arrival
# minus clock below zero is a hop that a flop model with zero hold would
# shift wrongly; slack below zero is one that misses the Liberty hold.

foreach library $::env(SDF_LIBERTY) { read_liberty $library }
read_db $::env(SDF_ODB)
set ::SIGNOFF_MODE shift
read_sdc $::env(SDF_SDC)
read_spef $::env(SDF_SPEF)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty -hold 0.0 [all_clocks]
set_cmd_units -time ns
set pins [concat [get_pins -hierarchical */SCD] [get_pins {u_core.u_lane*/scan_in}]]
set out [open $::env(RACE_OUT) w]
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -to $pins] {
  puts $out [format "%s %s %.4f %.4f %.4f %.4f" [sta::get_full_name [$end pin]] [sta::get_full_name [get_property $end startpoint]] \
    [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end margin]] [sta::time_sta_ui [$end data_arrival_time]] \
    [sta::time_sta_ui [$end target_clk_delay]]]
}
close $out
