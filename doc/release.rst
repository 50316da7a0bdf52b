=========================
Gomera-LSU release 1.4
=========================

1. Release
==========

Release 1.4 is the chip ``gomera`` with its hardened lane ``gomera_lane``, as
built and judged in run R10. It follows release 1.3 (run R8). Release 1.4
is one ``make signoff SIGNOFF_JOBS=8`` in a clean checkout of 294c212 with
an empty build folder: both levels from synthesis to GDS, the sign-off
command on each with ``--record``, and the project's own checks. The MBIST
and timed scan-shift simulations, the hand-off views, the reports, the
pinout, ``make correlation`` and the release runs followed on the same build
and checkout.

The design is that of release 1.3. The flow differs in the ECO stage alone
(``flow/eco.tcl``, 294c212): the buffers that its ``repair_design`` puts on
nets over the fanout limit only by their antenna diodes, which sign-off does
not count, are taken out again once repair is over. In run R8 such a buffer,
an ``sg13g2_buf_2`` on 0.306 pF in the lane's reset tree, cost the reset
recovery checks 0.91 ns and made ``make correlation`` fail on the lane
(``runs/correlation.rst`` sections 11 to 13). Run R10 took out three such
buffers on the lane and three on the chip. Since the lane's views changed,
the chip was built again from synthesis on them.

2. Sign-off verdicts
====================

The verdicts below are the last lines that the sign-off command printed in
run R10.

