# ----------------------------------------------------------------------------
# eco.tcl  Last repairs on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(GOMERA_FLOW)/route_nets.tcl

set started [clock seconds]

# The stage runs in rounds. The first repairs the routed database. When it
# leaves a setup miss at the slow corner, flow.mk runs a second on the
# first's result, starting from the extraction of its rerouted wires: the
# first round judges its own changes on estimates, and the lane of run R16
# read +0.035 ns in its repair and -0.023 ns once the changed nets were
# routed and extracted. The second round mends setup by useful skew alone
# (Useful skew, below). Each round has its own logs, reports and cell names.
set ::eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
  set ::eco_round $::env(ECO_ROUND)
}
if {$::eco_round == 1} {
  set ::eco_input   $::env(RESULTS_DIR)/5_route.odb
  set ::eco_markers $::env(REPORTS_DIR)/5_route_drc.rpt
  set ::eco_stem    5_4_eco
  set ::eco_prefix  eco
} elseif {$::eco_round == 2} {
  set ::eco_input   $::env(RESULTS_DIR)/6_1_fill.odb
  set ::eco_markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set ::eco_stem    5_5_eco2
  set ::eco_prefix  eco2
} else {
  error "eco.tcl: ECO_ROUND $::eco_round, where 1 or 2 is known"
}
read_db $::eco_input
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# ============================================================================
# Procedures
# ============================================================================

proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

proc cell_state {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { $iterm getName }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $pins
}

# Sign-off extracts once and scales the capacitance of each corner by the
# C_UNIT line of its SPEF: 1.12 at slow (max RC), 0.88 at fast (min RC).
# The stage extracts in a session of its own, because extract_parasitics
# rewrites the wires of the database it runs on: it drops the router's
# patches and left non-orthogonal segments that stopped the reroute with
# DRT-1010 on the lane of run L6.
proc extract {odb stem} {
  set ::env(ECO_EXTRACT_ODB)  $odb
  set ::env(ECO_EXTRACT_SPEF) $stem.spef
  exec [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(GOMERA_FLOW)/eco_extract.tcl >@ stdout 2>@ stderr

  set scales {slow 1.12 typ 1.0 fast 0.88}
  foreach corner $::env(CORNERS) {
    set nominal [open $stem.spef]
    set scaled  [open ${stem}_$corner.spef w]
    set found 0
    while {[gets $nominal line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        puts $scaled "*C_UNIT [dict get $scales $corner] PF"
        set found 1
        break
      }
      puts $scaled $line
    }
    if {!$found} {
      error "eco.tcl: no '*C_UNIT 1 PF' line in $stem.spef"
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
  }
}

proc read_parasitics {stem} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Worst and total slack and failing endpoints of each corner, as sign-off
# counts them, and the slew, capacitance and fanout violations
proc report_eco {label} {
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
      set failing {}
      foreach path [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set slack [expr {[$path slack] * 1e9}]
        set pin [get_full_name [$path pin]]
        if {$slack < 0.0 && (![dict exists $failing $pin] || $slack < [dict get $failing $pin])} {
          dict set failing $pin $slack
        }
      }
      set total [tcl::mathop::+ 0.0 {*}[dict values $failing]]
      puts [format "eco.tcl: %-6s %-4s %-5s WNS %7.3f ns  TNS %9.3f ns  failing %5d" \
        $label $corner $check $worst $total [dict size $failing]]
    }
  }
  # sta::max_fanout_violation_count crashed here, so the report is counted
  set counts {}
  foreach kind {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -no_line_splits
    lappend counts $kind [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  }
  puts "eco.tcl: $label violations $counts"
}

# Routes the nets without wires, then reroutes what the router leaves on its
# markers. Rerouting only the marked nets on their guides went from 19 to 27
# and 47 markers on the chip of run C8, and routing every signal net again on
# the same guides kept run R22's 9 markers where they were, over an SRAM row
# that only TopMetal1 crosses upright. So each later round takes out the
# wires of the marked nets and of every signal net within 10 um, then 30 um,
# of a marker, and routes them on a fresh global route, as the route check
# does (after the chip's antenna repair, the 10 um round of runs R24 and R25
# and the 30 um round of run R25 kept every marker). Should markers be left,
# the database is written as the stage's _failed.odb before the stage stops,
# so that they can be looked at.
proc route_until_clean {report_name} {
  set iterations [eco_route_iterations]
  set margins {10 30}
  for {set round 1} {1} {incr round} {
    detailed_route -output_drc $report_name -droute_end_iter $iterations -verbose 1
    lassign [router_markers $report_name] count nets boxes
    puts "eco.tcl: detailed route round $round, $count markers on [dict size $nets] signal nets ([elapsed])"
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach box $boxes {
      puts "eco.tcl:   marker at [lmap value $box { format %.3f [expr {$value / double($dbu)}] }] um"
    }
    if {$count == 0} {
      return
    }
    if {$round > [llength $margins]} {
      break
    }
    set margin [lindex $margins [expr {$round - 1}]]
    set nets [dict merge $nets [nets_near $boxes $margin]]
    puts "eco.tcl: [destroy_wires $nets] wires taken out on the markers and within $margin um of them"
    eco_global_route
  }
  orfs_write_db $::env(RESULTS_DIR)/${::eco_stem}_failed.odb
  error "eco.tcl: $count router markers left after $round rounds, see $report_name"
}

# ============================================================================
# Timing as sign-off reads it
# ============================================================================

# The resizer estimates the nets that it changes from placement. Every other
# net keeps its extracted wire.
estimate_parasitics -placement

set stem_before $::env(RESULTS_DIR)/${::eco_stem}_before
extract $::eco_input $stem_before
read_parasitics $stem_before

# Repair runs in func, sign-off's main mode. It holds every setup and hold
# miss of runs L6 and C6: mbist reads the same paths, and shift misses hold
# only on paths that func also misses. The flow's own mode leaves the lane's
# clk undriven and gives the chip an ideal mem_clk, so it reads other slack.
set ::SIGNOFF_MODE    func
set ::clock_tree_built 1
source $::env(GOMERA_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# With several corners in one session, OpenSTA mixes the corners in the
# latency of a generated clock. The chip's bus pins then read -1.02 ns of
# setup and -0.63 ns of hold at the fast corner, where sign-off, one corner
# at a time, reads +3.89 ns and -0.10 ns. Paths to and from mem_clk are
# therefore left out here and judged by sign-off alone.
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    set_false_path -from $clock
    set_false_path -to   $clock
  }
}

