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

Chip clock tree on its own trunk (C6 placement)
===============================================

The chip's tree was rebuilt on the placed database of run C6 with the flow
of commit 742ddd8, and taken through global routing. The lane views, the
RTL and every stage before the tree are those of run C6. The tree stage run
again at commit 47417a8 gave a byte-identical database.

Cause
-----

The stock tree split ``clk`` into a register tree and a macro tree. The
macro tree held the 16 SRAM clock pins, the three lane pins, the six clock
gates and the SCK mux, clustered four at a time over up to 1,569 um, so the
gated trees started from long nets. The register tree was an H-tree of 12
to 13 buffers over the whole core. Its last levels and the macro nets cross
the SRAM rows, and global routing took them far round the rows. Their
routed capacitance came out 2 to 6 times the placement estimate on which
the lanes and SRAMs had been balanced, as the lines below show (estimate,
then the routed SPEF of run C6, in pF).

::

    clknet_7_62_0_clk_core_regs               0.099   0.315
    clknet_7_11_0_clk_core_regs               0.066   0.356
    clknet_3_6_0_u_core.u_lsu.read_clk        0.085   0.282

The LSU tag read registers behind the read gate therefore came out late.
The worst of the six pins over the slew limit, the voter's compare flop
``group_differed[36]``, hung alone on such a branch net beside three leaf
buffers, with 0.31 pF of wire and 374 ps of clock-pin slew at the typical
corner.

Fix
---

``flow/gomera/clock_tree.tcl`` runs before the tree builder. It places a
trunk of sg13g2_buf_16, one every 350 um, from the ``clk`` pad down the
strip west of the lanes, east through the voter channel and down to the
I-cache channel at the register centroid. The top registers are grouped by
channel (LSU, I-cache, voter) or into the east side beside the SRAM rows,
and each group is cut into parts of at most 700 um, which gives 11 regions
of 23 to 771 registers. Each region gets a buffer chain from the nearest
trunk buffer and a tree of its own, so that only the chains and the gated
trees cross the SRAM rows. Clock nets are limited to Metal4 to TopMetal1,
where global routing takes them straight over the rows. With that limit
alone, the tree of run C6 read 0.666 ns of skew at the slow corner on
global-route parasitics instead of 0.881 ns. The lanes, SRAM pins, gates and the mux
are parked off the tree, and the tree builder gets only the region and gated
nets (``-clk_nets``), with the fanout limit of 8.

``flow/gomera/clock_balance.tcl`` then works on the built tree with the
flow's placement estimates. It moves the 11 registers that the tree builder
left on branch nets to nearby leaf nets, taps the lanes at the earliest
source in reach, and delays every region root until its registers reach the
latest region mean or the lanes' floor (2.947 ns at the slow corner). Each
gate is tapped so that the mean of its registers lands there.
Early leaves are then delayed towards the 85th percentile of all leaf
means, and the lane and SRAM pins are delayed to their goals. A lane pin
is aimed at the register mean less 1.05 times the point at 0.8 of its
view's tree range (1.424 ns), because flat timing put the lane flops' mean
there and not at the middle of the range. The SRAM pins are aimed 0.3 ns
before the register mean. The lines below are from the tree stage's log.

::

    clock_balance: target 2.947 ns, lane floor 2.947 ns
    clock_balance: 155 of 561 leaves delayed towards 3.008 ns, 254 buffers, register mean 2.960 -> 2.996 ns
    clock_balance: u_core.u_lane0/clk   0.925 -> 1.554 ns (goal 1.572), from its tap, 6 buffers
    clock_balance: u_core.u_dcache_data_w0b0.u_macro/A_CLK   1.622 -> 2.702 ns (goal 2.696), from clock_channel_0_0_net_2, 11 buffers

The tree builder made 608 buffers, against 724 in run C6. The trunk, chains
and taps hold 97 more sg13g2_buf_16, and the balancing keeps 470
sg13g2_buf_8.

Results
-------

The flat figures are those of ``scripts/flat_sta`` (``make clock-tree``)
over all 8,775 sinks. At the tree stage it was run with ``--stage 4_cts``,
on the flow's placement estimates. The global-route figures come from a
session of their own, outside the committed scripts, which ran the flow's
routing settings and ``global_route`` on the tree stage's database and
handed the netlist and ``estimate_parasitics -global_routing`` SPEF to the
same sta sessions. On run C6 that reading gave 0.881 ns of skew at the
slow corner, against 0.905 ns in the routed SPEF. The comparison is given
in the table below.

.. list-table:: Clock tree of run C6 and the rebuilt tree
   :header-rows: 1

   * - Figure
     - Corner
     - Run C6
     - Rebuilt tree
   * - Flat skew, placement estimate
     - slow / fast
     - 0.570 / 0.500 ns
     - 0.449 / 0.281 ns
   * - Flat skew, global-route estimate
     - slow / fast
     - 0.881 / 0.797 ns
     - 0.678 / 0.447 ns
   * - Flat skew, routed SPEF
     - slow / fast
     - 0.905 / 0.621 ns
     - not run
   * - Largest insertion, global-route estimate
     - slow / fast
     - 3.736 / 2.286 ns
     - 3.154 / 1.621 ns
   * - SRAM pins against the register mean, global-route estimate
     - slow
     - -0.291 to -0.032 ns
     - -0.298 to -0.003 ns
   * - Worst clock-pin slew, global-route estimate
     - typical
     - 237 ps (2 pins over 150 ps)
     - 107 ps
   * - Setup WNS after repair, tree stage
     - worst
     - -0.13 ns
     - -0.23 ns
   * - Setup WNS before and after repair, global route
     - worst
     - -1.296, +0.002 ns (5 endpoints left)
     - -0.959, -0.128 ns (26 endpoints left)
   * - Hold WNS after repair, global route
     - worst
     - +0.051 ns
     - +0.050 ns

The rebuilt tree still misses 0.6 ns of skew at the slow corner on
global-route parasitics. The latest sinks are again the LSU tag read
registers (3.154 ns), whose gated tree spans the I-cache and LSU channels,
and the earliest are lane flops (2.476 ns). A branch of their own for the
gated registers in the LSU channel was tried and left out, since the read
gate sits in the I-cache channel and the branch made those registers 0.6 ns
late.

Setup at global route ends 0.13 ns worse than in run C6. The last
endpoints are lane inputs (``u_core.u_lane2/load_return_data[18]``), whose
capture now comes earlier because the lane pins are aimed at the lane
flops' mean. Read on placement estimates, the fast corner also misses
0.23 ns at ``u_core.u_lane0/scan_in`` from ``mem_data[0]``. That path is
timed only in the flow, against the ideal copy of ``mem_clk`` with its
latency of 9.8 ns set by hand, and the register mean at the slow corner
(2.996 ns) is within 0.03 ns of run C6's, so that figure needs no change.

Not run: detailed routing, the ECO and final stages, ``make clock-tree`` on
the routed SPEF, sign-off's ``clocks`` check, and flat timing. Skew in mode
shift was not measured: the SCK mux input that carries ``clk`` there is
tapped by its sck-side latency only. The lane was not rebuilt, and
``flow/post_cts.tcl`` is unchanged.
