==================================
Clock tree of both levels (L2, C2)
==================================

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

Flat skew of the chip tree (C8 placement)
=========================================

The chip's tree stage was run again on the placed database and lane views of
run C8, with the repair rounds holding every clock net and the balancing
changes below. No later stage was run.

Cause
-----

On run C8's tree stage database, flat timing read 1.223 ns of skew and
3.734 ns of insertion at the slow corner. The latest top registers sat
behind repair's rebuffer cells on clock nets, as the path below shows (late
arrival and slew at the slow corner). Those cells also gave
``u_core.u_lsu.pw_set[3]`` its slew of 172.7 ps at the typical corner. Run
with the flow of commit 01f4caa and without the repair rounds, the same
stage read 0.549 ns, but the register groups still lay 0.26 ns apart.

::

    clkbuf_5_9__f_clock_east_0_net_3/X      2.635 ns   29 ps
    rebuffer18871/X                         2.899 ns  259 ps
    rebuffer18862/X                         3.468 ns  545 ps
    clkbuf_leaf_125_clock_east_0_net_3/X    3.763 ns   60 ps

The balancing timed the tree with the flow's fitted wire RC. That figure
stands for signal wire on the lower metals and, scaled as the flow scales
it, gives clock wire 1.7 times the capacitance of the kit's clock wire RC.
The chains to the east regions and across the SRAM rows are long, so they
read late in the flow and came out early in flat timing. The region means
of run C8's tree are listed below in the flow's RC, the kit's RC and the
routed SPEF of run C8 (mean of early and late arrival at the slow corner,
in ns).

::

    region        flow RC   kit RC   routed
    channel_2_2    3.665     3.249    3.148
    east_0         3.367     2.957    2.896
    channel_2_0    3.959     3.710    3.615
    channel_0_2    3.620     3.269    3.433

Over all regions the routed tree lay 0.19 to 0.52 ns before the flow's
figures and within 0.17 ns of the kit's. The lane pins had been aimed with
0.8 of the view's tree range, which made up for part of that error. With the
kit's RC alone, the lanes came out 0.06 to 0.21 ns before the top registers,
and flat timing put the lane flops' mean at 0.45 of the view's range.

Three smaller causes remained. The delay buffers were stacked on the pin
they feed and legalized only after the last measurement, which put SRAM
pins up to 0.11 ns later than measured. Gates and SRAM pins were tapped
from the nearest source early enough, which left chains of 12 to 15
sg13g2_buf_8 on five of the eight SRAMs, and the tap estimate counted one stage less than
the chain holds. One delay buffer in front of a lane pin moves the lane by
about 0.14 ns, since the pin loads its driver with 0.145 pF, so the three
lanes came out up to 0.08 ns apart. The split of clock nets over 8 sinks
found no net to split in any run, and the tree builder's own trees were
left as they are.

Fix
---

``flow/gomera/clock_balance.tcl`` now sets the kit's clock wire RC for every
corner before it measures, and the rest of the stage, repair included,
times clock nets with it. The delay buffers are legalized before every
measurement. A lane pin is aimed at the register mean less 1.05 times the
middle of its view's tree range (1.481 ns), as the specification's clock
section states, and the last driver of each lane pin is then sized among
sg13g2_buf_16, sg13g2_buf_8 and sg13g2_buf_4 to come nearest its goal.
Gates and SRAM pins are tapped from the latest source that can still meet
their goal, with the estimate counting both ends of the chain. The lines
below are from the tree stage's log.

::

    clock_balance: target 3.035 ns, lane floor 3.035 ns
    clock_balance: 388 of 581 leaves delayed towards 3.107 ns, 537 buffers, register mean 3.024 -> 3.108 ns
    clock_balance: u_core.u_lane2/clk                            1.653 ns (goal 1.627), driven by sg13g2_buf_16
    clock_balance: u_core.u_dcache_tag.u_macro/A_CLK             2.663 -> 2.864 ns (goal 2.808), from clock_balance_45_net, 2 buffers
    clock_balance: 673 delay buffers

Results
-------

The flat figures are those of ``scripts/flat_sta`` with ``--stage 4_cts``
over all 8,841 sinks, the typical corner added in a session of its own. The
slew is the worst over the top registers at the typical corner. The worst
slacks were read in a session that loads the tree stage's database with
the kit's clock wire RC and reads the SDC on the built tree, so that the
``mem_clk`` latency is measured on the balanced tree for both databases.
The flow's own log reads them with the latency measured before the
balancing. The two trees are compared in the table below.

