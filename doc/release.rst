=========================
Gomera-LSU release 1.5
=========================

1. Release
==========

Release 1.5 is the chip ``gomera`` with its hardened lane ``gomera_lane``, as
built and judged in run R18. It follows release 1.4 (run R10). Its RTL is
that of the fetch-fault, SPI-reset and resync mends (*Gomera-LSU
specification*, section 13): the lane takes the instruction access fault of
a bad instruction word before the fetch-error interrupt can repeat, the
chip refuses SPI frames while the CLK domain is in its chip reset, and the
resync copy rebuilds a lane's FENCE.I wait and pending-load entries from
the vote. The lane has one pin more (``fetch_fault``) and 111 more cells.

Run R18 is a clean checkout of 61ac005, whose flow main keeps. Its lane took
run R16's stages up to the first round of the ECO stage: run R16 is a clean
checkout of 0d16c13, whose flow gives the same result at those stages as
61ac005's, and took synthesis to clock tree from run R12, whose inputs are
the same. Run R18 then ran the ECO stage's second round on the lane, the
lane's final stage, the lane's sign-off with ``--record`` and its release
run, and the chip from synthesis to GDS on the lane's final views, all at
eight threads. The chip's sign-off with ``--record`` was stopped in its
DRC during the trials of run R19 and was run again on the same routed
chip; the own checks, the MBIST and timed scan-shift simulations followed
on the same build. The hand-off, its check, the reports and the pinout ran on that build;
the chip's release run and ``make correlation`` were not run
(section 7).

The flow differs from release 1.4's as follows.

* The lane's pins stand three tracks apart (446de97), its global-route
  reserve is 0.45, 0.30, 0.05 and 0.05 on Metal2 to Metal5 (7cba586), and
  its clock nets route on Metal3 to Metal5 (ca2ff59, 672aa4d). With release
  1.4's settings the lane of this RTL overflowed in global route or
  stalled in detailed route (runs R11 to R14, ``runs/lane_closure.rst``
  section 5).
* The chip's ECO stage sizes the buffers on the forwarded ``mem_clk``'s way
  to its pad up to ``sg13g2_buf_8`` (8b9854f, e7e2bc0, 0538661).
* The ECO stage runs a second round when its first leaves a setup miss at
  the slow corner (fdad84e, 61ac005). The second round changes no data
  path: a register within 0.05 ns of a miss whose own paths have slack to
  spare gets its clock pin behind an ``sg13g2_buf_2`` (useful skew). It ran
  on the lane, where the first round ended at -0.023 ns, and not on the
  chip, whose first round ended at +0.128 ns.

The chip's ECO stage rerouted two nets onto TopMetal2 1.26 um apart, where
the rule is 2 um, and sign-off's routing check fails on them; four ways of
keeping the stage's rerouted nets below TopMetal2 (run R19,
``runs/chip_closure.rst``) did not serve, and the flow is run R18's.

2. Sign-off verdicts
====================

The verdicts below are the last lines that the sign-off command printed in
run R18.

.. list-table:: Verdicts of run R18
   :header-rows: 1

   * - Level
     - Run
     - Verdict as printed
   * - ``gomera_lane``
     - ``--record``
     - ``SIGNOFF PASS gomera_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record``
   * - ``gomera``
     - ``--record``
     - ``SIGNOFF FAIL gomera (not signed off): 27 passed; failed: routing, drc; open: electrical; not applicable: frozen, rebuilt, faults, record``
   * - ``gomera_lane``
     - ``--release``
     - ``SIGNOFF PASS gomera_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults``
   * - ``gomera``
     - ``--release``
     - not run

