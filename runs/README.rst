===================
Gomera-LSU run log
===================

Every flow run that decided something is listed below, with the stage it
reached. Slack is at the slow corner in mode func unless noted, with ideal
clocks before the clock tree and propagated clocks after it. Overflow and DRC
counts are given once a run reaches global and detailed routing.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - L1
     - lane
     - 980706f
     - detailed placement
     - -1.918
     - -394.6
     - +0.073 (fast)
     - not run
     - not run
     - 246,443
   * - C1
     - chip
     - 980706f
     - detailed placement
     - -6.367
     - -401.5
     - -0.385
     - not run
     - not run
     - 438,096
   * - L2
     - lane
     - abe9e9b
     - clock tree, then routing
     - -1.56
     - not recorded
     - +0.05
     - see record
     - see record
     - not recorded
   * - C2
     - chip
     - abe9e9b
     - clock tree
     - -6.440
     - -3,219.7
     - -2.667 (slow), -3.556 (fast)
     - not run
     - not run
     - 527,559
   * - L3
     - lane
     - cd33ac4
     - routed, GDS written
     - +0.330
     - 0
     - +0.016 (fast)
     - 0
     - 0
     - 272,071
   * - C3
     - chip
     - cd33ac4
     - global route; detailed route stopped
     - -4.247
     - -3,134
     - -0.247 (slow), -0.375 (fast)
     - 0
     - 236 (router, unfinished)
     - 484,585
   * - L4
     - lane
     - 9c241f2
     - detailed placement
     - -0.040
     - -0.070
     - +0.087 (fast)
     - not run
     - not run
     - 245,225
   * - C4
     - chip
     - 9c241f2
     - detailed placement (placed lane views)
     - -1.497 (bus ports); +0.17 (clk registers and SRAM pins)
     - -34.6
     - -0.540 (slow), -0.225 (fast)
     - not run
     - not run
     - 394,607
   * - L5
     - lane
     - c4b96aa
     - final, whole sign-off
     - -1.440
     - -195.6
     - +0.031 (fast)
     - 0
     - 0
     - 276,805
   * - C5
     - chip
     - f2c95b6
     - final, whole sign-off (lane views of L5)
     - -3.340
     - not recorded
     - -0.138 (fast)
     - 0
     - 0 (router), 2 density
     - 458,878
   * - L6
     - lane
     - df273b5
     - final, whole sign-off
     - -1.569
     - -56.9
     - +0.034 (fast)
     - 0
     - 0
     - 274,718
   * - C6
     - chip
     - ffbee2c (RTL df273b5)
     - final, whole sign-off (lane views of L6)
     - -2.637
     - -90.85
     - -0.103 (fast)
     - 0
     - 0 (router); 1 density window
     - 497,940 (top)
   * - L7
     - lane
     - ae0fd3c
     - detailed placement
     - -0.175
     - -1.422
     - not recorded
     - not run
     - not run
     - not recorded
   * - E1
     - lane (L6 routed)
     - 76ad172 to c28ade5
     - ECO stage on L6
     - -0.915
     - -31.81
     - +0.041 (fast)
     - not run
     - 0
     - not recorded
   * - E2
     - chip (C6 routed)
     - 76ad172 to c28ade5
     - ECO stage on C6
     - -1.081
     - -7.83
     - -0.038 (fast)
     - not run
     - 0
     - not recorded
   * - L8
     - lane
     - 2bd0e6f, 84e1f0d, 4d30b25
     - final, whole sign-off
     - -0.403
     - -1.378
     - +0.053 (fast)
     - 0
     - 0
     - 288,510
   * - C7
     - chip (lane views of L8)
     - 4d30b25, fb154f9, 32e3ec9
     - final, sign-off without DRC
     - +0.018
     - 0
     - +0.024 (fast)
     - 0
     - 0 (router); DRC not ended
     - 541,734 (top)
   * - C8
     - chip (lane views of L8)
     - f141700 (sign-off at 616eb8d)
     - final without the ECO stage, sign-off without DRC
     - -0.251
     - -0.511
     - met (every corner)
     - 0
     - 0 (router)
     - not recorded
   * - E3
     - lane (L8 routed)
     - 442b706, 828293a
     - ECO stage on L8
     - +0.027
     - 0
     - +0.049 (fast)
     - not run
     - 0 (router)
     - not recorded
   * - E4
     - chip (C8 routed)
     - 442b706
     - ECO stage on C8
     - +0.153
     - 0
     - +0.029 (fast)
     - not run
     - 0 (router)
     - not recorded
   * - R1 lane
     - lane
     - 39d6af3, ECO and GDS at 828293a
     - final, whole sign-off and release run
     - +0.101
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 289,622
   * - R1 chip
     - chip (lane views of R1)
     - 011e43f, ECO at ecc1f5f
     - final, whole sign-off
     - +0.113
     - 0
     - +0.024 (fast)
     - 0
     - 0
     - 536,113
   * - R2 lane
     - lane
     - 5a30eb2
     - final, whole sign-off (same databases as R1's lane)
     - +0.101
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 289,622
   * - R2 chip
     - chip (derated lane views)
     - af488e2
     - final, whole sign-off (LVS stopped on the lane, flat skew 1.036 ns)
     - +0.091
     - 0
     - +0.022 (fast)
     - 0
     - 0
     - 534,094
   * - R3 chip
     - chip, R2 placed
     - 7b8c56e
     - final; ECO stage read -0.015 ns, not signed off
     - -0.015 (ECO stage)
     - -0.015
     - +0.025 (fast, ECO stage)
     - 0
     - 0 (router)
     - not recorded
   * - R4 chip
     - chip, R3 routed
     - 422c41e, sign-off at 71af780
     - final, whole sign-off and release run
     - +0.119
     - 0
     - +0.026 (fast)
     - 0
     - 0
     - 535,324
   * - R5 lane
     - lane
     - a556369
     - final, whole sign-off (same databases as R2's lane)
     - +0.101
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 289,622
   * - R5 chip
     - chip (slew-table lane views)
     - a556369
     - final, whole sign-off and own checks (flat skew 0.607 ns)
     - +0.200
     - 0
     - +0.025 (fast)
     - 0
     - 0
     - 538,171
   * - R6 chip
     - chip, R5 routed
     - 77519f4
     - final; flat skew 0.610 ns, sign-off stopped
     - +0.206 (ECO stage)
     - 0
     - +0.020 (fast, ECO stage)
     - 0
     - 0 (router)
     - not recorded
   * - R7 chip
     - chip, R5 routed
     - 767788d
     - final, whole sign-off, own checks and release run
     - +0.232
     - 0
     - +0.020 (fast)
     - 0
     - 0
     - 538,603
   * - R8 lane
     - lane
     - b5f648f
     - final, whole sign-off and release run (netlist, DEF and views identical to R5's lane)
     - +0.101
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 289,622
   * - R8 chip
     - chip
     - b5f648f
     - final, whole sign-off, own checks and release run
     - +0.232
     - 0
     - +0.020 (fast)
     - 0
     - 0
     - 538,603
   * - R9 lane
     - lane
     - e552112
     - final, whole sign-off (ECO stage holds diode-only fanout nets)
     - +0.043
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 289,589
   * - R9 chip
     - chip
     - e552112
     - ECO stage crashed (signal 11 in the resizer); stopped
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 (router, before the ECO stage)
     - not recorded
   * - R10 lane
     - lane
     - 294c212
     - final, whole sign-off and release run (ECO stage takes the diode-only fanout buffers out)
     - +0.046
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 289,589
   * - R10 chip
     - chip
     - 294c212
     - final, whole sign-off, own checks and release run
     - +0.003
     - 0
     - +0.014 (fast)
     - 0
     - 0
     - 532,949
   * - R11 lane
     - lane
     - e6a5fc7, 397187d
     - global route: 27 overflows, then at a lower reserve the incremental route after the stage's repair stopped (GRT-0232)
     - -0.92 (global route)
     - not recorded
     - +0.057 (tree)
     - 27, then GRT-0232
     - not run
     - 291,875 (tree)
   * - R12 lane
     - lane
     - 446de97
     - detailed route stopped at 31 markers after 16 iterations
     - -1.009 (global route)
     - not recorded
     - +0.054 (global route)
     - 0
     - 31
     - 290,928 (tree)
   * - R13 lane
     - lane
     - b62c847
     - global route: the first repair round's incremental route overflowed (GRT-0116)
     - -1.360 (global route)
     - not recorded
     - -0.012 (global route)
     - 0, then GRT-0116
     - not run
     - 290,928 (tree)
   * - R14 lane
     - lane
     - 7cba586
     - detailed route stopped at 35 markers, unchanged from its 10th iteration through 12 stubborn-tile iterations
     - -0.554 (global route)
     - not recorded
     - +0.057 (global route)
     - 0
     - 35
     - 290,928 (tree)
   * - R15 lane
     - lane
     - ca2ff59
     - detailed route (clock nets on Metal3 to Metal5), 75 markers in its 7th and 8th iterations, ended with the session in its 9th
     - -0.510 (global route)
     - not recorded
     - +0.055 (global route)
     - 0
     - not known
     - 290,928 (tree)
   * - R16 lane
     - lane
     - 0d16c13
     - final and whole sign-off: routed clean in the 12th iteration; sign-off failed on setup alone
     - -0.023
     - -0.045
     - +0.042 (fast)
     - 0
     - 0
     - 294,651
   * - R17 lane
     - lane
     - f24449f (side branch)
     - detailed route with a clock tree of sg13g2_buf_8, 10 markers in its 12th and 13th iterations, stopped
     - -0.55 (global route)
     - not recorded
     - not recorded
     - 0
     - 10 (stopped)
     - 281,802 (global route)
   * - R18 lane
     - lane
     - 61ac005
     - the ECO stage's second round (useful skew on six registers) on run R16's first round, final, whole sign-off
     - +0.070
     - 0
     - +0.042 (fast)
     - 0
     - 0
     - 294,706
   * - R18 chip
     - chip
     - 61ac005
     - final, whole sign-off (run again after a stop in its DRC), own checks and simulations
     - +0.128
     - 0
     - +0.015 (fast)
     - 0
     - 3 (routing), 1 (DRC)
     - 533,606
   * - R19 chip
     - chip
     - 0e59bcb, d1d3fc2, f2dd6fc, c76168d
     - four starts of the ECO stage on run R18's routed chip, to keep its rerouted nets off TopMetal2; none served
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
   * - R20 lane
     - lane
     - 960c4cb, c9a3ba7
     - from an empty build folder to the route check, final, whole sign-off; every recorded figure equals run R18's
     - +0.070
     - 0
     - +0.042 (fast)
     - 0
     - 0
     - 294,706
   * - R20 chip
     - chip
     - c9a3ba7, 8f82d47
     - from synthesis to the ECO stage, the route check (the two nets of run R18's TopMetal2 markers rerouted), final, whole sign-off, release run, own checks and simulations
     - +0.128
     - 0
     - +0.015 (fast)
     - 0
     - 0
     - 533,606
   * - R21 lane
     - lane
     - 37bdce9
     - release 1.6 rebuilt from an empty build folder to its GDS; ECO stage and route check print run R20's lines
     - +0.070
     - 0
     - +0.042 (fast)
     - 0
     - 0
     - not recorded
   * - R21 chip
     - chip
     - 37bdce9
     - from synthesis to its filled GDS; ECO stage and route check print run R20's lines; antenna-strict (42 markers) and lane-edge-drc (135) fail
     - +0.128
     - 0
     - +0.015 (fast)
     - 0
     - 0
     - not recorded
   * - R22 lane
     - lane
     - a9a50ed
     - run R21's lane, its GDS filled again inside its abstract's obstructions; whole sign-off passes (again in run R23 at 3cc2ebc, every recorded figure run R20's)
     - +0.070
     - 0
     - +0.042 (fast)
     - 0
     - 0
     - 294,706
   * - R22 chip
     - chip
     - a9a50ed
     - from synthesis on run R22's lane; ECO stage stopped, 9 markers after its antenna repair
     - -0.096 (before ECO)
     - -0.424 (before ECO)
     - -0.025 (fast, before ECO)
     - 0
     - 9 (stopped)
     - not recorded
   * - R23 to R25 chip
     - chip
     - 3cc2ebc, 471a252, 6170cd0
     - the ECO stage alone on run R22's routed chip; stopped after its antenna repair (11, 11 and 67 markers)
     - -0.096 (before ECO)
     - -0.424 (before ECO)
     - -0.025 (fast, before ECO)
     - 0
     - 11, 11, 67 (stopped)
     - not recorded
   * - R26 chip
     - chip
     - a99ec1c (side branch)
     - the tag row lined up with the other rows' gap as far as the 300 um strip allows (62 um of the 90 um column open); from the floorplan, stopped in the route stage's reroute after its antenna repair (74 markers, one thread busy for 20 minutes)
     - -1.323 (global route)
     - not recorded
     - +0.050 (global route)
     - 0
     - 74 (stopped)
     - not recorded

The records of the runs that decided something are ``first_placement.rst``
and ``clock_tree.rst``; ``routing.rst`` covers L3 and C3. Run L4 is the lane after its RTL timing fixes (commits 6238846 to 96b59cf), placed by the CI target from a clean clone of 9c241f2 at 8 threads; its record is ``lane_timing.rst``. Run C4 is the chip placed in the same clean clone, recorded in ``chip_placement.rst``. Runs L2 to C3 were made from a working tree that also
held RTL changes not yet committed at the time (lane and LSU timing work), so
their figures are indicative until they are repeated from a commit.
Runs L5 to C6 are the first pass to GDS and through the whole sign-off
command, recorded in ``lane_signoff.rst`` and ``chip_signoff.rst``. From
L5 on, slack is sign-off's, with its extraction and clocks propagated. The
sign-off figures of the kept runs stand in ``signoff.csv``, written by the
command's ``--record``.

Run L7 is the lane placed from the RTL path-group fixes
(``lane_rtl_timing.rst``). Runs E1 and E2 are the ECO stage on the routed
databases of L6 and C6 (``eco_stage.rst``). Run L8 is the lane built with the
flow's timing set up as sign-off's (``correlation.rst``), in a clean
checkout, with the stages and commits given in ``lane_closure.rst``. Run C7
is the chip on L8's final views, and run C8 the same with the die fixed
(``chip_closure.rst``).

Runs E3 and E4 are the ECO stage with long stages buffered, on the routed
databases of L8 and C8 (``eco_stage.rst`` section 6). Run R1 is the release
run: a clean checkout with an empty build folder, ``make gomera-final`` and
then ``make signoff``, with the checkout moved forward between stages as
``lane_closure.rst`` section 4 and ``chip_closure.rst`` give; it is the
release run of release 1.0, and ``reports_R1.rst`` holds its report
excerpts.

Runs R2 to R4 make release 1.1 (``chip_closure.rst``, runs R2, R3 and R4).
Run R2 built both levels from a clean checkout and an empty build folder.
Run R3 rebuilt R2's chip from the tree stage, and run R4 rebuilt R3's chip
from the ECO stage, each in a clean checkout of its commit with the earlier
stages copied from the run before. The report excerpts ``reports_R4.rst`` come
from run R4's final databases, and ``gomera_lane_final.png`` from the lane
of runs R1 and R2, which is the same.

Runs R5 to R7 make release 1.2 (``chip_closure.rst``, runs R5, R6 and R7).
Run R5 is one ``make signoff`` in a clean checkout with an empty build
folder. Runs R6 and R7 rebuilt R5's chip from the ECO stage in a clean
checkout of their commit with the earlier stages copied from R5. Run R7's
report excerpts were, table for table, those of run R8, so only R8's were
kept; those gave way to run R10's, run R10's to run R18's, and run R18's
to run R20's (``reports_R20.rst``).

Run R8 makes release 1.3 (``chip_closure.rst``, run R8). It is one ``make
signoff`` in a clean checkout of b5f648f with an empty build folder, followed
on the same build by the MBIST and timed scan-shift simulations, the
hand-off, the reports, the pinout, ``make correlation`` and the release runs.
The lane's slew-margin trial routed beside it is recorded in
``correlation.rst`` section 9.4 and is not a run of this table.

Run R9 is one ``make signoff`` in a clean checkout of e552112, whose ECO
stage held the nets over the fanout limit only by their antenna diodes. Its
lane passed sign-off; its chip's ECO stage crashed, and the change was
taken back out (``correlation.rst`` section 12).

Run R10 makes release 1.4 (``chip_closure.rst``, run R10). It is one ``make
signoff`` in a clean checkout of 294c212, whose ECO stage takes out, once
repair is over, the fanout buffers put on nets that are over the limit only
by their antenna diodes; it was followed on the same build by the MBIST and
timed scan-shift simulations, the hand-off, the reports, the pinout,
``make correlation`` and the release runs. Its picture and report excerpts
have since given way to run R18's. The trials that led to that ECO stage (T10 on run R9's routed
chip, T12 on its routed lane) are recorded in ``correlation.rst`` section
13 and are not runs of this table, nor is trial T13 (run R10's routed chip
through the ECO stage with the forwarded clock's buffers sized up, and the
sign-off command's timing group alone; ``chip_closure.rst``, trial T13).

Runs R11 to R18 are the lane of the fetch-fault, SPI-reset and resync RTL
(``lane_closure.rst`` section 5). Runs R11 and R12 are clean checkouts with
an empty build folder; R11 was moved from e6a5fc7 to 397187d at global
route. Runs R13 to R17 are clean checkouts of their commit with the lane's
synthesis to clock tree copied from run R12, whose inputs to those stages
are the same; run R17's commit lies on a side branch that was not merged.
Runs R11 to R15 and R17 were not routed clean. Run R16 routed clean but
missed setup by 0.023 ns; the chip started on its lane was stopped in
synthesis. Run R18 is a clean checkout of 61ac005 with run R16's stages up
to the ECO stage's first round copied (the first round's code is the same
at both commits), and runs the second round, the final stage and the lane's
sign-off; trials T15, T17 and T18 on run R16's lane are recorded in
``lane_closure.rst`` section 5.2 and are not runs of this table. Run R18's
chip was built from synthesis on that lane in the same checkout; it makes
release 1.5 (``chip_closure.rst``, runs R18 and R19); its picture and
report excerpts have since given way to run R20's. Run R19 took run
R18's lane and chip up to the chip's detailed route into a clean checkout
of each of its four commits in turn and ran the chip's ECO stage only.

Run R20 makes release 1.6 (``lane_closure.rst`` section 5.3,
``chip_closure.rst``, run R20). It built both levels from an empty build
folder in one clean checkout at eight threads, moved between stages: the
lane at 960c4cb up to its global route and at c9a3ba7 from its detailed
route on, the chip at c9a3ba7 from synthesis to its ECO stage and at
8f82d47 from the route check on; the commits in between change no stage
before the move. The sign-off command on both levels with ``--record`` and
``--release``, the own checks, the MBIST and timed scan-shift simulations,
the pinout, the hand-off, the reports and ``make correlation`` ran on that
build. The picture ``gomera_final.png`` and the report excerpts
``reports_R20.rst`` come from its final databases.

Runs R21 to R26 are recorded in ``chip_closure.rst`` (runs R21 to R26).
Run R21 rebuilt release 1.6 (37bdce9) from an empty build folder in a clean
checkout at eight threads, to show the fill and antenna faults of its GDS;
its sign-off was not run. Run R22 (a9a50ed) took run R21's lane with its
GDS filled again by main's fill and built the chip from synthesis; its ECO
stage stopped. Runs R23 to R25 ran that stage alone on run R22's routed
chip, each in a clean checkout of its commit with the results' dates put
back in stage order, and each stopped in it; run R24's round of 30 um was
stopped by hand at 102 markers in its search. No chip of main has reached
its GDS, so the picture and report excerpts stay run R20's. Run R26 is a
clean checkout of a99ec1c, a commit on a side branch that was not merged,
started from run R25's synthesis and lane and stopped by hand in its route
stage.