# The port budgets are measured on the extracted tree, and the SDC's loads
# reach the reduced nets only once the SPEF is read again.
read_parasitics $stem_before
report_eco before

# ============================================================================
# Nets with router markers
# ============================================================================

lassign [router_markers $::eco_markers] marker_count marked
puts "eco.tcl: $marker_count router markers on [dict size $marked] signal nets"

# ============================================================================
# Long stages on the worst paths
# ============================================================================

# Sizing leaves single-strength gates driving long wires into the last
# registers of the worst paths: on the lane of run L8 an sg13g2_o21ai_1 on
# 116 fF took 1.42 ns (-0.403 ns), and on the chip of run C8 an
# sg13g2_nor2b_2 on 215 fF took 1.19 ns (-0.251 ns). Each stage that drives
# over 30 fF and takes over 0.25 ns, on a slow-corner path within the setup
# margin, gets an sg13g2_buf_8 at its driver, so that the gate
# drives only the buffer.
proc long_stages {} {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $::eco_setup_margin -fields {fanout capacitance slew} -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set stages {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*\d+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} \
            $line -> cap delay pin cell]} {
      continue
    }
    if {$cap > 0.030 && $delay > 0.25 && [string match sg13g2_* $cell] && ![regexp {_buf_(4|8|16)$} $cell]} {
      dict set stages $pin $cell
    }
  }
  return $stages
}

proc buffer_long_stages {} {
  global block
  set inserted 0
  dict for {name cell} [long_stages] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set pads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      if {[[[$iterm getInst] getMaster] isPad]} {
        incr pads
      }
    }
    if {$driver eq "" || $pads > 0} {
      continue
    }
    set box [$driver getBBox]
    set micron [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name ${::eco_prefix}_long_$::long_buffers \
      -net_name ${::eco_prefix}_long_net_$::long_buffers -location [list $x $y]
    puts "eco.tcl: ${::eco_prefix}_long_$::long_buffers after $name ($cell)"
    incr ::long_buffers
    incr inserted
  }
  return $inserted
}