**The chip is not signed off.** Its sign-off fails on routing and DRC at one place: the chip's
ECO stage rerouted ``u_core.icache_fill_response_data[40]`` and ``[55]``
onto TopMetal2 runs 1.26 um apart for 4 um near (1060, 900) um, where the
rule (TM2.b) is 2 um; the routing check counts three markers there and the
DRC one. Its other open check is electrical, on the capacitance of the 22
inout bus pads, the one row of ``signoff/pending``. Every other check
passes in func, shift and mbist at the slow, typical and fast corners, LVS
and antennas among them.

3. Open row of the pending list
===============================

The pending list holds one row, given below with its figures from run R18,
the same as run R10's.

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

4. Figures
==========

The main figures are listed below, as the sign-off command recorded them
in ``runs/signoff.csv`` for run R18, with release 1.4's (run R10) for
comparison.

.. list-table:: Figures of run R18 (run R10 in brackets)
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
     - routing: 3 TopMetal2 spacing markers; DRC: 1 (TM2.b at (1060.03, 900.00) um, 3,939 s); LVS passed; antennas clean

The chip's worst setup path is ``u_core.u_lsu.rd_tag[41]`` from the D-cache
tag macro's output. The bus read capture from ``mem_data[0]`` reads
+1.052 ns (+0.003 ns in run R10), since the ECO stage sized the forwarded
``mem_clk``'s two buffers from placement repair (``place15171``,
``place15172``) up to ``sg13g2_buf_8``.

5. Project checks
=================

The project's own checks ran after the chip's sign-off; ``mbist-sim`` ran
beside the first chip sign-off and ``scan-shift-timed`` beside the second,
once its extraction was written.

.. list-table:: Own checks of run R18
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
     - pass; no density marker on the chip (760 s)
   * - ``lane-density-check``
     - pass (Metal2 26.80%)
   * - ``reset-reach``
     - pass on both levels
   * - ``pad-capacitance``
     - pass on the real sign-off folder: every capacitance item fails with 22 pins over, the bus pads worst, and the session reports mark only pads' outside pins (46 or 47 a session)
   * - ``mbist-sim``
     - pass; clean run and three planted faults, each flagging exactly its macro
   * - ``scan-shift-timed``
     - pass; all four chains at the slow and fast corners, outputs 3.34 to
       4.47 ns after the clock fast, 8.21 to 10.56 ns slow (5,151 s)
   * - ``pinout``, ``handoff-check``
     - pass (68 pads; 24 of 24 views)

6. Hand-off
===========

``make handoff`` wrote the 24 views of both levels to ``build/handoff``
from the final databases of run R18, with a manifest of sizes and checksums
naming 61ac005-dirty: the lane's sign-off record had rewritten
``runs/signoff.csv`` and ``make pinout`` ``doc/pinout.rst`` in the
checkout (both committed afterwards). ``make handoff-check`` opened each
view with the tool that reads it and passed on all 24. ``make reports``,
which writes the hand-off again first, wrote the per-mode timing, clock and
IR reports, excerpted in ``runs/reports_R18.rst``. ``make pinout`` checked
the 68 pads against the RTL and the flow and passed. The hand-off holds the
GDS with the TopMetal2 spacing fault and is not fit to be made.

``make mbist-sim`` ran the MBIST over SPI on the final netlists at zero
delay beside the first chip sign-off: the clean run passes, and each of the
three planted faults sets exactly its macro's fail bit.

7. Not run
==========

The items below were not run on the release build, or not in the form the
release flow gives.

* The chip's release run (``--release``) was not run, for time. Under the
  release bars it would fail on routing, DRC and the pending pad row.
* ``make correlation`` was not run on run R18.
* ``make handoff-check`` was not run again after ``make reports`` rewrote
  the hand-off.
* The chip's first sign-off of run R18 was stopped in its DRC; its checks
  up to that point passed but routing, as in the second.
* The lane's stages up to the first round of its ECO stage are run R16's
  (same flow at those stages), and its synthesis to clock tree run R12's
  (same inputs); the release did not rebuild them from an empty folder.
* Trials T15, T17 and T18 and run R19 are not part of the release.
