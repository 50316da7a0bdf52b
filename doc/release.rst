=========================
Gomera-LSU release 1.2
=========================

1. Release
==========

Release 1.2 is the chip ``gomera`` with its hardened lane ``gomera_lane``, as
built and judged in run R7. It follows release 1.1 (run R4, commit 71af780),
whose chip missed the flat clock skew by 0.011 ns and the flat-against-views
comparison by 0.017 ns. The lane's databases are those of release 1.1. Its
timing views now give each check of a lane input as a table over the input
slew, and the chip was built again from synthesis on them. The chip's ECO
stage trims the SRAM clock pins on the routed tree.

Run R5 built both levels in one ``make signoff SIGNOFF_JOBS=8`` from a clean
checkout of a556369 with an empty build folder, and ran the sign-off command
on each level and the project's own checks. Every own check passed there
but ``clock-tree``, at 0.607 ns against 0.6 ns. Run R7 took R5's routed chip
through the ECO stage again at 767788d, whose changes after a556369 touch
only the trim script (``runs/chip_closure.rst``, runs R5, R6 and R7), then
ran the chip's sign-off with ``--record``, the own checks, the hand-off and
the release runs. The commit of each stage is given in the table below.

.. list-table:: Commits of run R7
   :header-rows: 1

   * - Stage
     - Lane
     - Chip
   * - Synthesis to GDS, lane views
     - a556369 (run R5)
     - not applicable
   * - Synthesis to detailed routing
     - not applicable
     - a556369 (run R5)
   * - ECO stage, final stage, GDS with seal ring and fill
     - a556369 (run R5)
     - 767788d (run R7)
   * - Sign-off with ``--record``
     - a556369 (run R5)
     - 767788d (run R7)
   * - Own checks, hand-off, reports, release runs
     - 767788d
     - 767788d

2. Sign-off verdicts
====================

The verdicts below are the last lines that the sign-off command printed.