.. list-table:: Verdicts of run R10
   :header-rows: 1

   * - Level
     - Run
     - Verdict as printed
   * - ``gomera_lane``
     - ``make signoff``
     - ``SIGNOFF PASS gomera_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record``
   * - ``gomera``
     - ``make signoff``
     - ``SIGNOFF OPEN gomera (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record``
   * - ``gomera_lane``
     - ``--release``
     - ``SIGNOFF PASS gomera_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults``
   * - ``gomera``
     - ``--release``
     - ``SIGNOFF FAIL gomera (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults``

**The chip is not signed off.** Its one open check is electrical, on the
capacitance of the 22 inout bus pads, which is the one row of
``signoff/pending`` and which the release run fails as the release bars
require. Every other check passes in func, shift and mbist at the slow,
typical and fast corners.

3. Open row of the pending list
===============================

The pending list holds one row, given below with its figures from run R10.
The row for ``make correlation``, open in release 1.3, was removed: the
check passes on both levels of run R10 (section 5).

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
in ``runs/signoff.csv`` for run R10, with release 1.3's for comparison.

.. list-table:: Figures of run R10 (run R8 in brackets)
   :header-rows: 1

   * - Figure
     - Lane
     - Chip
   * - Setup WNS, slow corner, func (ns)
     - +0.046 (+0.101)
     - +0.003 (+0.232) in func and mbist, +15.02 (+14.95) in shift
   * - Hold WNS, fast corner, every mode (ns)
     - +0.049 (+0.050)
     - +0.014 (+0.020)
   * - Clock-pin slew at typical (ps)
     - 65.2 (65.2)
     - 61.8 (79.5)
   * - Synthesized cells
     - 16,706
     - 23,937 at the top
   * - Cell area (um2)
     - 289,589 (289,622)
     - 532,949 (538,603)
   * - Die (um)
     - 520.32 by 740.88
     - 2,517.48 square
   * - Power, workload (mW)
     - 15.4
     - 186.9 (187.7)
   * - IR drop (%)
     - 0.085
     - 0.78 (0.81)
   * - DRC, LVS, antennas, router
     - clean
     - clean (DRC 3,217 s)

The chip's worst setup path is the bus read capture from ``mem_data[0]``
into ``u_memctl.capture_data[0]``, launched by the forwarded ``mem_clk``
(latency 10.48 ns, against 10.01 ns in run R8, through two
``sg13g2_buf_2`` and the output pad into the 10 pF board load). The ECO
stage does not time paths to and from ``mem_clk`` (``flow/eco.tcl``), so
no stage repaired it; the README lists it as open.

5. Project checks
=================

The project's own checks ran in ``make signoff`` after the chip's sign-off;
``mbist-sim`` and ``scan-shift-timed`` ran beside the chip's sign-off once
its extraction was written, and ``correlation`` after the hand-off.

.. list-table:: Own checks of run R10
   :header-rows: 1

   * - Check
     - Result
   * - ``floorplan-check``
     - pass on both placed levels
   * - ``scan-shift``
     - pass; four chip chains of 2,227 flops and the lane's 1,759
   * - ``xcheck``
     - pass; no unknown control output in 5,000 cycles after reset
   * - ``utilization``
     - pass; 53.07% (placed 64.02%)
   * - ``clock-tree``
     - pass; skew 0.475 ns slow and 0.288 ns fast, insertion 3.086 ns
   * - ``tm2-spacing``
     - pass; no TM2.bR violation
   * - ``flat-timing``
     - pass; largest difference 0.026 ns (shift, slow, chip setup at
       15.0 ns of slack), every other comparison within 0.007 ns
   * - ``density-check``
     - pass; no density marker on the chip
   * - ``lane-density-check``
     - pass (Metal2 27.01%)
   * - ``reset-reach``
     - pass on both levels
   * - ``mbist-sim``
     - pass; clean run and three planted faults, each flagging exactly its macro
   * - ``scan-shift-timed``
     - pass; all four chains at the slow and fast corners, outputs 3.28 to
       4.06 ns after the clock fast, 8.11 to 9.89 ns slow (4,410 s)
   * - ``correlation``
     - pass on the lane (mean gap -0.004 ns over 14 of the worst 20) and
       on the chip (+0.012 ns over 20 of 20)

6. Hand-off
===========

``make handoff`` wrote the 24 views of both levels to ``build/handoff``
from the final databases of run R10 (GDS with seal ring and fill, LEF,
Liberty at three corners written one corner a session, netlists with and
without physical cells, SPEF per corner from sign-off's extraction rules,
and one SDC per mode), with a manifest of sizes and checksums. The manifest
and the report excerpt name 294c212-dirty: the run's own sign-off record
rewrote ``runs/signoff.csv`` with run R10's figures (committed afterwards),
and ``make pinout`` rewrote ``doc/pinout.rst`` from run R10's database;
no other file of the checkout changed. ``make handoff-check`` opened each
view with the tool that reads it and passed on all 24. ``make reports``,
which writes the hand-off again first, wrote the per-mode timing, clock and
IR reports, excerpted in ``runs/reports_R10.rst``; ``make handoff-check``
was run once more on that hand-off and passed on all 24 again. ``make
pinout`` checked the 68 pads against the RTL and the flow; it was run a
second time with ``PINOUT_RUN`` naming the run, which changed only the
heading of ``doc/pinout.rst``.

``make mbist-sim`` ran the MBIST over SPI on the final netlists at zero
delay: the clean run passes, and each of the three planted faults sets
exactly its macro's fail bit. ``make scan-shift-timed`` shifted all four
chains of 2,227 flops correctly at the slow and fast corners on SDF from
sign-off's extraction (the two corners side by side).

7. Not run
==========

The items below were not run on the release build, or not in the form the
release flow gives.

* The release runs are not part of ``make signoff``. Each ran on run R10's
  build as soon as ``make signoff`` had recorded its level's figures: the
  lane's beside the chip's flow, the chip's beside the own checks. Each
  wrote to a folder of its own (``--out``).
* The trials that led to the ECO stage's change (T10 and T12,
  ``runs/correlation.rst`` section 13) are not part of the release.
* The chip ECO stage's sizing of the forwarded ``mem_clk``'s buffers
  (8b9854f, trial T13 in ``runs/chip_closure.rst``) came after the release
  and is not part of it.
