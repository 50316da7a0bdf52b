# ----------------------------------------------------------------------------
# views.tcl  Netlists, abstract and parasitics of one level
# ----------------------------------------------------------------------------

set name   $::env(HANDOFF_NAME)
set output $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $name} {
  error "views.tcl: [$::env(HANDOFF_ODB)] holds [$block getName], not $name"
}

# ============================================================================
# Netlists
# ============================================================================

# Fill, antenna diodes, pad spacers and masters without a signal pin (bond
# pads) are physical only
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in $physical_types || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

file mkdir $output/verilog
write_verilog -remove_cells $physical $output/verilog/$name.v
write_verilog -remove_cells $physical -include_pwr_gnd $output/verilog/${name}_pg.v
write_verilog -include_pwr_gnd $output/verilog/${name}_physical.v

# ============================================================================
# Abstract
# ============================================================================

if {$::env(HANDOFF_ABSTRACT)} {
  file mkdir $output/lef
  write_abstract_lef $output/lef/$name.lef
}

# ============================================================================
# Parasitics
# ============================================================================

# The database holds a tenth of the kit's cut resistances (from set_layer_rc),
# so the tech LEF's values are set again before extraction.
set tech_lef [open $::env(HANDOFF_TECH_LEF)]
set layer ""
set cut 0
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "views.tcl: $layer $ohms ohm a cut"
    set cut 0
  } elseif {[regexp {^\s*END\s+} $line]} {
    set layer ""
    set cut 0
  }
}
close $tech_lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)

# Slow and fast scale the extracted capacitance by 1.12 and 0.88 and keep the
# resistance, as sign-off does with these rules.
file mkdir $output/spef
write_spef $output/spef/${name}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $output/spef/${name}_slow.spef
# adjust_rc scales the extracted values, not the last adjusted ones
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $output/spef/${name}_fast.spef
