==============================
Chip closure, runs C7 to R10
==============================

Run C7 built the chip on the final views of lane run L8, in a clean checkout
of commit 4d30b25 (synthesis to the tree), with global route at fb154f9
after the antenna repair moved behind the repair rounds, and the ECO stage at
32e3ec9 after its slew buffers were kept off pads, and sign-off at 4d7ec30. It carries every fix of
the closure so far: the fitted RC and all three corners, repair rounds, the
90 um gaps in the SRAM rows, the tighter slew margin, the own clock tree,
the whole core ring on TopMetal2, the bus cut from the lanes' scan inputs
outside shift, the tester-timed shift constraints and the ECO stage.

1. Result
=========

Setup and hold are met at every corner in all three modes, for the first
time on the chip. Twenty checks passed, with gate-level simulation, macros
and clocks passing apart from their stale pending rows. The misses are
listed below.

.. list-table:: Chip sign-off, runs C6 and C7
   :header-rows: 1

   * - Figure
     - C6
     - C7
   * - Setup WNS, slow, func (ns)
     - -2.637
     - +0.018
   * - Hold WNS, fast (ns)
     - -0.103
     - +0.024
   * - Hold WNS, typical (ns)
     - -0.018
     - +0.060
   * - Electrical slew, pins over
     - 170
     - 1 (``u_pad_test_mode`` core pin, 1.63 ns against 1.2)
   * - Electrical capacitance, pins over
     - 161
     - 22, exactly the inout pads ``mem_data[15:0]`` and ``mem_check[5:0]``
   * - Electrical fanout, pins over
     - 0
     - 1 (a tree buffer driving 16 sinks)
   * - Clock-pin slew at typical (ps)
     - 374
     - 147
   * - IR drop (%)
     - 0.98
     - 0.67
   * - Power, workload (mW)
     - 181.8
     - 142.3
   * - Die (um)
     - 2,517.48
     - 2,547.72, outside the locked outline

The ECO stage read the routed chip at +0.018 ns setup and -0.000 ns hold at
the fast corner, and left it at +0.018 ns and +0.024 ns with no router
marker. Sign-off read the same figures.

2. Misses and their causes
==========================

* **Die.** ``flow/gomera/die.tcl`` derived the core from the synthesized
  area, and the RTL changes after the freeze added one 30.24 um step, so the
  die grew to 2,547.72 um and broke the die-area goal. The core is now fixed
  at the 58 steps of the freeze (f141700).
* **Fanout.** The tree builder left ``clkbuf_0_clock_channel_1_2_net_1``
  driving 16 sinks. The tree stage now splits any clock net over 8 sinks
  into groups behind buffers of their own.
* **test_mode slew.** The pad's core pin drove all 16 sinks across the lanes,
  where no buffer can stand. One buffer at the sinks' centre now takes them.
* **Inout pad capacitance.** Each bidirectional 30 mA pad adds 0.39 pF to the
  10 pF board load beyond its tables' range; no layout change removes it.
* **LVS** stopped on the lane (``inside/gomera_lane``): the lane's own
  sign-off had been run in its own checkout, not in this one.
* **Clock skew.** The project's own check reads 1.443 ns at the slow corner
  (limit 0.6): the I-cache tag read registers behind the I-cache read gate
  arrive at 2.096 ns against a mean of 3.204 ns.

Run C8 repeats the chip with the die, fanout and test_mode fixes.

3. Run C8
=========

