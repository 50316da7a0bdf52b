# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

# Runs in the flow's environment (make run), which gives the flow's settings.
# CHECK_LEVEL is lane or gomera, CHECK_ODB the placed database.
set failures 0

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_floorplan: $name is not set"
  }
  return $::env($name)
}

proc check {ok message} {
  if {$ok} {
    puts "check_floorplan: pass  $message"
  } else {
    puts "check_floorplan: FAIL  $message"
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc layer_index {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "check_floorplan: no layer $name"
  }
  return [$layer getRoutingLevel]
}

# Follows a net through buffers and delay cells to the input pins it feeds.
# With all set, returns the nets passed on the way instead.
proc sinks_through_buffers {net {all 0}} {
  set sinks {}
  set passed {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    lappend passed $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {$all} {
    return $passed
  }
  return $sinks
}

proc find_block_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && $name in [split [$inst getName] "./"]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "check_floorplan: [llength $found] macros named $name"
  }
  return [lindex $found 0]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Walks a chain from a net: each step is the one scan input that the net
# feeds. Returns the flops in order and the net after the last one.
proc walk_chain {net} {
  set flops {}
  while {1} {
    set next {}
    foreach iterm [sinks_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next $iterm
      }
    }
    if {[llength $next] == 0} {
      return [list $flops $net]
    }
    if {[llength $next] > 1} {
      check 0 "net [$net getName] feeds [llength $next] scan inputs"
      return [list $flops $net]
    }
    set inst [[lindex $next 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
}

set level [need_env CHECK_LEVEL]
set odb   [need_env CHECK_ODB]
if {$level ni {lane gomera}} {
  error "check_floorplan: unknown level $level"
}
if {![file exists $odb]} {
  error "check_floorplan: no database $odb"
}
read_db $odb

set block [ord::get_db_block]
set die   [box_um [$block getDieArea]]
set core  [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# ============================================================================
# Routing layers
# ============================================================================

set min_layer [need_env MIN_ROUTING_LAYER]
set max_layer [need_env MAX_ROUTING_LAYER]
set top_layer [expr {$level eq "lane" ? "Metal5" : "TopMetal2"}]

check [expr {$min_layer eq "Metal2"}] "signals start on Metal2 ($min_layer)"
check [expr {$max_layer eq $top_layer}] "signals end on $top_layer ($max_layer)"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [layer_index $top_layer]} {
      incr high_wires
    }
  }
}
check [expr {$high_wires == 0}] "no signal wire above $top_layer ($high_wires)"

# ============================================================================
# Lane
# ============================================================================

if {$level eq "lane"} {
  set off_edge {}
  set bad_layer {}
  foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$type in {POWER GROUND}} {
          if {$layer ne "TopMetal1"} {
            lappend bad_layer [$bterm getName]
          }
          continue
        }
        if {[um [$box yMin]] > $die_y0} {
          lappend off_edge [$bterm getName]
        }
        if {$layer ni {Metal2 Metal4}} {
          lappend bad_layer [$bterm getName]
        }
      }
    }
  }
  check [expr {[llength $off_edge] == 0}] "signal pins on the south edge ([llength $off_edge] elsewhere)"
  check [expr {[llength $bad_layer] == 0}] "signal pins on Metal2 or Metal4, supply pins on TopMetal1 ([llength $bad_layer] not)"

  set supply_pins 0
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      incr supply_pins [llength [$bterm getBPins]]
    }
  }
  check [expr {$supply_pins >= 2}] "VDD and VSS straps are supply pins ($supply_pins)"

  # Taps, repair and the clock tree still add area after placement, and
  # Metal2 to Metal5 stop routing cleanly somewhere above 70%.
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
  check [expr {$utilization <= 72.0}] [format "placed utilization %.1f%% at most 72%%" $utilization]

  # One chain from scan_in to scan_out through every flop.
  set enable [[$block findBTerm scan_en] getNet]
  set flops  [scan_flops]
  lassign [walk_chain [[$block findBTerm scan_in] getNet]] chain last
  set reaches_out 0
  foreach net [sinks_through_buffers $last 1] {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out"} {
        set reaches_out 1
      }
    }
  }
  set enabled 0
  foreach iterm [sinks_through_buffers $enable] {
    if {[[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      incr enabled
    }
  }
  check [expr {[llength $chain] == [llength $flops] && [llength [lsort -unique $chain]] == [llength $flops]}] \
    "chain holds every flop once ([llength $chain] of [llength $flops])"
  check $reaches_out "chain ends on scan_out"
  check [expr {$enabled == [llength $flops]}] "scan_en reaches every SCE ($enabled)"
}

# ============================================================================
# Chip
# ============================================================================

if {$level eq "gomera"} {
  source [file join [need_env GOMERA_FLOW] gomera/pinout.tcl]

  check [expr {abs(($die_x1 - $die_x0) - ($die_y1 - $die_y0)) < 0.01}] "die is square"
  check [expr {abs(($core_x1 - $core_x0) - ($core_y1 - $core_y0)) < 0.01}] "core is square"

  # ==========================================================================
  # Utilization
  # ==========================================================================

  # The core side is the smallest whole number of 30.24 um steps at which the
  # synthesized cells of all levels and the SRAMs fill at most the target.
  set figures {}
  foreach name {gomera_top_cell_area_um2 gomera_lane_cell_area_um2 gomera_sram_area_um2} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} {
      error "check_floorplan: the database holds no $name"
    }
    dict set figures $name [$property getValue]
  }
  set target [expr {[need_env CORE_UTILIZATION_TARGET] / 100.0}]
  set total  [expr {[dict get $figures gomera_top_cell_area_um2] + 3 * [dict get $figures gomera_lane_cell_area_um2] + [dict get $figures gomera_sram_area_um2]}]
  set side   [expr {$core_x1 - $core_x0}]
  set utilization [expr {$total / ($side * $side)}]
  # The core has been fixed at 58 steps of 30.24 um since the RTL freeze, and
  # the utilization of later RTL must stay within a point of the target.
  check [expr {$target == 0.53}] "utilization target 53% ([expr {100 * $target}]%)"
  check [expr {abs($side - 58 * 30.24) < 0.01}] [format "core %.2f um, the fixed 1753.92 um" $side]
  check [expr {abs($utilization - $target) <= 0.01}] \
    [format "%.1f%% utilization within a point of the target" [expr {100 * $utilization}]]

  # ==========================================================================
  # Pads
  # ==========================================================================

  set pads {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match PAD* [$master getType]] && [string match sg13g2_IOPad* [$master getName]]} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set distances [list [expr {$die_y1 - $y}] north [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east [expr {$y - $die_y0}] south]
      set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
      set along [dict get [list north $x west [expr {-$y}] east [expr {-$y}] south $x] $side]
      dict lappend pads $side [list $along $inst]
    }
  }
  check [expr {[llength [concat {*}[dict values $pads]]] == 68}] "68 pads"

  foreach side {north west east south} {
    set expected [set pinout_$side]
    set found {}
    if {[dict exists $pads $side]} {
      foreach item [lsort -real -index 0 [dict get $pads $side]] {
        set inst [lindex $item 1]
        set kind ""
        dict for {supply master} $pinout_supplies {
          if {[[$inst getMaster] getName] eq $master} {
            set kind $supply
          }
        }
        if {$kind eq ""} {
          foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
              foreach bterm [[$iterm getNet] getBTerms] {
                set kind [$bterm getName]
              }
            }
          }
        }
        lappend found $kind
      }
    }
    check [expr {$found eq $expected}] "$side pads in pinout order"
  }

  # ==========================================================================
  # Macros
  # ==========================================================================

  set rows {
    lanes        {R0 u_lane0 u_lane1 u_lane2}
    icache_data  {R0 u_icache_data_b0 u_icache_data_b1}
    tags         {MX u_icache_tag u_dcache_tag}
    way0         {R0 u_dcache_data_w0b0 u_dcache_data_w0b1}
    way1         {MX u_dcache_data_w1b0 u_dcache_data_w1b1}
  }
  set extent {}
  set macros {}
  dict for {row spec} $rows {
    set names [lassign $spec orientation]
    foreach name $names {
      set inst [find_block_inst $name]
      lappend macros $inst
      check [expr {[$inst getOrient] eq $orientation}] "$name faces [expr {$orientation eq "R0" ? "down" : "up"}] ([$inst getOrient])"
      check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {![dict exists $extent $row]} {
        dict set extent $row [list $x0 $y0 $x1 $y1]
      }
      lassign [dict get $extent $row] rx0 ry0 rx1 ry1
      dict set extent $row [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
      check [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "$name inside the core"
    }
  }

  # The stack from north to south, with the channel minimums of the floorplan.
  set gaps {
    lanes       icache_data 130.0 voter
    icache_data tags        120.0 I-cache
    tags        way0         10.0 back-to-back
    way0        way1        150.0 LSU
  }
  foreach {upper lower minimum name} $gaps {
    set gap [expr {[lindex [dict get $extent $upper] 1] - [lindex [dict get $extent $lower] 3]}]
    check [expr {$gap >= $minimum}] [format "%s channel %.1f um, at least %.0f" $name $gap $minimum]
  }
  check [expr {[lindex [dict get $extent way1] 1] - $core_y0 <= 20.0}] "way 1 row on the south core edge"
  check [expr {$core_y1 - [lindex [dict get $extent lanes] 3] <= 20.0}] "lanes on the north core edge"

  set widest 0.0
  foreach row {icache_data tags way0 way1} {
    set widest [expr {max($widest, [lindex [dict get $extent $row] 2])}]
  }
  check [expr {$core_x1 - $widest >= 300.0}] [format "memory controller strip %.0f um wide, at least 300" [expr {$core_x1 - $widest}]]

  # ==========================================================================
  # Keep-outs
  # ==========================================================================

  set halo 10.0
  set intruders 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
      lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
      if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 - $halo && $y0 < $my1 + $halo} {
        incr intruders
        if {$intruders <= 5} {
          puts [format "check_floorplan: %s at (%.2f %.2f) near %s" [$inst getName] $x0 $y0 [$macro getName]]
        }
      }
    }
  }
  check [expr {$intruders == 0}] "no cell within $halo um of a lane or SRAM ($intruders)"

  set overlaps 0
  foreach a $macros {
    foreach b $macros {
      if {$a ne $b} {
        lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
        lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
        if {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1} {
          incr overlaps
        }
      }
    }
  }
  check [expr {$overlaps == 0}] "no macros overlap"

  # ==========================================================================
  # Power grid
  # ==========================================================================

  # TM2.bR: lines wider than 5 um keep 5 um from any TopMetal2 line that runs
  # beside them for more than 50 um, power straps and rings included.
  set tm2 {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
          lappend tm2 [concat [box_um $wire] [$net getName]]
        }
      }
    }
  }
  set too_close 0
  for {set i 0} {$i < [llength $tm2]} {incr i} {
    lassign [lindex $tm2 $i] ax0 ay0 ax1 ay1 anet
    for {set j [expr {$i + 1}]} {$j < [llength $tm2]} {incr j} {
      lassign [lindex $tm2 $j] bx0 by0 bx1 by1 bnet
      set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > 5.0 || min($bx1 - $bx0, $by1 - $by0) > 5.0}]
      if {!$wide || $anet eq $bnet} {
        continue
      }
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
      set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
      if {($run_x > 50.0 && $gap_y >= 0.0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x >= 0.0 && $gap_x < 5.0)} {
        incr too_close
      }
    }
  }
  check [expr {[llength $tm2] > 0}] "TopMetal2 ring and straps present ([llength $tm2] shapes)"
  check [expr {$too_close == 0}] "TM2.bR spacing between wide TopMetal2 lines ($too_close pairs closer)"

  # Every Metal4 supply stripe of every SRAM is crossed by a Metal5 strap of
  # its own net. The SRAMs face down (R0) or up (MX) only.
  foreach macro [lrange $macros 3 end] {
    set master [$macro getMaster]
    set height [um [$master getHeight]]
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    set stripes 0
    set missed 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set straps {}
      foreach swire [[$iterm getNet] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5"} {
            lappend straps [box_um $wire]
          }
        }
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal4"} {
            continue
          }
          set x0 [expr {$mx0 + [um [$shape xMin]]}]
          set x1 [expr {$mx0 + [um [$shape xMax]]}]
          if {[$macro getOrient] eq "MX"} {
            set y0 [expr {$my0 + $height - [um [$shape yMax]]}]
            set y1 [expr {$my0 + $height - [um [$shape yMin]]}]
          } else {
            set y0 [expr {$my0 + [um [$shape yMin]]}]
            set y1 [expr {$my0 + [um [$shape yMax]]}]
          }
          incr stripes
          set crossed 0
          foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 <= $x0 && $sx1 >= $x1 && $sy1 > $y0 && $sy0 < $y1} {
              set crossed 1
            }
          }
          if {!$crossed} {
            incr missed
          }
        }
      }
    }
    check [expr {$stripes > 0 && $missed == 0}] "Metal5 straps cross the supply stripes of [$macro getName] ($missed of $stripes missed)"
  }

  # ==========================================================================
  # Scan chains
  # ==========================================================================

  proc pad_net {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match PAD* [[$inst getMaster] getType]]} {
        return [[$inst findITerm $pin] getNet]
      }
    }
    error "check_floorplan: no pad on $port"
  }

  set property [odb::dbIntProperty_find $block gomera_lane_scan_flops]
  if {$property eq "NULL"} {
    error "check_floorplan: the database holds no gomera_lane_scan_flops"
  }
  set lane_flops [$property getValue]

  set seen {}
  set lengths {}
  foreach k {0 1 2 3} {
    set net [pad_net "mem_data\[$k\]" p2c]
    set length 0
    if {$k < 3} {
      set lane [find_block_inst u_lane$k]
      set into_lane 0
      foreach iterm [sinks_through_buffers $net] {
        if {[$iterm getInst] eq $lane && [[$iterm getMTerm] getName] eq "scan_in"} {
          set into_lane 1
        }
      }
      check $into_lane "mem_data\[$k\] enters lane $k"
      set net [[$lane findITerm scan_out] getNet]
      set length $lane_flops
    }
    lassign [walk_chain $net] chain last
    incr length [llength $chain]
    lappend seen {*}$chain
    lappend lengths $length

    # The chain's last net reaches the mem_data[4+k] pad within the two or
    # three gates of the test mode mux.
    set pad_pin ""
    foreach iterm [[pad_net "mem_data\[[expr {$k + 4}]\]" c2p] getITerms] {
      if {[[$iterm getMTerm] getName] eq "c2p"} {
        set pad_pin $iterm
      }
    }
    set reaches 0
    set front [list $last]
    for {set depth 0} {$depth < 3 && !$reaches} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [sinks_through_buffers $net] {
          if {$iterm eq $pad_pin} {
            set reaches 1
          }
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set front $next
    }
    check $reaches "chain $k ends on mem_data\[[expr {$k + 4}]\]"
    if {[llength $chain]} {
      check [expr {![string match *stage1* [[lindex $chain end] getName]]}] "chain $k does not end on a synchronizer's first stage"
    }
  }

  set flops [scan_flops]
  check [expr {[llength $seen] == [llength $flops] && [llength [lsort -unique $seen]] == [llength $flops]}] \
    "chains hold every top flop once ([llength $seen] of [llength $flops])"

  set mean [expr {([tcl::mathop::+ {*}$lengths]) / 4.0}]
  set spread 0.0
  foreach length $lengths {
    set spread [expr {max($spread, abs($length - $mean) / $mean)}]
  }
  check [expr {$spread <= 0.10}] [format "chains of %s flops within 10%% of their mean" [join $lengths ", "]]

  set enabled 0
  foreach iterm [sinks_through_buffers [pad_net scan_en p2c]] {
    if {[[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      incr enabled
    }
  }
  check [expr {$enabled == [llength $flops]}] "scan_en reaches every top SCE ($enabled of [llength $flops])"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "check_floorplan: $level FAILED with $failures failures"
  exit 1
}
puts "check_floorplan: $level passed"
