# ----------------------------------------------------------------------------
# global_route.tcl  Lane routing capacity
# ----------------------------------------------------------------------------

# Every lane pin sits on the south edge, so the vertical layers carry the pin
# traffic out of the core. With the floorplan's 0.65 on Metal2 global routing
# kept about 1,200 overflows after 60 rounds. Less is reserved here, at the
# cost of a longer detailed route. A further 0.05 less on every layer left
# the detailed route stuck at 31 Metal2 markers.
foreach {layer adjustment} {Metal2 0.45 Metal3 0.35 Metal4 0.10 Metal5 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
