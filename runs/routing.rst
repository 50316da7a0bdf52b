=============================
Routing of both levels (L3, C3)
=============================

The lane was routed first. With the global-route adjustments of 0.65 on
Metal2 and 0.5 on Metal3, global routing left 1,100 to 1,700 overflows in the
lane and about 10,000 in the chip, and both runs were stopped. The
adjustments are now 0.45, 0.35 and 0.10 on Metal2 to Metal5, with 0.05 on the
two top metals of the chip. Repair at global route was skipped on both levels,
because its incremental reroute ran past 10 minutes with a 2 ns setup miss
still in the RTL.

The lane then routed with no marker from the router (12,392, 7,440 and 722
markers in the first iterations, none at the end) in 34 minutes, and its GDS
and its views, one corner per session, were written. Its worst setup slack
went from -1.56 ns after the clock tree to +0.33 ns after routing, on the same
minstret path. That figure comes from the flow's own extraction at nominal RC
and must be confirmed by sign-off at maximum RC.

The chip was rebuilt on the routed lane's views, which give each lane clock
pin 0.13 pF against the 1.4 pF of the placed views. Its hold miss at the
lanes' scan inputs fell from -3.56 ns to -0.38 ns. Global routing used 14% of
the capacity with no overflow. Detailed routing fell from 15,921 markers to
236, by about 5 an iteration, about 90 on TopMetal1 and 90 on Metal4, mostly
shorts near the lane and SRAM pins and the TopMetal1 straps, and it was
stopped there.

.. image:: gomera_lane_final.png
   :width: 250

The table below gives the figures before and after routing.

.. list-table:: Before and after routing
   :header-rows: 1

   * - Figure
     - Lane after clock tree
     - Lane routed
     - Chip after clock tree
   * - Setup WNS, slow (ns)
     - -1.564
     - +0.330
     - -4.247
   * - Hold WNS, fast (ns)
     - +0.053
     - +0.016
     - -0.375
   * - Cells
     - 18,597
     - 18,671
     - 25,210

Not run: the kit's DRC and LVS decks, the stricter antenna deck, IR drop, the
chip's final stage with seal ring and fill. The lane's routed database is one
RTL step older than the lane synthesis that the chip's floorplan read.