# ============================================================================
# Scan hops into the SCK domain
# ============================================================================

# The cell pin that drives a net, or "" for a net driven by a port or by none
proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  return $driver
}

# In shift, test_mode clocks the SPI flops from clk through the SCK mux, which
# the stage, reading func only, does not time. The chain's hops from clk
# flops into them missed hold by 0.034 ns at the fast corner on run R1
# (u_chip_reset.stage2 to u_sck_reset.stage1), with over 16 ns of setup, so
# each such scan input takes a delay cell. Returns the number of SCK flops
# and the SCD pins of those hops.
proc sck_domain_hops {} {
  set block [ord::get_db_block]
  set sck [$block findBTerm spi_sck]
  if {$sck eq "NULL"} {
    return [list 0 {}]
  }
  set flops {}
  foreach net [::gomera_clock_network [list [$sck getNet]] {^sg13g2_(buf|inv|mux2|IOPadIn)}] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set flops [$inst getName] $inst
      }
    }
  }
  set hops {}
  dict for {name inst} $flops {
    set scd [$inst findITerm SCD]
    set net [$scd getNet]
    set source ""
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set net [[[$driver getInst] findITerm A] getNet]
        continue
      }
      set source [$driver getInst]
      break
    }
    if {$source ne "" && [string match sg13g2_sdf* [[$source getMaster] getName]] && ![dict exists $flops [$source getName]]} {
      lappend hops $scd
    }
  }
  return [list [dict size $flops] $hops]
}

# ============================================================================
# Repair
# ============================================================================

remove_fillers

# Cells and net connections before the edits
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[is_signal $net]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

destroy_wires $marked

# A level's own clock changes on the routed tree (the chip's SRAM clock
# trim) come after the snapshot above, so that their cells count as changed
# and their nets are routed again, and ahead of repair, so that repair sees
# their timing. Cells resized outside the resizer leave its parasitics out
# of step (EST-0104 in the repair that follows), so the estimate and the
# extraction are read again afterwards.
if {[info exists ::env(ECO_CLOCK_TCL)] && $::eco_round == 1} {
  source $::env(ECO_CLOCK_TCL)
  estimate_parasitics -placement
  read_parasitics $stem_before
  report_eco trimmed
}

# A forwarded clock (ECO_FORWARD_CLOCKS names its output ports) leaves the
# chip through the buffers that placement's repair put between its gate and
# its pad, as data. Run R10's mem_clk passed two sg13g2_buf_2 on its way to
# the pad and its 10 pF board load, 0.47 ns later than run R8's, which left
# the bus read capture at +0.003 ns. The stage times no path to or from a
# generated clock (Timing as sign-off reads it, above), so each buffer of
# that kind is sized up here to an sg13g2_buf_8, the strength of run R8's
# last buffer on that path, and sign-off judges the result. The walk
# starts at the pad's core-side input and stops at the first cell that is
# not a buffer (the clock's gate).
if {[info exists ::env(ECO_FORWARD_CLOCKS)]} {
  set forwarded 0
  foreach port $::env(ECO_FORWARD_CLOCKS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "eco.tcl: no port $port for ECO_FORWARD_CLOCKS"
    }
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      error "eco.tcl: no pad on port $port"
    }
    set net [[$pad findITerm c2p] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_(\d+)$} $master -> strength]} {
        break
      }
      if {$strength < 8} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        puts "eco.tcl: forwarded clock $port, [$inst getName] $master -> sg13g2_buf_8"
        incr forwarded
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  estimate_parasitics -placement
  read_parasitics $stem_before
  puts "eco.tcl: $forwarded buffers sized up on forwarded clocks"
}

# Setup is repaired by sizing, pin swaps and buffer removal only. On the
# routed lane of run L6, rebuffering strung over 30 buffers on the PC
# increment, which read -0.14 ns on estimated wires and -5.13 ns once they
# were legalized and routed.
#
# repair_design counts antenna diodes as fanout loads, which sign-off leaves
# aside, and one of its sg13g2_buf_1 drove 244 fF on a lane output (run E1),
# so the smallest buffer is left out here.
set_dont_use [get_lib_cells */sg13g2_buf_1]

