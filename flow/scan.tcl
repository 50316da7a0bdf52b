# ----------------------------------------------------------------------------
# scan.tcl  Scan chain stitching by location
# ----------------------------------------------------------------------------

# Scan flops of the block. A hardened lane is a block master and is never
# listed.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine order: bands of four rows from north to south, west to east in
# one band and back in the next, so that each SCD net stays short.
proc scan_order {flops} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {4 * 3.78 * $micron}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int(floor(-$y / $band))}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Joins SCE to the enable net and SCD of each flop to the previous flop's Q,
# the first one to the chain's input net. Returns the net of the last Q.
proc scan_stitch {flops enable_net input_net} {
  set previous $input_net
  foreach inst $flops {
    set sce [$inst findITerm SCE]
    set scd [$inst findITerm SCD]
    $sce disconnect
    $sce connect $enable_net
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  return $previous
}

# Moves every sink of a net to another net, and removes tie cells and nets
# left without a load.
proc scan_move_sinks {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  foreach bterm [$from getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $to
    }
  }
  scan_drop_dangling $from
}

proc scan_drop_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::env(SCAN_TIE_CELLS)} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Splits the tie cells so that each drives one load, as the floorplan would
# have done before the scan pins were joined.
proc scan_repair_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(SCAN_TIE_CELLS)} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          scan_drop_dangling [$iterm getNet]
        }
      }
    }
  }
  set separation 0
  if {[info exists ::env(TIE_SEPARATION)]} {
    set separation $::env(TIE_SEPARATION)
  }
  foreach {cell port} $::env(SCAN_TIE_CELLS) {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation $separation $library/$cell/$port
  }
}
