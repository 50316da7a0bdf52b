# ----------------------------------------------------------------------------
# utilization.tcl  Core utilization of the chip over all levels
# ----------------------------------------------------------------------------

# Run as: openroad -no_init -exit scripts/utilization.tcl
# UTILIZATION_GOMERA and UTILIZATION_LANE may name other result folders.

set root    [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build flow]
set target  53.0
set margin  1.0

proc fail {message} {
  puts "utilization: FAIL  $message"
  exit 1
}

proc folder {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

set gomera_results [folder UTILIZATION_GOMERA [file join $results gomera results ihp-sg13g2 gomera base]]
set lane_results   [folder UTILIZATION_LANE   [file join $results lane results ihp-sg13g2 gomera_lane base]]

# ============================================================================
# Databases
# ============================================================================

proc open_block {path} {
  if {![file isfile $path]} {
    fail "$path not found"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  if {$block eq "NULL"} {
    fail "$path holds no block"
  }
  return $block
}

proc latest {folder stages} {
  foreach stage $stages {
    set path [file join $folder $stage.odb]
    if {[file isfile $path]} {
      return [list $stage $path]
    }
  }
  fail "no database of [join $stages {, }] in $folder"
}

proc area_um2 {block master} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  return [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
}

# Standard cells without fillers. The synthesized basis also leaves out the
# sg13g2_buf_* cells that the flow removes from the netlist at the floorplan,
# as the outline was sized without them.
proc cell_area {block basis} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
      continue
    }
    if {$basis eq "synthesized" && [string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set area [expr {$area + [area_um2 $block $master]}]
  }
  return $area
}

# SRAM macros and lane copies of the chip
proc blocks {block} {
  set srams 0
  set sram_area 0.0
  set lanes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    if {[$master getName] eq "gomera_lane"} {
      incr lanes
    } elseif {[string match RM_IHPSG13_* [$master getName]]} {
      incr srams
      set sram_area [expr {$sram_area + [area_um2 $block $master]}]
    }
  }
  return [list $lanes $srams $sram_area]
}

proc core_um2 {block} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  return [expr {[$core dx] / $micron * [$core dy] / $micron}]
}

# ============================================================================
# Figures
# ============================================================================

set placed_stages {6_final 5_route 4_cts 3_place}

lassign [latest $gomera_results $placed_stages] gomera_stage gomera_path
lassign [latest $lane_results $placed_stages] lane_stage lane_path
set gomera_placed [open_block $gomera_path]
set lane_placed   [open_block $lane_path]
set gomera_synth  [open_block [file join $gomera_results 1_synth.odb]]
set lane_synth    [open_block [file join $lane_results 1_synth.odb]]

lassign [blocks $gomera_placed] lanes srams sram_area
if {$lanes != 3} {
  fail "$lanes lanes in $gomera_path, expected 3"
}
if {$srams != 8} {
  fail "$srams SRAMs in $gomera_path, expected 8"
}
set core [core_um2 $gomera_placed]
if {$core <= 0} {
  fail "no core area in $gomera_path"
}

set figures {}
foreach {basis top lane} [list synthesized $gomera_synth $lane_synth placed $gomera_placed $lane_placed] {
  set top_area  [cell_area $top $basis]
  set lane_area [cell_area $lane $basis]
  if {$top_area <= 0 || $lane_area <= 0} {
    fail "no standard cells on the $basis basis"
  }
  set total [expr {$top_area + 3 * $lane_area + $sram_area}]
  dict set figures $basis [expr {100.0 * $total / $core}]
  puts [format "utilization: %-11s top %9.0f um2  lane %8.0f um2 x 3  SRAM %8.0f um2  total %9.0f um2  %5.2f%%" \
          $basis $top_area $lane_area $sram_area $total [dict get $figures $basis]]
}

puts [format "utilization: core %.0f um2 from %s, placed figure from gomera %s and gomera_lane %s" \
        $core $gomera_stage $gomera_stage $lane_stage]

# ============================================================================
# Verdict
# ============================================================================

# The outline is fixed at 53% on the synthesized basis. The placed figure
# carries scan, taps, tree and repair, so it is printed only.
set synthesized [dict get $figures synthesized]
if {abs($synthesized - $target) > $margin} {
  fail [format "synthesized-cell utilization %.2f%% outside %.0f%% +- %.0f point" $synthesized $target $margin]
}
puts [format "utilization: PASS  synthesized-cell utilization %.2f%% within %.0f%% +- %.0f point (placed %.2f%%)" \
        $synthesized $target $margin [dict get $figures placed]]