.. list-table:: Tree stage of run C8 and the rebalanced tree
   :header-rows: 1

   * - Figure
     - Corner
     - Run C8
     - Rebalanced tree
   * - Earliest, latest and mean sink
     - slow
     - 2.511, 3.734, 3.299 ns
     - 2.616, 3.090, 2.927 ns
   * - Earliest, latest and mean sink
     - typical
     - 1.730, 2.438, 2.208 ns
     - 1.727, 2.140, 1.969 ns
   * - Earliest, latest and mean sink
     - fast
     - 1.288, 1.752, 1.590 ns
     - 1.238, 1.589, 1.431 ns
   * - Skew
     - slow / typical / fast
     - 1.223 / 0.708 / 0.464 ns
     - 0.474 / 0.412 / 0.351 ns
   * - Insertion
     - slow / typical / fast
     - 3.734 / 2.438 / 1.752 ns
     - 3.090 / 2.140 / 1.589 ns
   * - SRAM pins against the register mean
     - slow
     - -0.395 to +0.083 ns
     - -0.312 to -0.233 ns
   * - Worst clock-pin slew
     - typical
     - 172.7 ps (2 pins over 150 ps)
     - 83.6 ps
   * - Setup and hold WNS, SDC read on the built tree
     - worst
     - -1.70, +0.05 ns
     - -1.55, +0.05 ns
   * - Setup and hold WNS, flow's log after repair
     - worst
     - -0.68, +0.04 ns
     - -0.97, +0.05 ns

The worst setup endpoint is the same in every reading,
``u_core.u_memctl.capture_check[0]`` from the bus. The flow's log reads it
0.29 ns worse than in run C8 because the register clocks now arrive 0.37 ns
earlier, while the ``mem_clk`` latency in that session comes from the tree
before balancing. The balancing keeps 673 delay buffers against 542, since
the leaf step now delays 388 leaves instead of 159.

The tree stage's database was also taken through global routing in a
session of its own, outside the committed scripts, with the flow's routing
settings, and the netlist and typical ``estimate_parasitics -global_routing``
SPEF were handed to the same sta sessions. On that reading the tree misses
the skew limit at the slow corner, as the lines below show.

::

    clock-tree: slow  insertion min 2.682  max 3.375  mean 2.955 ns  skew 0.693 ns
    clock-tree: typ   insertion min 1.756  max 2.323  mean 1.957 ns  skew 0.567 ns
    clock-tree: fast  insertion min 1.246  max 1.724  mean 1.401 ns  skew 0.478 ns

The late sinks are the registers of region ``channel_0_1`` (late arrival
3.51 to 3.54 ns, against means of 3.06 to 3.30 ns in the other regions) and
the SRAM pins of ``u_core.u_dcache_data_w1b1``, which are tapped from the
same region. The region's chain crosses the D-cache rows, and global routing
takes such a crossing far round the rows. Net ``clock_channel_0_1_net_0``
runs 352 um straight down over the D-cache tag and data rows and carries
0.278 pF on global-route parasitics against 0.052 pF on the placement
estimate, and its stage takes 0.458 ns instead of 0.164 ns. The crossings of
``channel_0_0``, ``channel_0_2``, ``channel_1_0`` and the trunk's descent
over the I-cache row are 0.08 to 0.14 ns slower in the same way. The worst
clock-pin slew on that reading is 56.7 ps at the typical corner.

Not run: detailed routing, the ECO and final stages, ``make clock-tree`` on
a routed SPEF, sign-off's ``clocks`` check, and flat timing. The lane was not
rebuilt, and the tree builder's own trees, the trunk and the split in
``flow/post_cts.tcl`` are unchanged.

Clock balancing on a global route (R1 placement)
================================================

Run R1's routed chip read 0.666 ns of flat skew at the slow corner against
the limit of 0.6 ns. The latest registers were those of region
``channel_0_1`` (mean 3.211 ns, against 2.84 to 3.02 ns for the other
regions), and the earliest were lane flops (2.570 ns).

Cause
-----

The region's chain runs from the trunk at x = 1,435 um straight down over
the D-cache tag and data rows. Global routing found no path for it over the
rows on TopMetal1 and took it east round the rows' end on Metal5 and
Metal4, as the layer lengths of the routed net show below. The balancing
had timed the chain on placement wires, where it is 351 um long.

