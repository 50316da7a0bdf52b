# ----------------------------------------------------------------------------
# parasitics.tcl  Layer and via RC for every flow stage
# ----------------------------------------------------------------------------

# Wire RC comes from a fit to sign-off's extraction of a routed run of the
# same level (rc_fit.tcl beside the level's config). Sign-off scales every
# capacitance by 1.12 at the slow corner and by 0.88 at the fast corner, and
# gives each cut the kit's resistance, so each timing corner here does the
# same. A session with one unnamed corner names it in RC_CORNER.
source $::env(GOMERA_RC_FIT)

set corner_scale {slow 1.12 typ 1.00 fast 0.88}

# The global-route estimate runs every net from gcell centres, which doubles
# the wire of short nets and leaves the detours of long ones out. GOMERA_RC_TRIM
# scales the fitted capacitance so that the mean gap over the worst 20
# endpoints at global route is under 0.1 ns (runs/correlation.rst).
set trim 1.0
if {[info exists ::env(GOMERA_RC_TRIM)]} {
  set trim $::env(GOMERA_RC_TRIM)
}

# Sheet values of the LEF for the top metals, which carry too little signal
# wire for a fit, at their routing widths of 1.64 and 2.0 um
set top_layers {
  TopMetal1 1.28049e-05 1.10850e-04
  TopMetal2 7.25000e-06 9.00600e-05
}

# Kit resistance of one cut, in kohm
set cut_resistance {
  Via1    20.0e-3
  Via2    20.0e-3
  Via3    20.0e-3
  Via4    20.0e-3
  TopVia1  4.0e-3
  TopVia2  2.2e-3
}

foreach scene [sta::scenes] {
  set corner $scene
  if {$corner eq "default"} {
    if {![info exists ::env(RC_CORNER)]} {
      error "parasitics.tcl: one unnamed corner and no RC_CORNER"
    }
    set corner $::env(RC_CORNER)
  }
  set key [lsearch -inline -glob [dict keys $corner_scale] "[string range $corner 0 3]*"]
  if {$key eq ""} {
    error "parasitics.tcl: no capacitance scale for corner $corner"
  }
  set scale [expr {[dict get $corner_scale $key] * $trim}]

  set_layer_rc -corner $scene -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  foreach {layer resistance capacitance} [concat $fitted_layers $top_layers] {
    set_layer_rc -corner $scene -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $cut_resistance {
    set_layer_rc -corner $scene -via $via -resistance $resistance
  }

  # Placement's Steiner trees run shorter than the global routes, and with
  # the fitted RC of routed wire its slack read 0.6 ns better than global
  # route's on the same lane database (run L6). Scaling both by 1.25 brought
  # the mean over the worst 20 endpoints to +0.07 ns, and the chip's WNS to
  # within 15 ps.
  lassign $fitted_wire wire_resistance wire_capacitance
  set wire_resistance  [expr {$wire_resistance * 1.25}]
  set wire_capacitance [expr {$wire_capacitance * 1.25}]
  set_wire_rc -corner $scene -signal -resistance $wire_resistance -capacitance [expr {$wire_capacitance * $scale}]
  set_wire_rc -corner $scene -clock  -resistance $wire_resistance -capacitance [expr {$wire_capacitance * $scale}]
}
