=========================
Gomera-LSU release 1.3
=========================

1. Release
==========

Release 1.3 is the chip ``gomera`` with its hardened lane ``gomera_lane``, as
built and judged in run R8. It follows release 1.2 (run R7), which was run
R5's build with the chip's ECO stage rebuilt at a later commit. Release 1.3
is one ``make signoff SIGNOFF_JOBS=8`` in a clean checkout of b5f648f with
an empty build folder: both levels from synthesis to GDS, the sign-off
command on each with ``--record``, and the project's own checks. The MBIST
and timed scan-shift simulations, the hand-off views, the reports, the
pinout, ``make correlation`` and the release runs followed on the same build
and checkout.

The design and the flow are those of release 1.2: no input of any stage
changed between 767788d and b5f648f. Run R8 gave the same results. Its lane
netlist, DEF and timing views are identical to run R5's, its chip is
identical to run R5's up to the extraction ahead of the ECO stage (the SPEF
differs in its date line only), and its ECO stage printed run R7's figures.

2. Sign-off verdicts
====================

The verdicts below are the last lines that the sign-off command printed in
run R8.

.. list-table:: Verdicts of run R8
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
capacitance of the 22 inout bus pads, which is the one sign-off row of
``signoff/pending`` and which the release run fails as the release bars
require. Every other check passes in func, shift and mbist at the slow,
typical and fast corners.

3. Open rows of the pending list
================================

The pending list holds one sign-off row and one row under the key
``checks``, for ``make correlation``. Both are given below with their
figures from run R8.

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
     - lane: mean gap +0.435 ns over 16 of the worst 20 sign-off endpoints
       against 0.1 ns; chip -0.103 ns over 20 of 20
     - On the lane, eight of the worst 20 are reset recovery checks that
       the ECO stage's fanout repair slowed by 0.91 ns after the estimate
       was taken; on the chip, one path that the estimate reads worst was
       mended by the ECO stage. Three attempts on the lane are recorded in
       ``runs/correlation.rst`` section 11; none closed it in a release
       run.

4. Figures
==========

The main figures are listed below, as the sign-off command recorded them
in ``runs/signoff.csv`` for run R8.

.. list-table:: Figures of run R8
   :header-rows: 1

   * - Figure
     - Lane
     - Chip
   * - Setup WNS, slow corner, func (ns)
     - +0.101
     - +0.232 (func and mbist), +14.95 (shift)
   * - Hold WNS, fast corner, every mode (ns)
     - +0.050
     - +0.020
   * - Clock-pin slew at typical (ps)
     - 65.2
     - 79.5
   * - Synthesized cells
     - 16,706
     - 23,937 at the top
   * - Cell area (um2)
     - 289,622
     - 538,603
   * - Die (um)
     - 520.32 by 740.88
     - 2,517.48 square
   * - Power, workload (mW)
     - 15.4
     - 187.7
   * - IR drop (%)
     - 0.085
     - 0.81
   * - DRC, LVS, antennas, router
     - clean
     - clean

5. Project checks
=================

The project's own checks ran in ``make signoff`` after the chip's sign-off;
``mbist-sim`` and ``scan-shift-timed`` ran beside the chip's sign-off once
its extraction was written, and ``correlation`` after the hand-off.

.. list-table:: Own checks of run R8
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
     - pass; 53.07% (placed 64.21%)
   * - ``clock-tree``
     - pass; skew 0.548 ns slow and 0.321 ns fast, insertion 3.093 ns
   * - ``tm2-spacing``
     - pass; no TM2.bR violation
   * - ``flat-timing``
     - pass; every comparison within 0.015 ns
   * - ``density-check``
     - pass; no density marker on the chip
   * - ``lane-density-check``
     - pass
   * - ``reset-reach``
     - pass on both levels
   * - ``mbist-sim``
     - pass; clean run and three planted faults, each flagging exactly its macro
   * - ``scan-shift-timed``
     - pass; all four chains at the slow and fast corners, outputs 3.39 to
       3.96 ns after the clock fast, 8.25 to 9.60 ns slow
   * - ``correlation``
     - **fail** on the lane (mean gap +0.435 ns over 16 of the worst 20)
       and on the chip (-0.103 ns over 20 of 20, 0.003 ns beyond the
       0.1 ns aim)

6. Hand-off
===========

``make handoff`` wrote the 24 views of both levels to ``build/handoff``
from the final databases of run R8 (GDS with seal ring and fill, LEF,
Liberty at three corners written one corner a session, netlists with and
without physical cells, SPEF per corner from sign-off's extraction rules,
and one SDC per mode), with a manifest of sizes and checksums. The manifest
and the report excerpt name b5f648f: the run's own sign-off record wrote
``runs/signoff.csv`` with the same figures as the committed one, so the
checkout stayed clean. ``make handoff-check`` opened each view with the
tool that reads it and passed on all 24. ``make reports``, which writes
the hand-off again first, wrote the per-mode timing, clock and IR reports,
excerpted in ``runs/reports_R8.rst``; ``make handoff-check`` was run once
more on that hand-off and passed on all 24 again. ``make pinout`` checked
the 68 pads against the RTL and the flow (``doc/pinout.rst``).

``make mbist-sim`` ran the MBIST over SPI on the final netlists at zero
delay: the clean run passes, and each of the three planted faults sets
exactly its macro's fail bit. ``make scan-shift-timed`` shifted all four
chains of 2,227 flops correctly at the slow and fast corners on SDF from
sign-off's extraction (4,466 s, the two corners side by side).

7. Not run
==========

The items below were not run on the release build, or not in the form the
release flow gives.

* The release runs are not part of ``make signoff``. Each ran on run R8's
  build as soon as ``make signoff`` had recorded its level's figures: the
  lane's beside the chip's flow, the chip's beside the own checks and the
  hand-off. Each wrote to a folder of its own (``--out``).
* The lane's slew-margin trial (``runs/correlation.rst`` section 9.4) is
  not part of the release; it was routed in a separate checkout beside run
  R8.
* ``make correlation`` stops after the lane's failure, so the chip's line
  was run on its own (``correlate.py chip``) on the same build.