Run C8 repeated the chip in a clean checkout of f141700 (``/work``-level
clone, on L8's final views) with the die fixed at 2,517.48 um, clock nets
over 8 sinks split after the tree and ``test_mode`` buffered at its sinks.
Its ECO stage read the routed chip at -0.251 ns on 4 endpoints, sized 20
cells, and then could not route them clean: 19, 27 and 47 markers in three
rounds. It was stopped, and the final stage took the routed database
without the ECO. Sign-off ran on that, at 616eb8d for the exception form
(below).

.. list-table:: Chip sign-off, runs C7 and C8
   :header-rows: 1

   * - Figure
     - C7
     - C8
   * - Die (um)
     - 2,547.72
     - 2,517.48
   * - Utilization, synthesized cells of all levels
     - 51.28%
     - 53.07%
   * - Setup WNS, slow, func and mbist (ns)
     - +0.018 (after ECO)
     - -0.251, 4 endpoints (no ECO)
   * - Hold WNS, every corner
     - met
     - met
   * - Electrical
     - 22 inout pads, test_mode slew, one fanout
     - 22 inout pads, error_flag net (slew 2.911 ns, load 338 fF)
   * - Clock-pin slew at typical (ps)
     - 147
     - 169.6 on 2 pins
   * - Flat skew, slow and fast (ns)
     - 1.443, 0.703
     - 1.187, 0.484
   * - Chip DRC
     - M3Fil.c, 15 markers north of the lanes; M2Fil.h clean
     - not ended

The fanout and ``test_mode`` fixes held. Holding the ``error_flag`` net from
buffering, meant to keep buffers off the rows above the lanes, left its flop
driving the whole net across them; only the north input pads need that.
The bus exception to the lanes' scan inputs matched no path in sign-off in
its ``-through`` form and missed the flat lane in its ``-to`` form, so the
SDC now takes the form by whether the lane is a view or a hierarchy; sdc,
constrained and exceptions pass on C8 with it.

Three attempts on the chip's setup are recorded here: run C6 (-2.637 ns),
run C7 (+0.018 ns with the ECO, die too large) and run C8 (-0.251 ns, the
ECO's reroute not converging). The remaining paths start at the I-cache tag
registers, which the tree clocks 1.1 ns early, so the next step is the tree
(``make clock-tree``) rather than repair.

The lines below are from run C8's sign-off at f141700 (DRC run apart, not
ended at the time of writing), and from the check of the failed groups at
616eb8d with the pending rows as committed.

::

    PASS  lvs          26 of 26 items passed
    PASS  gatesim      20 of 20 items passed
    FAIL  slack        setup/func/slow_1p08V_125C: -0.25143 ns, u_core.u_icache.c_tag[0]$_DFF_PN0_/Q
                       to u_core.u_icache.replay_issued[1]$_DFF_PN0_/D; 4 of 8622 endpoints miss
    FAIL  electrical   slew/func/slow_1p08V_125C: u_pad_error_flag.u_cell/c2p 2.911 ns (at most 2.5)
    FAIL  clocks       slew/func/typ_1p20V_25C: 169.62 ps (at most 150), 2 of 3631 pins over
    FAIL  exceptions   1 of 17 exceptions match no path in any mode: set_false_path at constraints/gomera.sdc:150
    FAIL  goals        pending/die_area_um2/max: nothing fails under the pending row
    SIGNOFF FAIL gomera (not signed off): 23 passed; failed: slack, clocks, electrical, exceptions, goals

    (616eb8d, --only)
    OPEN  slack        61 of 63 items passed
    OPEN  electrical   16 of 28 items passed
    PASS  exceptions   3 of 3 items passed
    OPEN  clocks       18 of 21 items passed
    OPEN  levels       0 of 1 items passed

The goals check of that second run erred only because ``--only`` measured
no bench or die figure; the first run's goals failed on the stale die row
alone, which has since been removed.

Run R1
======

Cause and fix
-------------

Run C8 left four classes of miss on the chip: setup at the slow corner
(-0.251 ns into ``u_icache.replay_issued`` behind an ``sg13g2_nor2b_2`` on
215 fF), slew and load on the ``error_flag`` net, clock-pin slew of 169.6 ps
on two LSU flops, and flat skew of 1.187 ns. The tree stage's repair had
strung 26 rebuffer cells on clock nets that the chip's own trunk and balance
code had made in the same session, which explains the clock-pin slew and the
latest registers. Run R1 takes in these fixes:

* every repair runs with the clock network held (``flow/repair_rounds.tcl``);
* the clock balance is timed with the kit's clock wire RC, legalizes its
  delay buffers before each measurement and taps from the latest source that
  meets the goal (``runs/clock_tree.rst``);
* the ECO stage buffers long single-strength stages on paths within 0.1 ns
  of failing, on the extracted wires before and after sizing
  (``runs/eco_stage.rst`` section 6);
* ``error_flag`` and ``spi_miso`` get an ``sg13g2_buf_16`` at their core
  drivers before the north pad nets are held;
* the ECO stage puts a delay cell on each scan hop from a clk flop into the
  SCK flops, which in shift take clk through the SCK mux. Before it, flat
  timing of run R1 read -0.034 ns of hold there at the fast corner
  (``u_chip_reset.stage2`` to ``u_sck_reset.stage1``).

Build
-----

The chip was built from synthesis to detailed routing in the checkout at
011e43f, on the final views of run R1's lane. The checkout was then moved to
ecc1f5f for the ECO stage and everything after it (final stage, seal ring,
GDS, fill), with ``make -o`` on the lane's ECO result, since the only change
to the ECO script after the lane's own ECO stage is the SCK hop step, which
the lane, having no SCK port, does not use. Before ``make signoff`` the
build folder's dates were renewed in their order, for the same reason.

The flow's own figures at the slow corner, with the bus paths to and from
``mem_clk`` left to sign-off in the ECO stage::

    repair_rounds: round 1      repair's view -0.673 ns, legalized -0.672 ns      (tree)
    repair_rounds: stage repair legalized -0.415 ns                               (global route)
    eco.tcl: before slow setup WNS   0.041 ns  TNS     0.000 ns  failing     0
    eco.tcl: 4 delay cells on scan hops into the 83 SCK flops
    eco.tcl: detailed route round 1, 0 markers on 0 signal nets (3.6 min)
    eco.tcl: after  slow setup WNS   0.113 ns  TNS     0.000 ns  failing     0
    eco.tcl: after  fast hold  WNS   0.024 ns  TNS     0.000 ns  failing     0

The global-route figure of -0.415 ns is the bus capture registers
(``u_memctl.capture_data``) against the flow's ideal copy of ``mem_clk``;
sign-off, with the forwarded clock propagated, meets them.

Result
------

Sign-off passed every check in all three modes at every corner but
electrical, which fails only on the 22 inout pads of the pending row. The
release run on the same build failed on that row alone::

    SIGNOFF OPEN gomera (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL gomera (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The project's own checks on run R1 passed apart from three:
``clock-tree`` (flat skew 0.666 ns at the slow corner), ``flat-timing``
(shift-mode setup at the fast corner 0.099 ns apart flat and on the lane
views, at over 16 ns of slack) and ``scan-shift-timed`` (every chain
shifted correctly at both corners, with six SDF errors of the simulator on
interconnects into the lanes' ``state_write_data`` pins, whose cause is not
found). The
figures of runs C8 and R1 are compared in the table below.

.. list-table:: Chip sign-off, runs C8 and R1
   :header-rows: 1

   * - Figure
     - C8
     - R1
   * - Setup WNS, slow, func and mbist (ns)
     - -0.251 (4 endpoints)
     - +0.113
   * - Setup WNS, slow, shift (ns)
     - not recorded
     - +14.794
   * - Hold WNS, fast, every mode (ns)
     - +0.029
     - +0.024
   * - Electrical slew, pins over
     - 1 (``error_flag`` pad, 2.911 ns)
     - 0
   * - Electrical capacitance, pins over
     - 23
     - 22, the inout pads
   * - Clock-pin slew at typical (ps)
     - 169.6
     - 56.5
   * - Flat skew, slow / fast (ns)
     - 1.187 / 0.484
     - 0.666 / 0.452
   * - Clock insertion, slow (ns)
     - 3.643
     - 3.236
   * - IR drop (%)
     - 0.79
     - 0.81
   * - Power, workload (mW)
     - 187.4
     - 187.3
   * - Cell area (um2)
     - 538,744
     - 536,113
   * - DRC, LVS
     - DRC clean; LVS passed
     - DRC clean; LVS passed

Runs R2, R3 and R4
==================

Run R2 built both levels from a clean checkout with the derated lane views
and the clock balancing on a global route (lane at 5a30eb2, chip at
af488e2, whose changes after 5a30eb2 touch only the chip's tree and route
stages). Run R3 took R2's placed chip through the tree stage again with the
full routes after new tap chains (7b8c56e), and run R4 took R3's routed
chip through the ECO stage again with a setup margin of 0.2 ns (422c41e).
The lane of all three runs is R2's.

Cause and fix
-------------

With the derated views the chip's global route read -1.000 ns, against
-0.415 ns in run R1. The worst paths run from the I-cache tag registers to
``u_icache.invalidate_count``, through an ``sg13g2_nand2_2`` that drove
0.196 pF with a 0.955 ns slew. The ECO stage's long-stage buffers mended
it in run R2 (-0.696 to +0.091 ns after its reroute).

Run R2's flat skew read 1.036 ns (``runs/clock_tree.rst``), which run R3
mended. In run R3 the ECO stage's sizing reached +0.104 ns on its own
estimate and -0.015 ns once its changes were routed, on one endpoint
(``u_icache.invalidate_count[1]``). The chip's ECO stage now sizes to a
margin of 0.2 ns.

Run R2's chip sign-off stopped its LVS on the lane with "nothing shows that
this macro is clean". Under ``make -j2 signoff`` the lane's sign-off had
been started again beside the chip's and had emptied its folder. The chip's
sign-off now waits for the lane's (71af780).

Results
-------

Sign-off of run R4 passed every check in all three modes at every corner
but electrical, which fails only on the 22 inout pads of the pending row::

    SIGNOFF OPEN gomera (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL gomera (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The second line is the release run on the same build. The figures of runs R1 and R4 are compared in the table below. Run R2's
chip read +0.091 ns of setup and +0.022 ns of hold at sign-off.

.. list-table:: Chip sign-off, runs R1 and R4
   :header-rows: 1

   * - Figure
     - R1
     - R4
   * - Setup WNS, slow, func and mbist (ns)
     - +0.113
     - +0.119
   * - Setup WNS, slow, shift (ns)
     - +14.794
     - +14.955
   * - Hold WNS, fast, every mode (ns)
     - +0.024
     - +0.026
   * - Clock-pin slew at typical (ps)
     - 56.5
     - 66.4
   * - Flat skew, slow / fast (ns)
     - 0.666 / 0.452
     - 0.611 / 0.342
   * - Clock insertion, slow (ns)
     - 3.236
     - 3.017
   * - IR drop (%)
     - 0.81
     - 0.80
   * - Power, workload (mW)
     - 187.3
     - 188.2
   * - Cell area (um2)
     - 536,113
     - 535,324
   * - DRC, LVS
     - DRC clean; LVS passed
     - DRC clean (58 minutes); LVS passed

The own checks of run R4 pass apart from ``clock-tree`` (0.611 ns, by
0.011 ns) and ``flat-timing`` (shift-mode setup at the slow corner 0.067 ns
apart flat and on the views, at 14.9 ns of slack). Not run on run R4:
``make correlation`` (run on R2, ``correlation.rst`` section 6).

Runs R5, R6 and R7
==================

Run R5 is one ``make signoff SIGNOFF_JOBS=8`` in a clean checkout of
a556369 with an empty build folder: both levels from synthesis to GDS, the
sign-off command on each, and the project's own checks. Its lane views are
written with checks over the input slew (5033ee9, ``correlation.rst``
section 7), so the chip was built again from synthesis on them, and its ECO
stage trims the SRAM clock pins (a556369, ``clock_tree.rst``). Runs R6 and
R7 took R5's routed chip through the ECO stage again with the trim
corrected, R6 at 77519f4 and R7 at 767788d; in both the lane and the chip up
to detailed routing are R5's, copied into a clean checkout of the later
commit, whose changes touch only the trim script. R7 is the release run of
release 1.2.

Cause and fix
-------------

The lane of run R5 came out as run R4's: its stages had no changed input,
and the views differ only in their check tables. The chip's placement and
tree, built on the new views, came out better than in run R2 (worst slack -0.57 ns
after the tree stage, -0.78 ns in R2), and its routed database read
-0.281 ns before the ECO stage (-0.619 ns in runs R3 and R4).

Run R5's clock tree failed ``make clock-tree`` by 0.007 ns (0.607 ns at the
slow corner). The trim had brought the D-cache SRAM ``u_dcache_data_w1b0``
from 0.516 to 0.313 ns ahead, but it measured the SRAM pins against the
mean of the chip's own flops, and lane 2's clock pin came 0.13 ns after
those of lanes 0 and 1, so lane 2's flops set the latest arrival (3.093 ns)
and the earliest SRAM pin, 0.377 ns ahead of the register mean, lay
0.607 ns before it. The trim now also holds every SRAM pin within a window
of the latest register, the lanes' flops taken from their clock pin and
the view's longest clock tree path (77519f4).

Run R6 read 0.610 ns. Its trim had predicted the I-cache data SRAM
``u_icache_data_b1`` 0.107 ns later than it routed. A swapped cell's nets
lose their extracted wires to the placement estimate, which is slow on the
long tap nets, so the trim took too small a delay. It now times each cell
against the first one, both on that estimate, and adds the change to the
extracted arrival, with a window of 0.45 ns (767788d). R6 was stopped
before its sign-off ended.

Results
-------

Run R7's trim resized all sixteen SRAM clock drivers, and its ECO stage
ended with setup +0.232 ns at the slow corner and hold +0.020 ns at the
fast one on its own extraction, with no router marker. Sign-off of runs R5
and R7 passed every check in all three modes at every corner but
electrical, which fails only on the 22 inout pads of the pending row::

    R5  SIGNOFF PASS gomera_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    R5  SIGNOFF OPEN gomera (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record
    R7  SIGNOFF OPEN gomera (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

The chip's figures of runs R4, R5 and R7 are compared in the table below.

.. list-table:: Chip sign-off, runs R4, R5 and R7
   :header-rows: 1

   * - Figure
     - R4
     - R5
     - R7
   * - Setup WNS, slow, func and mbist (ns)
     - +0.119
     - +0.200
     - +0.232
   * - Hold WNS, fast, every mode (ns)
     - +0.026
     - +0.025
     - +0.020
   * - Clock-pin slew at typical (ps)
     - 66.4
     - 79.5
     - 79.5
   * - Flat skew, slow / fast (ns)
     - 0.611 / 0.342
     - 0.607 / 0.362
     - 0.548 / 0.321
   * - IR drop (%)
     - 0.80
     - 0.81
     - 0.81
   * - Power, workload (mW)
     - 188.2
     - 188.0
     - 187.7
   * - Cell area (um2)
     - 535,324
     - 538,171
     - 538,603
   * - DRC, LVS
     - DRC clean (58 minutes); LVS passed
     - DRC clean (56 minutes); LVS passed
     - DRC clean (54 minutes); LVS passed

Run R8
======

Run R8 is one ``make signoff SIGNOFF_JOBS=8`` in a clean checkout of
b5f648f with an empty build folder, the release run of release 1.3. No
input of any stage changed between 767788d and b5f648f, so it repeats run
R7 in one run from one commit. The lane's netlist, DEF and views are
identical to run R5's; the chip's SPEF ahead of the ECO stage differs from
run R5's in its date line only, and its ECO stage printed run R7's figures
(setup +0.232 ns slow, hold +0.020 ns fast, +0.030 ns typical, +0.053 ns
slow).

The sign-off command printed::

    R8  SIGNOFF PASS gomera_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    R8  SIGNOFF OPEN gomera (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

.. list-table:: Chip sign-off, runs R7 and R8
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - Setup WNS, slow, func and mbist (ns)
     - +0.232
     - +0.232
   * - Hold WNS, fast, every mode (ns)
     - +0.020
     - +0.020
   * - Clock-pin slew at typical (ps)
     - 79.5
     - 79.5
   * - Flat skew, slow / fast (ns)
     - 0.548 / 0.321
     - 0.548 / 0.321
   * - IR drop (%)
     - 0.81
     - 0.81
   * - Power, workload (mW)
     - 187.7
     - 187.7
   * - Cell area (um2)
     - 538,603
     - 538,603
   * - DRC, LVS
     - DRC clean (54 minutes); LVS passed
     - DRC clean (56 minutes); LVS passed

Every own check in ``make signoff`` passed on run R8 (floorplan-check,
scan-shift, xcheck, utilization, clock-tree, tm2-spacing, flat-timing,
density-check, lane-density-check, reset-reach), and so did ``make
mbist-sim`` and ``make scan-shift-timed``. ``make correlation`` fails on
both levels (``correlation.rst`` section 11).

Run R10
=======

Run R10 is one ``make signoff SIGNOFF_JOBS=8`` in a clean checkout of
294c212 with an empty build folder (13:45 to 16:52), the release run of
release 1.4. Its flow differs from run R8's in the ECO stage alone: the
buffers that the stage's ``repair_design`` puts on nets over the fanout
limit only by their antenna diodes are taken out once repair is over
(``correlation.rst`` section 13). The lane's stage took out three
(``fanout11045`` to ``fanout11047``) and came out as trial T12's: the same
final netlist. The chip was built again from synthesis on the new lane
views; its stage listed three nets (``net16542``, ``net16827`` and
``net16939``, two cells and eight diodes each) and took out their buffers
(``fanout19147`` to ``fanout19149``). The chip's ECO stage printed setup
+0.199 ns slow, hold +0.030 ns slow, +0.014 ns fast, and no router marker.

The sign-off command printed::

    R10  SIGNOFF PASS gomera_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    R10  SIGNOFF OPEN gomera (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

.. list-table:: Chip sign-off, runs R8 and R10
   :header-rows: 1

   * - Figure
     - R8
     - R10
   * - Setup WNS, slow, func and mbist (ns)
     - +0.232
     - +0.003
   * - Setup WNS, slow, shift (ns)
     - +14.95
     - +15.02
   * - Hold WNS, fast, every mode (ns)
     - +0.020
     - +0.014
   * - Hold WNS, typical / slow (ns)
     - +0.030 / +0.053
     - +0.044 / +0.030
   * - Clock-pin slew at typical (ps)
     - 79.5
     - 61.8
   * - Flat skew, slow / fast (ns)
     - 0.548 / 0.321
     - 0.475 / 0.288
   * - IR drop (%)
     - 0.81
     - 0.78
   * - Power, workload (mW)
     - 187.7
     - 186.9
   * - Cell area (um2)
     - 538,603
     - 532,949
   * - DRC, LVS
     - DRC clean (56 minutes); LVS passed
     - DRC clean (54 minutes); LVS passed

The chip's worst setup path moved from the LSU's ``rd_tag`` registers to
the bus read capture. The ECO stage does not time paths to and from
``mem_clk`` (with several corners in one session OpenSTA mixes the corners
in a generated clock's latency), and the global-route stage's repair read
it failing (-1.175 ns on ``capture_check[0]``, against the ideal copy of
``mem_clk`` with the latency measured on the built tree) but could not
mend a path of one pad, one buffer and two gates, so it is met at sign-off
without any stage having improved it.
Timed on each run's sign-off extraction in a session of its own (slow,
func), the same path reads::

                                    R8        R10
    mem_clk latency (forwarded)   10.013    10.479
    pad p2c                        1.484     1.470
    buffer after the pad           0.348     0.331   (sg13g2_buf_8)
    _35545_ nand2_2                0.111     0.119
    _35546_ o21ai_1                0.149     0.228
    capture clock latency          2.584     2.715
    library setup                  0.384     0.427
    slack                         +0.438    +0.003

The forwarded clock's path runs from the divider's gate ``_28940_`` through
two ``sg13g2_buf_2`` from placement repair into the output pad and its
10 pF board load. In run R10 the gate's output comes 0.33 ns later than in
run R8 (4.815 against 4.484 ns), and the pad takes 0.18 ns longer (4.534
against 4.359 ns), since its input is driven by an ``sg13g2_buf_2`` where
run R8 had a third buffer, an ``sg13g2_buf_8`` (``wire17863``); the two
buffers themselves take 1.131 ns against the three's 1.169 ns. The path is
met; no stage of the flow mends it or the forwarded clock, which the README
lists as open.

Every own check in ``make signoff`` passed on run R10 (floorplan-check,
scan-shift, xcheck, utilization 53.07%, clock-tree, tm2-spacing,
flat-timing, density-check, lane-density-check, reset-reach), and so did
``make mbist-sim``, ``make scan-shift-timed`` and ``make correlation`` on
both levels (``correlation.rst`` section 14). The release runs printed
``SIGNOFF PASS gomera_lane: 28 passed`` and ``SIGNOFF FAIL gomera (not
signed off): 30 passed; failed: electrical``.

Trial T13: the forwarded clock's buffers
========================================

After release 1.4 the chip's ECO stage was given a step that walks from the
``mem_clk`` pad's core-side input back to the clock's gate and sizes every
buffer on the way below ``sg13g2_buf_8`` up to it (``ECO_FORWARD_CLOCKS``,
8b9854f). It was tried on run R10's routed chip in a checkout of 9d43fbb
with that change to ``flow/eco.tcl`` and the variable given on the command
line, at 6 threads: the ECO stage, the final stage, and the
sign-off command's timing group alone (``--only timing``, an ``--out`` of its
own; no GDS, DRC, LVS or other group). The stage sized ``place15288`` and
``place15289`` from ``sg13g2_buf_2`` to ``sg13g2_buf_8``.

.. list-table:: Run R10 and trial T13 (same routed chip), sign-off timing
   :header-rows: 1

   * - Figure
     - Run R10
     - Trial T13
   * - ``mem_clk`` latency at its pin, slow (ns)
     - 10.479
     - 9.743
   * - Bus read capture ``mem_data[0]`` to ``capture_data[0]``, slow (ns)
     - +0.003
     - +0.739
   * - Setup WNS, slow, func (ns)
     - +0.003
     - +0.199
   * - Setup WNS, fast, func (ns)
     - +4.325
     - +4.129
   * - Hold WNS, fast / typical / slow (ns)
     - +0.014 / +0.044 / +0.030
     - +0.012 / +0.035 / +0.030
   * - Sign-off groups run
     - all
     - timing: slack, corners, clocks, constrained, sdc, exceptions,
       parasitics pass; electrical open (the pad row)

The earlier forwarded clock gives the read data 0.74 ns back and takes the
same from the bus outputs' setup to ``mem_clk``, which had over 4 ns. The
change is in the flow from 8b9854f (the driver lookup shared with the
scan-hop search in e7e2bc0). The ECO stage of e7e2bc0, run the same way in
a clean checkout of that commit (trial T14, the ECO stage alone), printed
trial T13's figures line for line. The change has not been through a
release run: the whole sign-off command, the own checks and the
simulations were not run on it.

Runs R18 and R19
================

Run R18 built the chip of the fetch-fault, SPI-reset and resync RTL on run
R18's lane (``lane_closure.rst`` section 5) in the same clean checkout of
61ac005, from synthesis, at eight threads (10:58 to 12:44). Its flow is
release 1.4's but for the lane's settings and the ECO stage's changes
(``doc/release.rst``). The global-route stage's repair ended at -0.894 ns
(the paths from and to the forwarded ``mem_clk``, which the stage times on
an ideal copy), and the detailed route at no marker. The ECO stage printed::

    eco.tcl: before slow setup WNS  -0.040 ns  TNS    -0.100 ns  failing     4
    eco.tcl: forwarded clock mem_clk, place15171 sg13g2_buf_2 -> sg13g2_buf_8
    eco.tcl: forwarded clock mem_clk, place15172 sg13g2_buf_2 -> sg13g2_buf_8
    eco.tcl: 4 delay cells on scan hops into the 83 SCK flops
    eco.tcl: 95 cells added, moved or resized, 0 removed, 176 nets changed, 143 wires taken out (2.5 min)
    eco.tcl: detailed route round 1, 0 markers on 0 signal nets (15.3 min)
    eco.tcl: after  slow setup WNS   0.128 ns  TNS     0.000 ns  failing     0
    eco.tcl: after  fast hold  WNS   0.015 ns  TNS     0.000 ns  failing     0

So its second round did not run. The sign-off command's routing check
failed on three TopMetal2 spacing markers between two nets that the stage
had rerouted::

    FAIL  routing      4 of 5 items passed, 650 s
            fail rules/Metal_Spacing/TopMetal2: 3 in .../routing/violations.txt: u_core.icache_fill_response_data[40] and u_core.icache_fill_response_data[55] at 1060.030 898.000 um, ...

Neither net had a TopMetal2 wire after the detailed route; the stage's
reroute put net 40 on a TopMetal2 run at x = 1058.40 um and net 55 on one
at x = 1061.66 um, 2 um wide each and beside each other for 4 um, so
1.26 um apart where the technology's rule is 2 um. The stage's own detailed
route reported no marker. Every other check that had ended passed (slack 63
of 63 items, clocks, crossings, macros, gate-level simulation, IR), with
electrical open on the pending pad row; ``make mbist-sim`` passed on its
netlists. The sign-off run was stopped in its DRC, with the timed scan
shift, once the fix below was committed.

Run R19 took run R18's lane and chip up to the chip's detailed route (the
lane's ECO stage is unchanged) into a clean checkout, to run the chip's
ECO and final stages again with the rerouted nets kept below TopMetal2,
then the chip's sign-off, the own checks and the simulations. The lane's sign-off and release run were run again in it
(``SIGNOFF PASS gomera_lane: 27 passed``; ``28 passed`` under
``--release``). Its chip's ECO stage was started four times, each after a
commit that changed the stage:

.. list-table:: Starts of run R19's chip ECO stage
   :header-rows: 1

   * - Commit
     - Change
     - Outcome
   * - 0e59bcb
     - routing range Metal2 to TopMetal1 for the stage, and
       ``detailed_route -top_routing_layer``
     - stopped before any route: this OpenROAD refuses the option
       (DRT-0510)
   * - d1d3fc2
     - the range alone
     - stopped in the detailed router: the guides of unchanged nets use
       TopMetal2 (DRT-0155)
   * - f2dd6fc
     - range kept, no TopMetal2 capacity for any net in the stage's global
       route
     - the antenna repair's reroute (13 nets) left a TopMetal1 short, and
       the stage began a full reroute; stopped by hand
   * - c76168d
     - range and capacities as in run R18; only the nets that the stage
       rerouted onto TopMetal2 are routed again, incrementally, with no
       capacity above TopMetal1
     - the stage found seven rerouted nets on TopMetal2 (the two of the
       markers among them); after the incremental reroute five were still
       there, and the stage stopped on its own check. The capacity of a
       layer seems fixed once the stage's first global route has run, so
       that the incremental route could not leave TopMetal2

None of the four served, and the last stops the stage, so the flow went
back to run R18's chip ECO stage (1960e14, the ``flow/`` of 61ac005). The
three TopMetal2 markers of run R18 stay open, and the chip of release 1.5
is run R18's: its sign-off, stopped in its DRC, was started again on its
routed chip, with the own checks and the timed scan shift after it. Why
the stage's detailed route passes the two nets 1.26 um apart on a layer
whose rule is 2 um was not found.

Run R18's chip sign-off, run again on the same routed chip (14:17 to
15:23), printed::

    SIGNOFF FAIL gomera (not signed off): 27 passed; failed: routing, drc; open: electrical; not applicable: frozen, rebuilt, faults, record

.. list-table:: Chip sign-off, runs R10 and R18
   :header-rows: 1

   * - Figure
     - R10
     - R18
   * - Setup WNS, slow, func and mbist (ns)
     - +0.003
     - +0.128
   * - Setup WNS, slow, shift (ns)
     - +15.02
     - +14.88
   * - Hold WNS, fast, every mode (ns)
     - +0.014
     - +0.015
   * - Hold WNS, typical / slow (ns)
     - +0.044 / +0.030
     - +0.033 / +0.090
   * - Bus read capture ``mem_data[0]``, slow (ns)
     - +0.003
     - +1.052
   * - Clock-pin slew at typical (ps)
     - 61.8
     - 58.3
   * - Flat skew, slow / fast (ns)
     - 0.475 / 0.288
     - 0.591 / 0.283
   * - IR drop (%)
     - 0.78
     - 0.78
   * - Power, workload (mW)
     - 186.9
     - 186.5
   * - Cell area (um2)
     - 532,949
     - 533,606
   * - Router, DRC, LVS
     - clean; DRC clean (54 minutes); LVS passed
     - routing: 3 TopMetal2 spacing markers; DRC: 1 (TM2.b at (1060.03, 900.00) um, 3,939 s); LVS passed; antennas clean

The worst setup path is now ``u_core.u_lsu.rd_tag[41]`` from the D-cache
tag macro. The forwarded ``mem_clk``'s buffers, sized up by the ECO stage,
give the bus read capture 1.05 ns more than run R10's.

Own checks on run R18: floorplan-check, scan-shift (four chains of 2,234
flops), xcheck, utilization (53.06%), clock-tree (skew 0.591 ns slow, 0.283
ns fast, insertion 3.180 ns), tm2-spacing and flat-timing (0.022 ns at
most) passed; reset-reach, pad-capacitance, density-check and lane-density-check (Metal2 26.80%) passed. ``make mbist-sim`` passed on the first sign-off's
netlists; ``make scan-shift-timed`` passed at both corners (outputs 3.34 to 4.47 ns fast, 8.21 to 10.56 ns slow, 5,151 s). ``make pinout``, ``make
handoff``, ``make handoff-check`` (24 of 24) and ``make reports`` passed;
the chip's release run and ``make correlation`` were not run.


Run R20
=======

Run R20 is the release run of release 1.6: the lane and the chip from an
empty build folder in a clean checkout, at eight threads. The lane is
recorded in ``lane_closure.rst`` section 5.3 (960c4cb, then c9a3ba7 from
its detailed route on). The chip was built in the same checkout at
c9a3ba7 from synthesis to its ECO stage (18:07 to 19:00), and the route
check that now follows the ECO stage (``flow/route_check.tcl``, added in
c7bda07) ran on it. Up to the ECO stage the flow is run R18's, and the chip's
stages repeated run R18's figures: the detailed route ended at no marker,
and the ECO stage printed the same lines as run R18's (the same 95 cells,
176 nets and 143 wires; setup +0.128 ns slow, hold +0.015 ns fast).

The route check checks the whole routed database with the router's own
checker, in a session of its own, and on its first start it found the
three markers that run R18's sign-off had found::

    violation type: Metal Spacing
        srcs: net:u_core.icache_fill_response_data\[40\] net:u_core.icache_fill_response_data\[55\]
        bbox = (1059.4000, 897.0000) - (1060.6600, 903.0000) on Layer TopMetal2

It then stopped on its own error, since it had unescaped the names and
found no such net; 8f82d47 looks a name up as the report writes it first.
The checkout was moved to 8f82d47, the dates of the lane's final files and
of the chip's stages were put back in stage order (the lane's route check
was run again at 8f82d47 and found nothing), and the chip went on from the
route check::

    route_check.tcl: round 1, 3 markers on 2 signal nets (0.4 min)
    route_check.tcl: 2 wires taken out: {u_core.icache_fill_response_data\[40\]} {u_core.icache_fill_response_data\[55\]}
    route_check.tcl: round 2, 0 markers on 0 signal nets (3.1 min)
    route_check.tcl: 1 reroutes, result written to .../6_1_fill.odb (3.1 min)

Net 40 now runs on Metal2 to Metal4 (581 um) and net 55 on Metal2 to
TopMetal2 (360 um, 28 um of it on TopMetal2). No antenna repair was
needed. The final stage and the GDS followed (to 19:21), then the chip's
sign-off with ``--record`` (19:22 to 20:29)::

    PASS  routing      5 of 5 items passed, 515 s
    PASS  lvs          26 of 26 items passed, 1043 s
    OPEN  electrical   19 of 28 items passed, 1640 s
    PASS  slack        63 of 63 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 4000 s
    SIGNOFF OPEN gomera (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

Its record differs from run R18's in one figure, the wire length
(3,063,670 um against 3,063,430 um); setup (+0.128 ns), hold, power, IR,
area and the other recorded figures are run R18's.

The lane's sign-off was run a second time after the dates were put back
(20:48 to 21:01, ``SIGNOFF PASS gomera_lane: 27 passed``), since ``make
reports`` holds the lane's IR log to be newer than its final database.
The chip's release run printed ``SIGNOFF FAIL gomera (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults``.

Own checks on run R20, all passed: floorplan-check, scan-shift (four chains
of 2,234 flops, the lane's 1,768), xcheck, utilization (53.06%), clock-tree
(skew 0.591 ns slow, 0.283 ns fast, insertion 3.180 ns), tm2-spacing,
flat-timing (0.022 ns at most), density-check (no marker, 691 s),
lane-density-check (Metal2 26.80%), reset-reach and pad-capacitance.
``make mbist-sim`` passed (clean run and three planted faults), and ``make
scan-shift-timed`` passed at both corners (outputs 3.34 to 4.47 ns fast,
8.21 to 10.56 ns slow, 4,525 s). ``make pinout`` passed (68 pads), and
``make handoff`` and ``make handoff-check`` (24 of 24) passed.

``make correlation`` failed on both levels::

    correlate: lane 5_1_grt estimate against sign-off's extraction of 6_final, slow corner, func
    correlate: WNS estimate -0.548 ns, sign-off 0.070 ns
    correlate: worst 20 sign-off endpoints, 18 found: mean gap -0.159 ns, largest +0.144, smallest -0.667 (estimate minus sign-off)
    correlate: chip 5_1_grt estimate against sign-off's extraction of 6_final, slow corner, func
    correlate: WNS estimate -0.183 ns, sign-off 0.128 ns
    correlate: worst 20 sign-off endpoints, 18 found: mean gap -0.101 ns, largest +0.154, smallest -0.396 (estimate minus sign-off)

On the chip the smallest gap is ``u_core.u_icache.invalidate_count[1]``
(-0.183 ns estimated, +0.207 ns at sign-off); whether the ECO stage
changed that path or the estimate misreads it was not traced. On the lane
the largest gaps are on the paths that the ECO stage's two rounds changed
(``lane_closure.rst`` section 5.3). Run R10 passed on both
levels (lane -0.004 ns, chip +0.012 ns).


Runs R21 to R26
===============

Run R21 rebuilt release 1.6 (37bdce9) from an empty build folder in a clean
checkout at eight threads, both levels to their filled GDS, to show the
faults that its sign-off does not. Its ECO stage and route check printed
run R20's lines (setup +0.128 ns slow, hold +0.015 ns fast; the route
check rerouted the same two nets in one round). On its chip GDS, ``make
antenna-strict`` failed with 42 markers at five places (2,353 s), among
them ``u_core.u_lane2/rst_n``, and ``make lane-edge-drc`` found 135
markers along the lanes' north edges (M3Fil.c 132, M4Fil.c 2, M5Fil.c 1).
Its sign-off was not run.

Run R22 (a9a50ed) took run R21's lane, its GDS filled again inside the
abstract's obstructions (the lane's sign-off passed, ``SIGNOFF PASS
gomera_lane: 27 passed``), and built the chip from synthesis. Before global
routing the chip placed 1,257 diodes beside the lanes' inputs and the
gates behind their outputs and 1,562 beside SRAM inputs, 13.5 um from
their pins on average and 71.3 um at most (74 of the SRAM diodes found no
room and were left to legalization). The ECO stage began at -0.096 ns of
setup (slow) and -0.025 ns of hold (fast), added 115 diodes where its
repair had split a net, and its first detailed route was clean (14.7 min).
check_antennas then found 17 nets and repair_antennas gave them 18
diodes; the reroute left 9 markers on 5 nets, and so did two more rounds,
the second on every signal net (to 50.0 min)::

    violation type: Short
        srcs: net:VDD net:net18052
        bbox = (1094.7800, 837.7550) - (1094.9800, 840.9850) on Layer Metal4

The stage stopped there. Runs R23 to R25 ran it alone on run R22's routed
chip, each in a clean checkout of its commit with the results' dates put
back in stage order; each first route was clean again (17 to 18 min) and
found the same 17 nets (ratios 205 to 797 against 200; 13 of them the
long nets of the wire buffers and the SRAM clock taps):

- Run R23 (3cc2ebc) routed the repaired nets on a fresh global route with
  the SRAM covers: 11 markers on 7 nets between x 1017 and 1040 um
  (30.2 min). It was stopped by hand in its second round.
- Run R24 (471a252) took out, in its later rounds, the nets within 10 um
  and then 30 um of a marker as well, on a fresh global route: 11 markers
  again with 19 more nets (30.7 min); with 103 more, its search stood at
  102 when it was stopped by hand. It wrote the routed database before
  the repair (``5_4_eco_routed.odb``).
- Run R25 (6170cd0) routed the repaired nets again together with all 357
  nets that the stage had changed: 67 markers on 13 nets, and 67 again
  after each of the 10 um and 30 um rounds (69 and 272 nets; to 34.4 min).
  6170cd0 is reverted in 8652ada.

Every marker of these runs lies over the D-cache tag SRAM, between x 989
and 1100 um and y 835 and 952 um; of run R25's 67, 27 are on Metal4 (the
SRAM's VDD! and VSS! pins), 23 on Metal5, 13 on Via4 and 4 on TopMetal1.
There the D-cache tag SRAM spans the gap that the I-cache data row and
both D-cache rows leave between their macros (x 988 to 1078 um), while the
tag row's own gap lies at 808 to 898 um. Over the SRAM only TopMetal1 runs
upright, between supply straps at x 997, 1035 and 1073 um (5 um wide).

Five trials on run R24's routed database, in sessions of their own with
the route procedures and capacity script of 471a252 and no timing, from
scripts that were not kept:

- T20: the repair as run R24 routes it, with the router's seed 7: 30
  markers.
- T21: the wires of 14 of the 17 nets taken out (three escaped names were
  missed by the trial's lookup) and a fresh global route: check_antennas
  found 3 of them on their global-route wires, and repair_antennas
  (3 iterations) added 5 diodes. A repair before the first route would
  not see most of the nets.
- T22: a diode beside each of the 33 gate pins of check_antennas's report,
  legalized with every other cell held, the nets' wires kept: the detailed
  route ended with no marker in 40 s, but check_antennas still found the
  17 nets, so the router did not join the new diodes to the kept wires.
- T23: the 17 nets' wires taken out, no diode, a fresh global route: 28
  markers. The diodes are not the cause.
- T24: the repair of run R24 with Metal5, TopMetal1 and TopMetal2 held at
  0.9 in global routing over x 985 to 1085 um and y 830 to 960 um: 20
  markers, at x 989 to 1005 um.

A tag row whose gap lines up fully with the others puts the D-cache tag
SRAM's east edge at 1,863 um and leaves a memory-controller strip of 273
um, where the plan and ``make floorplan-check`` want 300 um. Run R26
(a99ec1c, on a side branch that was not merged) tried the part of it that
the strip allows: the I-cache tag SRAM at x 572.10 to 988.74 um and the
D-cache tag SRAM at 1,050.66 to 1,835.14 um, so that 62 um of the column
runs straight through all four rows. It ran from the floorplan on run R25's
synthesis and lane. At global route the repair's own view read -1.323 ns
of setup (run R22: -0.897 ns), 27 SRAM diodes found no room (run R22: 74),
and the antenna repair put in 156 jumpers on 128 nets and 61 diodes (run
R22: 135 on 105, and 55). The route stage's first detailed route ended
clean; its antenna repair then added 81 diodes (run R22: 95, rerouted
clean, 13.5 minutes for the whole stage), and the reroute stood at 74
markers after four iterations, with its fifth running on one thread for 20
minutes. It was stopped by hand, 47 minutes into the stage.

Main's ECO stage is run R24's, and main's chip does not build.