# Setup margin of the sizing, the long-stage search and hold repair
set ::eco_setup_margin 0.1
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set ::eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
source $::env(GOMERA_FLOW)/repair_rounds.tcl
set held_clock_nets [::gomera_hold_clock_nets]

# The router's antenna diodes count as fanout loads in repair_design, but
# sign-off leaves them aside (run R8's chip holds 22 nets of more than eight
# loads with its diodes, and sign-off reads at most eight). Every fanout
# violation of run R8's routed lane (three) and chip (four) was over the
# limit only by its diodes, and the sg13g2_buf_2 that repair_design put on
# one of the lane's drove 0.306 pF in the reset tree, which cost the reset
# recovery checks 0.91 ns. The nets over the fanout limit only by their
# diodes are listed here, and the buffers that repair_design puts on them
# are taken out again once repair is over (runs/correlation.rst section 13).
#
# Holding such nets from repair_design (dont_touch) served the lane, but on
# the chip of run R9 the first repair_timing then crashed in the resizer
# (signal 11 in GlobalRouter::getPinGridPositions, or in addDirtyNet with
# buffer removal off), as it also did with the buffers taken out by
# remove_buffers right after repair_design. Repair therefore runs on the
# buffered nets, as in release 1.3, and the buffers come out after it.
proc diode_fanout_nets {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators -no_line_splits
  set report [sta::redirect_string_end]
  set held {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s.*\(VIOLATED\)} $line -> name limit fanout]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "eco.tcl: fanout report names $name, which is not one pin"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set loads [llength [$net getBTerms]]
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match -nocase *antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr diodes
      } else {
        incr loads
      }
    }
    if {$loads <= $limit} {
      lappend held [$net getName]
      puts "eco.tcl: fanout of [$net getName] over the limit by its diodes alone,\
        $loads loads and $diodes antenna diodes against $limit"
    }
  }
  return $held
}

# The buffers that repair_design put on such a net: new cells named fanout*
# whose input is the net. Hold, slew and long-stage buffers have names of
# their own and stay.
proc diode_fanout_buffers {nets cells_before} {
  set block [ord::get_db_block]
  set buffers {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco.tcl: net $name is gone after repair_design"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![dict exists $cells_before [$inst getName]]
          && [string match fanout* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
      }
    }
  }
  return $buffers
}
set diode_nets [diode_fanout_nets]
# On the first round's result, repair_design stopped on EST-0104
# (inconsistent parasitics state) with the lane of run R16, so the second
# round estimates and reads its extraction again first.
if {$::eco_round > 1} {
  estimate_parasitics -placement
  read_parasitics $stem_before
}
repair_design

# Long stages are buffered on the extracted wires before sizing and once more
# after it. Searched only after sizing, which judges its changed nets on
# estimates, the lane of run L8 kept an sg13g2_o21ai_1 on 90 fF (1.17 ns) on
# a state-port path, which read -0.001 ns once routed.
set long_buffers 0
if {$::eco_round == 1} {
  buffer_long_stages
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -verbose
  if {[buffer_long_stages] > 0} {
    repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning
  }
  puts "eco.tcl: $long_buffers buffers after long stages on paths within $::eco_setup_margin ns"
}

# ============================================================================
# Useful skew
# ============================================================================

