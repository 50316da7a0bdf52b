# ----------------------------------------------------------------------------
# pads.tcl  Pad ring in the package pinout order
# ----------------------------------------------------------------------------

source $::env(GOMERA_FLOW)/gomera/pinout.tcl

set block [ord::get_db_block]

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ============================================================================
# Pad instances by query
# ============================================================================

set free_supplies {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  dict for {kind master} $pinout_supplies {
    if {[[$inst getMaster] getName] eq $master} {
      dict lappend free_supplies $kind [$inst getName]
    }
  }
}

set placed {}
foreach side {north west east south} {
  set names {}
  foreach entry [set pinout_$side] {
    if {[dict exists $pinout_supplies $entry]} {
      if {![dict exists $free_supplies $entry] || ![llength [dict get $free_supplies $entry]]} {
        error "pads.tcl: no free $entry pad for the $side side"
      }
      set pool [dict get $free_supplies $entry]
      lappend names [lindex $pool 0]
      dict set free_supplies $entry [lrange $pool 1 end]
      continue
    }
    set bterm [$block findBTerm $entry]
    if {$bterm eq "NULL"} {
      error "pads.tcl: no port $entry"
    }
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
        set pad [[$iterm getInst] getName]
      }
    }
    if {$pad eq ""} {
      error "pads.tcl: port $entry reaches no pad"
    }
    lappend names $pad
  }
  dict set placed $side $names
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]] && [$inst getName] ni [concat {*}[dict values $placed]]} {
    error "pads.tcl: [$inst getName] ([$master getName]) has no place in the pinout"
  }
}

# ============================================================================
# Ring
# ============================================================================

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# The rows run west to east and south to north, so the west and east lists
# are reversed.
place_pads -row IO_NORTH [dict get $placed north]
place_pads -row IO_WEST  [lreverse [dict get $placed west]]
place_pads -row IO_EAST  [lreverse [dict get $placed east]]
place_pads -row IO_SOUTH [dict get $placed south]

place_corners sg13g2_Corner

set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] [concat {*}[dict values $placed]]

remove_io_rows

# The nets between pads and ports carry the 10 pF board load, which lies
# beyond the pads' own Liberty limits. Repair must never buffer them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
