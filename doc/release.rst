=========================
Gomera-LSU release 1.6
=========================

1. Release
==========

Release 1.6 is the chip ``gomera`` with its hardened lane ``gomera_lane``, as
built and judged in run R20. It follows release 1.5 (run R18), whose chip
failed sign-off on a TopMetal2 spacing fault left by its ECO stage. Its
RTL is release 1.5's, that of the fetch-fault, SPI-reset and resync mends
(*Gomera-LSU specification*, section 13): the lane takes the instruction
access fault of a bad instruction word before the fetch-error interrupt can
repeat, the chip refuses SPI frames while the CLK domain is in its chip
reset, and the resync copy rebuilds a lane's FENCE.I wait and pending-load
entries from the vote.

Run R20 built both levels from an empty build folder in a clean checkout,
at eight threads. The lane ran at 960c4cb up to its global route and at
c9a3ba7 from its detailed route on; the chip ran at c9a3ba7 from synthesis
to its ECO stage and at 8f82d47 from the route check on. The commits in
between change no stage before the one at which the checkout moved (the
dates of the results were put back in stage order at the second move, and
the lane's route check ran again at 8f82d47). The lane's sign-off with
``--record`` (run twice, the second time after the dates were put back,
since ``make reports`` holds the lane's IR log to be newer than its final
database) and its release run, the chip's sign-off with ``--record`` and
its release run, the own checks, the simulations, the pinout, the hand-off
and ``make correlation`` all ran on that build.

The flow differs from release 1.5's in one stage: after the ECO stage, the
route check (``flow/route_check.tcl``, c7bda07 to 8f82d47) checks the whole
routed database with the router's own checker in a session of its own,
reroutes the signal nets on any marker on a fresh global route and checks
again, and the final stage waits for it. On the lane it found no marker;
on the chip it found the three TopMetal2 markers between
``u_core.icache_fill_response_data[40]`` and ``[55]`` that the ECO stage's
own route had not reported, and rerouted both nets clean in one round.
Every other stage repeated run R18's figures.

2. Sign-off verdicts
====================

The verdicts below are the last lines that the sign-off command printed in
run R20.

.. list-table:: Verdicts of run R20
   :header-rows: 1

   * - Level
     - Run
     - Verdict as printed
   * - ``gomera_lane``
     - ``--record``
     - ``SIGNOFF PASS gomera_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record``
   * - ``gomera``
     - ``--record``
     - ``SIGNOFF OPEN gomera (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record``
   * - ``gomera_lane``
     - ``--release``
     - ``SIGNOFF PASS gomera_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults``
   * - ``gomera``
     - ``--release``
     - ``SIGNOFF FAIL gomera (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults``

**The chip is not signed off.** Its one open check is electrical, on the
capacitance of the 22 inout bus pads, the one sign-off row of ``signoff/pending``,
which fails under the release bars. Every other check passes in func,
shift and mbist at the slow, typical and fast corners: routing (no
marker), DRC (4,000 s on the merged GDS), LVS and antennas among them.

3. Open row of the pending list
===============================

The pending list holds two rows, given below with their figures from run
R20: the pad row, whose figures are those of runs R10 and R18, and the
failing ``make correlation``, which is one of the project's own checks and
not of the sign-off command.

.. list-table:: signoff/pending at the release
   :header-rows: 1

   * - Row
     - Figure
     - Cause
   * - ``gomera:electrical:capacitance/*``
     - 10.39 pF at the slow corner (10.37 typical, 10.36 fast) against
       10 pF, on ``u_pad_mem_data_0`` to ``15`` and ``u_pad_mem_check_0``
       to ``5``
     - The specification's 10 pF board load on every bus pin, plus the
       bidirectional 30 mA pad's own 0.39 pF, lies beyond the largest load
       in the pad's tables. No layout change removes it.
   * - ``checks:correlation``
     - mean gap over the worst 20 sign-off endpoints -0.159 ns (lane) and
       -0.101 ns (chip) against at most 0.1 ns
     - The estimate is read at global route, before the ECO stage; on the
       lane the largest gaps lie on the paths that the stage's two rounds
       sized and skewed; the chip's largest was not traced.

4. Figures
==========

The main figures are listed below, as the sign-off command recorded them
in ``runs/signoff.csv`` for run R20, with release 1.4's (run R10) for
comparison. Every recorded figure of run R20 equals run R18's but the
chip's wire length (3,063,670 um against 3,063,430 um), and the router
and DRC row below, which failed in run R18.

.. list-table:: Figures of run R20 (run R10 in brackets)
   :header-rows: 1

   * - Figure
     - Lane
     - Chip
   * - Setup WNS, slow corner, func (ns)
     - +0.070 (+0.046)
     - +0.128 (+0.003) in func and mbist, +14.88 (+15.02) in shift
   * - Hold WNS, fast corner, every mode (ns)
     - +0.042 (+0.049)
     - +0.015 (+0.014)
   * - Clock-pin slew at typical (ps)
     - 120.2 (65.2)
     - 58.3 (61.8)
   * - Synthesized cells
     - 16,817 (16,706)
     - 23,500 at the top (23,937)
   * - Cell area (um2)
     - 294,706 (289,589)
     - 533,606 (532,949)
   * - Die (um)
     - 520.32 by 740.88
     - 2,517.48 square
   * - Power, workload (mW)
     - 15.6 (15.4)
     - 186.5 (186.9)
   * - IR drop (%)
     - 0.069 (0.085)
     - 0.78 (0.78)
   * - DRC, LVS, antennas, router
     - clean
     - clean; DRC clean (4,000 s); LVS passed; antennas clean

The chip's worst setup path is ``u_core.u_lsu.rd_tag[41]`` from the D-cache
tag macro's output. The bus read capture from ``mem_data[0]`` reads
+1.052 ns (+0.003 ns in run R10), since the ECO stage sized the forwarded
``mem_clk``'s two buffers from placement repair (``place15171``,
``place15172``) up to ``sg13g2_buf_8``.

5. Project checks
=================

The project's own checks ran on the final databases of run R20 once the
chip's sign-off had written its extraction; ``mbist-sim`` and
``scan-shift-timed`` ran beside the chip's first sign-off.

.. list-table:: Own checks of run R20
   :header-rows: 1

   * - Check
     - Result
   * - ``floorplan-check``
     - pass on both placed levels
   * - ``scan-shift``
     - pass; four chip chains of 2,234 flops and the lane's 1,768
   * - ``xcheck``
     - pass; no unknown control output in 5,000 cycles after reset
   * - ``utilization``
     - pass; 53.06% (placed 64.54%)
   * - ``clock-tree``
     - pass; skew 0.591 ns slow and 0.283 ns fast, insertion 3.180 ns
   * - ``tm2-spacing``
     - pass; no TM2.bR violation
   * - ``flat-timing``
     - pass; largest difference 0.022 ns (shift, slow, chip setup at
       14.9 ns of slack), every other comparison within 0.014 ns
   * - ``density-check``
     - pass; no density marker on the chip (691 s)
   * - ``lane-density-check``
     - pass (Metal2 26.80%)
   * - ``reset-reach``
     - pass on both levels
   * - ``pad-capacitance``
     - pass: every capacitance item fails with 22 pins over, the bus pads
       worst, and the session reports mark only pads' outside pins (46 or
       47 a session)
   * - ``mbist-sim``
     - pass; clean run and three planted faults, each flagging exactly its
       macro
   * - ``scan-shift-timed``
     - pass; all four chains at the slow and fast corners, outputs 3.34 to
       4.47 ns after the clock fast, 8.21 to 10.56 ns slow (4,525 s)
   * - ``pinout``, ``handoff-check``
     - pass (68 pads; 24 of 24 views)
   * - ``correlation``
     - **fails** on both levels: mean gap of the worst 20 sign-off
       endpoints -0.159 ns (lane, 18 found) and -0.101 ns (chip, 18 found)
       against at most 0.1 ns. The estimate is read at global route,
       before the ECO stage; on the lane the largest gaps lie on the paths
       that the stage's two rounds changed (README, section 3). It is not
       one of ``make signoff``'s checks.

``make route-check-cases`` passed at 8f82d47 (on the kit's example design,
outside the release build).

6. Hand-off
===========

``make handoff`` wrote the 24 views of both levels to ``build/handoff``
from the final databases of run R20, with a manifest of sizes and checksums
naming 8f82d47-dirty: the chip's sign-off record had rewritten
``runs/signoff.csv`` (the wire length) and ``make pinout`` ``doc/pinout.rst``
in the checkout (both committed afterwards). ``make handoff-check`` opened
each view with the tool that reads it and passed on all 24. ``make
reports``, which writes the hand-off again first, wrote the per-mode
timing, clock and IR reports, excerpted in ``runs/reports_R20.rst``, and
``make handoff-check`` passed again on that hand-off (24 of 24). The
reports name 8f82d47-dirty for both databases, the checkout's commit when
they ran; the stages' commits are given in section 1. ``make pinout`` checked the 68 pads against the RTL and the flow and passed.

``make mbist-sim`` ran the MBIST over SPI on the final netlists at zero
delay: the clean run passes, and each of the three planted faults sets
exactly its macro's fail bit.

7. Not run
==========

The items below were not run on the release build, or not in the form the
release flow gives.

* The checkout was moved between stages (section 1), and the dates of the
  lane's final files and of the chip's stages were put back in stage order
  by hand at the second move, so that make would not start the chip again
  from synthesis for a stage that it does not read. Neither level was built
  by one ``make signoff`` from one commit.
* ``make route-check-cases`` ran outside the release build.
* Main's ECO stage is ahead of the release by 7eb1e73 (the reading of
  marker names) and 278d1fd (its global route shared with the route
  check). At 278d1fd it was replayed on run R20's routed lane and chip
  (trial T19, the same lines); the replays did not go through the route
  check, the final stage or sign-off.