# The second round changes no data path. The first round's changed nets are
# routed and extracted by then, and each further change reroutes nets that
# cross a full lane: on run R16's lane a second round of pin swaps and
# long-stage buffers moved the worst path from -0.023 to -0.209 ns, where a
# swapped pin's 440 um net came back 1,185 um long. Instead, a register that
# still misses setup at the slow corner by less than the skew margin below,
# whose own paths have over 0.4 ns of setup slack at every corner and whose
# data input over 0.15 ns of hold slack, gets its clock pin behind an
# sg13g2_buf_2 at its side (useful skew). On run R16's lane these are the
# fetch address registers, whose D paths come through the jump-target adder
# and whose Q paths run to the lane's ports with 0.85 ns to spare. Only the
# new clock nets and the split leaf nets are routed again.
set ::eco_skew_margin 0.05
proc worst_slack {side args} {
  set worst 1e9
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  return $worst
}
proc skew_registers {} {
  # A query's path objects are freed by the next one, so the endpoints are
  # taken first
  set ends {}
  foreach path [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $::eco_skew_margin] {
    lappend ends [list [$path pin] [expr {[$path slack] * 1e9}]]
  }
  set found {}
  foreach end $ends {
    lassign $end pin slack
    if {![string match */D [get_full_name $pin]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set sta_name [get_full_name [$pin instance]]
    set setup_after [worst_slack max -from [list [sta::find_pin "$sta_name/Q"]]]
    set hold_before [worst_slack min -to [list $pin]]
    puts [format "eco.tcl: skew candidate %s, D %.3f ns, Q setup %.3f ns, D hold %.3f ns" \
      $sta_name $slack $setup_after $hold_before]
    if {$setup_after > 0.4 && $hold_before > 0.15} {
      dict set found $sta_name $inst
    }
  }
  return $found
}
if {$::eco_round > 1} {
  # The clock nets are held from repair, which lets no buffer in either
  ::gomera_release_nets $held_clock_nets
  set skewed 0
  set micron [$block getDbUnitsPerMicron]
  dict for {sta_name inst} [skew_registers] {
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin "$sta_name/CLK"]] \
      -buffer_name ${::eco_prefix}_skew_$skewed -net_name ${::eco_prefix}_skew_net_$skewed \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    set after [worst_slack max -scenes slow -to [list [sta::find_pin "$sta_name/D"]]]
    puts [format "eco.tcl: %s_skew_%d on the clock pin of %s (from %s), D now %.3f ns" \
      $::eco_prefix $skewed $sta_name [$clock_net getName] $after]
    incr skewed
  }
  set held_clock_nets [::gomera_hold_clock_nets]
  puts "eco.tcl: $skewed registers given useful skew"
}

# repair_design left single-strength drivers on 0.15 to 0.2 pF of wire over
# the slew limit on the lane of run L8 (13 pins), so each net still over it
# gets an sg13g2_buf_4 at its driver.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
}
set slew_buffers 0
foreach name [dict keys $slew_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  # At the driver's pin, and never on a pad, whose pin lies outside the rows
  set driver [net_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] isPad]} {
    continue
  }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set micron [$block getDbUnitsPerMicron]
  # Without explicit names insert_buffer crashed in the name uniquifier
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name ${::eco_prefix}_slew_$slew_buffers \
    -net_name ${::eco_prefix}_slew_net_$slew_buffers \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  incr slew_buffers
}
puts "eco.tcl: $slew_buffers buffers on nets over the slew limit"

# A small margin covers the gap between this extraction and sign-off's,
# since with none two fast-corner endpoints stayed at -0.038 ns (run E2).
# Hold repair keeps the setup margin of the sizing.
repair_timing -hold -hold_margin 0.02 -setup_margin $::eco_setup_margin -verbose
::gomera_release_nets $held_clock_nets

# The diode-only nets get their loads back: each fanout buffer is taken out
# in the database (remove_buffers crashed in the global router's callback on
# a routed database, repair_rounds.tcl), a level of a buffer tree a round.
# The nets are timed again in the stage's last report and by sign-off.
for {set round 1} {[llength [set diode_buffers [diode_fanout_buffers $diode_nets $cells_before]]] > 0} {incr round} {
  if {$round > 4} {
    error "eco.tcl: fanout buffers still on diode-only nets after four removals: $diode_buffers"
  }
  puts "eco.tcl: fanout buffers on diode-only nets removed: $diode_buffers"
  foreach name $diode_buffers {
    ::gomera_unbuffer [$block findInst $name]
  }
}

# The hops' delay cells are put in by the first round. The walk of the
# second would pass through them to the same flops and add another.
set micron [$block getDbUnitsPerMicron]
lassign [sck_domain_hops] sck_flops sck_hops
if {$::eco_round > 1} {
  set sck_hops {}
}
foreach scd $sck_hops index [lsearch -all $sck_hops *] {
  set inst [$scd getInst]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "[$inst getName]/SCD"] \
    -buffer_name eco_scan_hold_$index -net_name eco_scan_hold_net_$index \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