::

    net                         span (um)   routed wire (um)              routed pF
    clock_channel_0_1_net_0       6 x 351   Metal5 790, Metal4 415, M3 20   0.246
    clock_channel_0_0_net_0       6 x 336   Metal5 622, Metal4 335          0.173
    clock_trunk_net_4           350 x   0   Metal5 346                      0.104

A global route of R1's tree stage with the clock nets held to TopMetal1
and TopMetal2 still sent the chain round the rows, while the same route
without the SRAM covers took it over them on TopMetal1. The covers are
needed for detailed routing (section on routing of the chip), so the
detours stay.

Fix
---

``flow/gomera/clock_balance.tcl`` now routes the whole chip globally, with
the routing stage's capacity and SRAM covers (``flow/gomera/route_capacity.tcl``,
shared with ``flow/gomera/global_route.tcl``), before it measures the tree,
and times the balancing on global-route parasitics. After each round of
delay buffers the changed nets are routed again incrementally and the wires
estimated again. The region ``channel_0_1`` now measures 2.771 ns before
balancing and gets 2 delay buffers instead of 3.

Results
-------

The tree and global-route stages were run again on R1's placed database
and lane views with the flow of commit af488e2. The flat figures below are
those of ``scripts/flat_sta/clock_tree.tcl`` on the global-route stage's
netlist and typical global-route SPEF, the same reading for both trees. On
R1 that reading gave 0.682 ns where the routed SPEF gave 0.666 ns.

.. list-table:: Tree of run R1 and the tree balanced on a global route
   :header-rows: 1

   * - Figure
     - Corner
     - Run R1
     - Balanced on global route
   * - Flat skew, global-route estimate
     - slow / fast
     - 0.682 / 0.462 ns
     - 0.557 / 0.339 ns
   * - Largest insertion, global-route estimate
     - slow / fast
     - 3.356 / 1.707 ns
     - 3.288 / 1.614 ns
   * - Earliest sink, slow
     -
     - lane flop, 2.674 ns
     - I-cache data SRAM pin, 2.731 ns
   * - Latest sink, slow
     -
     - ``u_memctl.line_data[5]``, 3.356 ns
     - ``u_lsu.rd_word[3][33]``, 3.288 ns
   * - Delay buffers kept by the balancing
     -
     - 600
     - 826
   * - Setup WNS after repair at global route
     - worst
     - -0.415 ns
     - -0.418 ns

The tree stage took 7.1 minutes at four threads with the global route,
against 7.6 minutes at eight threads without it. The latest sinks are now
the LSU's gated read registers, 0.28 ns after the register mean.

Not run on this placement: detailed routing, the ECO stage and
``make clock-tree`` on a routed SPEF. Those figures come from the next full
run.

Full routes after new taps (runs R2 and R3)
===========================================

Run R2 built the chip from a clean checkout with the balancing above (tree
stage at commit af488e2). Its regions came out within 0.2 ns of each other
once routed, but the registers behind the LSU read gate came 0.45 ns after
the rest, and ``make clock-tree`` read 1.036 ns of flat skew at the slow
corner (fast 0.570 ns).

::

    clock-tree: slow  insertion min 2.427  max 3.463  mean 2.847 ns  skew 1.036 ns
    clock-tree: slow  latest   u_core.u_lsu.rd_word[1][28]$_DFF_PN0_/CLK 3.463 ns

The gate's tap chain is built during the balancing, after the first global
route, so only the incremental route saw it. That route took the chain's two
nets straight down over the I-cache, tag and D-cache rows on TopMetal1
(guides 14 um wide for spans of 340 and 359 um in the tree stage's
database), while the full route of the next stage took them round the rows
(338 and 418 um wide) and the routed nets carried 0.196 and 0.306 pF. The
gate therefore measured about 0.3 ns early in the balancing, which added
delay ahead of it and at its leaves.

The balancing now routes the whole chip again after each set of new tap
chains (the lanes, the clock gates and the SRAM pins), and keeps the
incremental route for the delay buffers only (commit 7b8c56e). Run R3 took
run R2's placed database through the tree stage again with that change. The
LSU read gate then measured 2.177 ns against its goal of 2.022 ns and took
no delay buffer. The tree stage took 13.2 minutes at eight threads.

