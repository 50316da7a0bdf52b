# ----------------------------------------------------------------------------
# global_route.tcl  Lane routing capacity
# ----------------------------------------------------------------------------

# Every lane pin sits on the south edge, so the vertical layers carry the pin
# traffic out of the core. With the floorplan's 0.65 on Metal2 global routing
# kept about 1,200 overflows after 60 rounds, and with 0.45, 0.35, 0.10 and
# 0.10 it kept 27 in the crowded east end of the pin edge once the lane had
# its fetch_fault pin. Less is reserved here, at the cost of a longer
# detailed route.
foreach {layer adjustment} {Metal2 0.40 Metal3 0.30 Metal4 0.05 Metal5 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
