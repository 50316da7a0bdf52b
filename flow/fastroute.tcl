# ----------------------------------------------------------------------------
# fastroute.tcl  Global routing layers and capacity
# ----------------------------------------------------------------------------

# Metal2 carries the cell pin access, so most of its capacity is reserved.
set adjustments {
  Metal2    0.65
  Metal3    0.50
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.30
  TopMetal2 0.30
}

set routing_layers {}
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend routing_layers $layer
  if {$layer eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}

foreach layer $routing_layers {
  set_global_routing_layer_adjustment $layer [dict get $adjustments $layer]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