.. list-table:: Tree of run R3 on its global-route estimate
   :header-rows: 1

   * - Figure
     - Corner
     - Run R3
   * - Flat skew, global-route estimate
     - slow / fast
     - 0.500 / 0.284 ns
   * - Latest sink, slow
     -
     - ``u_lane1/u_execute.data_wdata[20]``, 3.123 ns
   * - Earliest sink, slow
     -
     - D-cache data SRAM pin, 2.623 ns
   * - LSU registers, slow
     -
     - 2.789 to 3.015 ns

Routed, the tree of runs R3 and R4 (R4 is R3 after the ECO stage again)
read as below in ``make clock-tree`` on the final database of run R4.

::

    clock-tree: slow  insertion min 2.406  max 3.017  mean 2.847 ns  skew 0.611 ns
    clock-tree: slow  registers 2.688 to 3.017 ns, mean 2.847 ns
    clock-tree: slow  SRAM pins 2.406 to 2.656 ns, -0.441 to -0.191 ns against the register mean
    clock-tree: fast  insertion min 1.131  max 1.472  mean 1.342 ns  skew 0.342 ns

The registers of the chip and the three lanes now lie within 0.329 ns of
each other at the slow corner (0.666 ns wider in run R1), and the skew is
set by the SRAM pins, which are aimed 0.3 ns before the register mean for
the SRAMs' hold. The D-cache data SRAM ``u_dcache_data_w1b0`` came 0.441 ns
before the mean, 0.14 ns earlier than aimed, so the check still fails, by
0.011 ns. Its chain was timed on the global route, and routed it came out
faster. Not done: a delay cell ahead of the two early D-cache pins in the
ECO stage, which would move them towards their aim.

