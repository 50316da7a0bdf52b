# ----------------------------------------------------------------------------
# global_route.tcl  Lane routing capacity
# ----------------------------------------------------------------------------

# Every lane pin sits on the south edge, so the vertical layers carry the pin
# traffic out of the core. With the floorplan's 0.65 on Metal2 global routing
# kept about 1,200 overflows after 60 rounds. Less is reserved here, at the
# cost of a longer detailed route. Metal2 keeps 0.45 for the register file's
# gated clocks, where 0.40 left the detailed route stuck at 31 Metal2
# markers. The upper layers keep only 0.05 less than that, because the
# repair at global route overflowed with 0.35, 0.10 and 0.10 there.
foreach {layer adjustment} {Metal2 0.45 Metal3 0.30 Metal4 0.05 Metal5 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets route on Metal3 to Metal5. In runs R12 and R14 every marker
# that the detailed route could not clear was on Metal2, between the clock
# root or the register file's gated clocks and signal wires.
set_routing_layers -clock Metal3-$::env(MAX_ROUTING_LAYER)
