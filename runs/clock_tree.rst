================================
Clock tree of both levels (L2, C2)
================================

The lane's tree was built with the kit's fanout limit of 8 and repaired for
setup and hold. Its worst setup slack after repair was -1.56 ns with hold at
+0.05 ns, so the lane went on to routing to show every class of violation
once, with repair at global route skipped while the RTL still misses setup.

The chip's tree was built on the lane views from the lane's placement stage.
Its worst setup slack was -6.44 ns and hold -2.67 ns at the slow corner and
-3.56 ns at the fast one. The lines below are from the stage report.

::

    stage_report: 4_cts      slow  setup WNS   -6.440 ns  TNS  -3219.740 ns
    stage_report: 4_cts      slow  hold  WNS   -2.667 ns  TNS     -5.447 ns
    stage_report: 4_cts      fast  hold  WNS   -3.556 ns  TNS   -141.965 ns
    u_pad_mem_data_15.u_cell/pad            1.20    3.58   -2.38 (VIOLATED)

Two causes were read from the reports. The lane views carry the lane's
placed, unpropagated clock latency, so every path into and out of the lanes
is off by several nanoseconds in both directions, and the chip must be
rebuilt on the routed lane's views. The output pads drive the 10 pF board
load with slews of 2.5 to 3.6 ns against their Liberty limit of 1.2 ns. The
pads' tables cover that load, so the outside pins are listed under the
sign-off configuration's macro pins, as the kit's pads allow no smaller slew
at that load.

Not run: the chip's routing, clock insertion and skew measured flat, and IR
drop.