SRAM clock trim on the routed tree (run R4's routed chip)
=========================================================

Cause
-----

The tree stage aims each SRAM clock pin 0.3 ns before the register mean and
measures it on a global route. Routed and extracted, run R4's sixteen SRAM
clock pins came 0.191 to 0.441 ns before the mean: the estimate is off by up
to 0.15 ns in either direction on a single pin's chain. The earliest pin set
the skew.

Fix
---

The chip's ECO stage, which reads the extraction of the routed tree, now
trims the SRAM clock pins first (``flow/gomera/sram_clock_trim.tcl``, sourced
by ``flow/eco.tcl`` through ``ECO_CLOCK_TCL``, commit a556369). A pin more
than 0.05 ns ahead of its 0.3 ns aim gets its last driver, which drives it
alone, swapped to the buffer or delay cell (``sg13g2_buf_2`` to ``_16``,
``sg13g2_dlygate4sd1_1`` to ``sd3_1``) that brings it nearest the aim with
at most 0.15 ns of slew at the slow corner. The swap keeps the net and its
extracted wire; the resized cell is legalized and its nets routed again with
the stage's other changes, and the stage's setup and hold repair come after
it. Late arrivals at the slow corner are used, so the aim is 0.315 ns in
those (the SDC's 1.05 late derate).

Results
-------

Run on run R4's routed chip (with the slew-table lane views of commit
5033ee9), the trim resized the two drivers of ``u_dcache_data_w1b0``
(``clock_balance_595`` and ``_597``, ``sg13g2_buf_8`` to
``sg13g2_dlygate4sd1_1``): 0.452 ns ahead (late) to 0.335 and 0.320 ns. The
other fourteen pins lay 0.150 to 0.358 ns ahead and were kept. The stage's
reroute ended with no marker, and its own extraction read setup +0.039 ns at
the slow corner and hold +0.026 ns at the fast one. ``make clock-tree`` on
the resulting final database:

::

    clock-tree: slow  insertion min 2.480  max 3.017  mean 2.847 ns  skew 0.537 ns
    clock-tree: slow  SRAM pins 2.480 to 2.655 ns, -0.367 to -0.192 ns against the register mean
    clock-tree: fast  insertion min 1.164  max 1.472  mean 1.342 ns  skew 0.308 ns
    clock-tree: PASS in 18 s

This was a trial on a scratch copy of run R4, not a release run: sign-off was
not run on it. Run R5 built both levels with the trim from a clean checkout
(next section).

Window to the latest register (runs R5, R6 and R7)
==================================================

Run R5 built the chip with the trim from a clean checkout. The trim moved
the two pins of ``u_dcache_data_w1b0`` from 0.516 to 0.313 ns ahead (late)
and one pin of the D-cache tag SRAM from 0.370 to 0.347 ns, but
``make clock-tree`` read 0.607 ns at the slow corner. The SRAM pins lay
0.251 to 0.377 ns ahead of the register mean, inside their aim, while the
registers spread over 0.438 ns (0.329 ns in run R4). Lane 2's clock pin came
0.12 to 0.15 ns after those of lanes 0 and 1, so its flops were the latest
(``u_lane2/u_execute.data_wdata[20]``, 3.093 ns), and the trim, which took
the mean of the chip's own flops, did not see them.

The trim now also holds every SRAM pin within 0.45 ns of the latest
register (late arrivals, 0.473 ns). The lanes' flops are taken as their
clock pin's arrival plus the view's longest clock tree path times 1.05;
on run R5 that gave 3.282 ns for lane 2, 0.06 ns short of flat timing.
Run R6, with a window of 0.5 ns, read 0.610 ns: the earliest pin,
``u_icache_data_b1`` ``A_CLK``, came 0.107 ns earlier than the trim had
predicted for its new ``sg13g2_buf_4``. Once a cell is swapped, its nets
lose their extracted wires and are timed on the placement estimate, which
is slow on the long tap nets. Each cell is now judged by its change against
the first cell, both on the estimate, added to the extracted arrival.

Run R7 resized all 16 drivers, four to ``sg13g2_buf_4``, ten to
``sg13g2_dlygate4sd1_1`` and the two of ``u_dcache_data_w1b0`` to
``sg13g2_dlygate4sd3_1``, and the pins came out as below. The registers are those of run R5.

::

    clock-tree: slow  insertion min 2.545  max 3.093  mean 2.862 ns  skew 0.548 ns
    clock-tree: slow  registers 2.655 to 3.093 ns, mean 2.862 ns
    clock-tree: slow  SRAM pins 2.545 to 2.883 ns, -0.318 to +0.020 ns against the register mean
    clock-tree: fast  insertion min 1.183  max 1.505  mean 1.347 ns  skew 0.321 ns
    clock-tree: PASS in 19 s

.. list-table:: Flat clock tree at the slow corner, runs R4 to R10 (ns)
   :header-rows: 1

   * - Run
     - Registers
     - SRAM pins against the register mean
     - Skew, slow / fast
   * - R4
     - 2.688 to 3.017
     - -0.441 to -0.191
     - 0.611 / 0.342
   * - R5
     - 2.655 to 3.093
     - -0.377 to -0.251
     - 0.607 / 0.362
   * - R6
     - 2.655 to 3.093
     - -0.380 to -0.188
     - 0.610 / 0.360
   * - R7
     - 2.655 to 3.093
     - -0.318 to +0.020
     - 0.548 / 0.321
   * - R8
     - 2.655 to 3.093
     - -0.318 to +0.020
     - 0.548 / 0.321
   * - R10
     - 2.611 to 3.086
     - -0.193 to +0.093
     - 0.475 / 0.288

The D-cache SRAM ``u_dcache_data_w1b0`` now clocks at the register mean, not
0.3 ns before it, since no smaller delay cell kept it inside the window.
Its read path had 1.07 ns of slack in run R4, and the ECO stage's repair
follows the trim. Lane 2's late clock pin, which costs the window 0.13 ns,
is left as it is; the tree stage sizes each lane's last driver and the
lanes still came out 0.15 ns apart once routed.

Run R8, one ``make signoff`` from a clean checkout of b5f648f, built the
same tree and trim and read the same figures in ``make clock-tree``. The
check times the chip on the flow's extraction of the final database,
scaled to each corner; on run R8 that SPEF is, but for its header, the
same file as sign-off's typical extraction, and the check read the same
skew from sign-off's file (0.548 ns slow, 0.321 ns fast).

Run R10, one ``make signoff`` from a clean checkout of 294c212, built the
chip again from synthesis on new lane views (the lanes' ECO stage changed,
``correlation.rst`` section 13). Its tree read 0.475 ns of skew at the slow
corner and 0.288 ns at the fast one; lane 2's flops are again the latest
registers (``u_lane2/u_execute.data_wdata[20]`` at 3.086 ns), and the
SRAM pins lie from 0.193 ns before to 0.093 ns after the register mean,
the latest ``u_dcache_data_w0b0``'s BIST clock pin.
