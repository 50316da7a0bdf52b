# ----------------------------------------------------------------------------
# scan_stitch.tcl  Lane scan chain
# ----------------------------------------------------------------------------

source $::env(GOMERA_FLOW)/scan.tcl

set block [ord::get_db_block]

set enable [[$block findBTerm scan_en] getNet]
set input  [[$block findBTerm scan_in] getNet]
set output [[$block findBTerm scan_out] getNet]

set flops [scan_order [scan_flops]]
set last  [scan_stitch $flops $enable $input]
scan_move_sinks $output $last
scan_repair_ties

puts "scan_stitch: lane chain of [llength $flops] flops"