.. list-table:: Verdicts of runs R5 and R7
   :header-rows: 1

   * - Level
     - Run
     - Verdict as printed
   * - ``gomera_lane``
     - R5, ``make signoff``
     - ``SIGNOFF PASS gomera_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record``
   * - ``gomera``
     - R5, ``make signoff``
     - ``SIGNOFF OPEN gomera (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record``
   * - ``gomera``
     - R7, ``--record``
     - ``SIGNOFF OPEN gomera (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record``
   * - ``gomera_lane``
     - R7, ``--release``
     - ``SIGNOFF PASS gomera_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults``
   * - ``gomera``
     - R7, ``--release``
     - ``SIGNOFF FAIL gomera (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults``

**The chip is not signed off.** Its one open check is electrical, on the
capacitance of the 22 inout bus pads, which is the one sign-off row of
``signoff/pending`` and which the release run fails as the release bars
require. Every other check passes in func, shift and mbist at the slow,
typical and fast corners.

3. Open rows of the pending list
================================

The pending list holds one sign-off row, given below with its figures, and
one row under the key ``checks``, for ``make correlation`` (section 7).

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
in ``runs/signoff.csv`` (lane run R5, chip run R7), with the chip of run R5
beside them.

.. list-table:: Figures of runs R5 and R7
   :header-rows: 1

   * - Figure
     - Lane
     - Chip, R7
     - Chip, R5
   * - Setup WNS, slow corner, func (ns)
     - +0.101
     - +0.232
     - +0.200
   * - Hold WNS, fast corner, every mode (ns)
     - +0.050
     - +0.020
     - +0.025
   * - Clock-pin slew at typical (ps)
     - 65.2
     - 79.5
     - 79.5
   * - Synthesized cells
     - 16,706
     - 23,937 at the top
     - 23,937 at the top
   * - Cell area (um2)
     - 289,622
     - 538,603
     - 538,171
   * - Die (um)
     - 520.32 by 740.88
     - 2,517.48 square
     - 2,517.48 square
   * - Power, workload (mW)
     - 15.4
     - 187.7
     - 188.0
   * - IR drop (%)
     - 0.085
     - 0.81
     - 0.81
   * - DRC, LVS, antennas, router
     - clean
     - clean
     - clean

5. Project checks
=================

The project's own checks ran on run R7's build after the chip's sign-off,
and, in ``make signoff``, on run R5's, where ``mbist-sim`` and
``correlation`` ran on the same build afterwards. The results are listed
below.

.. list-table:: Own checks of runs R5 and R7
   :header-rows: 1

   * - Check
     - Run R5
     - Run R7
   * - ``floorplan-check``
     - pass on both placed levels
     - pass on both placed levels
   * - ``scan-shift``
     - pass; four chip chains of 2,227 flops and the lane's 1,759
     - pass; four chip chains of 2,227 flops and the lane's 1,759
   * - ``xcheck``
     - pass
     - pass; no unknown control output in 5,000 cycles after reset
   * - ``utilization``
     - pass; 53.07%
     - pass; 53.07% (placed 64.21%)
   * - ``clock-tree``
     - **fail**; skew 0.607 ns slow (0.362 ns fast)
     - pass; skew 0.548 ns slow and 0.321 ns fast, insertion 3.093 ns
   * - ``tm2-spacing``
     - pass
     - pass; no TM2.bR violation
   * - ``flat-timing``
     - pass; every comparison within 0.015 ns
     - pass; every comparison within 0.015 ns
   * - ``density-check``
     - pass; no density marker on the chip
     - pass; no density marker on the chip
   * - ``lane-density-check``
     - pass
     - pass
   * - ``reset-reach``
     - pass on both levels
     - pass on both levels
   * - ``mbist-sim``
     - pass; clean run and three planted faults
     - pass; clean run and three planted faults, each flagging exactly its macro
   * - ``scan-shift-timed``
     - not run (stopped for run R7)
     - pass; all four chains at the slow and fast corners, outputs 3.39 to 3.96 ns after the clock fast, 8.25 to 9.60 ns slow
   * - ``correlation``
     - **fail** on the lane (mean gap +0.435 ns over 16 of the worst 20);
       chip -0.016 ns over 20 of 20 passes
     - not run

6. Hand-off
===========

``make handoff`` wrote the 24 views of both levels to ``build/handoff``
from the final databases of run R7 (GDS with seal ring and fill, LEF,
Liberty at three corners written one corner a session, netlists with and
without physical cells, SPEF per corner from sign-off's extraction rules,
and one SDC per mode), with a manifest of sizes and checksums. The manifest
and the report excerpt name the checkout's commit, 767788d, marked dirty
because the run's own sign-off record had rewritten ``runs/signoff.csv`` in
the checkout; the stages were built at the commits of section 1.
``make handoff-check`` opened each view with the tool that reads it and
passed on all 24. ``make reports`` wrote the per-mode timing, clock and IR
reports, excerpted in ``runs/reports_R7.rst``, and ``make pinout`` checked
the 68 pads against the RTL and the flow (``doc/pinout.rst``).

``make mbist-sim`` ran the MBIST over SPI on the final netlists at zero
delay: the clean run passes, and each of the three planted faults sets
exactly its macro's fail bit. ``make scan-shift-timed`` shifted all four
chains of 2,227 flops correctly at the slow and fast corners on SDF from
sign-off's extraction (74 minutes side by side).

7. Not run
==========

The items below were not run on the release build, or not in the form the
release flow gives.

* Run R7 is not one ``make signoff``: its lane and its chip up to detailed
  routing are run R5's, as section 1 gives. A clean run of 767788d would
  rebuild them unchanged, since no input of those stages changed after
  a556369, but it was not made.
* ``make correlation`` ran on run R5, whose lane and chip estimate are
  those of run R7. The lane fails it (+0.435 ns, as in run R2, since the
  lane is unchanged), because the ECO stage mends the paths that the
  estimate reads worst. Against the routed lane before the ECO stage the
  gap is +0.206 ns (``runs/correlation.rst`` section 8). A slew margin on
  the lane's repair brought that to +0.093 ns in a trial and was taken back
  out of the flow, since the lane's detailed route did not converge with
  it in the time given (section 9 there).
* The lane's and the chip's release runs wrote their logs to folders of
  their own (``--out``), started once the chip's figures were recorded.
* Run R5's ``make scan-shift-timed`` was stopped by hand once run R7 had
  started, and run R6's sign-off was stopped once its skew was known;
  run R7's own runs of both stand in their place.