puts "eco.tcl: [llength $sck_hops] delay cells on scan hops into the $sck_flops SCK flops"

# ============================================================================
# Antenna diodes
# ============================================================================

# The chip's diodes beside each macro input and each gate behind a lane
# output (flow/diodes.tcl) are placed again where repair has split their
# nets or put new gates on them, so the targets are found after it. They
# are placed by legalization alone, so that no other cell moves. The lane
# has none of its own, and the second round changes no data path.
source $::env(GOMERA_FLOW)/diodes.tcl
set diode_targets {}
set diode_count 0
set ::gomera_new_diodes {}
if {$::eco_round == 1 && $::env(DESIGN_NAME) eq "gomera"} {
  set diode_targets [::gomera_diode_targets]
  set diode_count [::gomera_place_diodes $diode_targets eco_diode 8 40 0]
  global_connect
}
puts "eco.tcl: $diode_count diodes added for [llength $diode_targets] antenna targets"

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 3] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# Legalization places these diodes in the nearest free gaps; the bound
# catches a diode thrown across the chip.
::gomera_diode_check $diode_targets 150 150 eco.tcl

# ============================================================================
# Reroute
# ============================================================================

# Every net whose pins changed, or whose cells were added, moved or resized,
# is routed again. Pin swaps and removed buffers change a net without
# changing any of its cells, and such a net keeps its old wire to the old pin
# unless it is taken out here.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}
set removed_cells 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {![is_signal $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      dict set changed_nets $name $net
      break
    }
  }
}
set destroyed [destroy_wires $changed_nets]
puts "eco.tcl: [dict size $changed_cells] cells added, moved or resized, $removed_cells removed,\
  [dict size $changed_nets] nets changed, $destroyed wires taken out ([elapsed])"

# Global routing runs once the edits are done. Started incrementally ahead
# of them, it lent the resizer its routes, and repair stopped on the chip
# with GRT-0703. At the stage's earlier reservations it stopped on the lane
# with GRT-0232, so unless the level gives its own capacity script (the
# chip's, with its SRAM covers, so that rerouted nets keep off the SRAM rows
# as the first route did), only a tenth of each layer is held back. The
# detailed router still finds the real tracks. A few added buffers in a full
# region left global routing with overflow on the lane of run L8, so it
# runs with congestion allowed; the detailed router routes only the changed
# nets and sees the real tracks (flow/route_nets.tcl, eco_global_route).
eco_global_route

set drc_report $::env(REPORTS_DIR)/${::eco_stem}_drc.rpt
if {[dict size $changed_nets] > 0 || [dict size $marked] > 0} {
  route_until_clean $drc_report
} else {
  close [open $drc_report w]
}
# The routed database before antenna repair, from which the repair can be
# tried again on its own
orfs_write_db $::env(RESULTS_DIR)/${::eco_stem}_routed.odb

# ============================================================================
# Antennas
# ============================================================================

# Rerouted nets can break the antenna rule again, so diodes are added and
# the design routed once more until check_antennas is clean. The diodes' nets
# are routed globally with the level's capacity script (flow/route_nets.tcl).
for {set round 1} {[check_antennas -report_file $::env(REPORTS_DIR)/${::eco_stem}_antennas_$round.log] > 0} {incr round} {
  if {$round > 3} {
    error "eco.tcl: antenna violations left after three repairs"
  }
  repair_antennas_rerouted
  route_until_clean $drc_report
}

# ============================================================================
# Fill and result
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/${::eco_stem}.odb

set stem_after $::env(RESULTS_DIR)/${::eco_stem}_after
extract $::env(RESULTS_DIR)/${::eco_stem}.odb $stem_after
read_parasitics $stem_after
report_eco after
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3

# The slow corner's setup slack after the round, which decides the next
set slack_file [open $::env(RESULTS_DIR)/${::eco_stem}_setup.txt w]
puts $slack_file [format %.4f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
close $slack_file

# The result takes the place of the final stage's fill step, whose copy of
# the routed database it would otherwise overwrite. Its SDC stays the flow's
# own, as the route stage wrote it, because the lane's timing views are
# written from it.
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file rename -force $::env(RESULTS_DIR)/${::eco_stem}.odb $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco.tcl: done ([elapsed])"
