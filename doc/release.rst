=========================
Gomera-LSU release 1.1
=========================

1. Release
==========

Release 1.1 is the chip ``gomera`` with its hardened lane ``gomera_lane``, as
built and judged in run R4. It follows release 1.0 (run R1, commit ecc1f5f),
whose chip missed the flat clock skew and two other own checks. The lane is
unchanged from release 1.0. The chip differs in its lane views, whose setup
and hold values now carry the SDC's derates, in its clock balancing, which
is timed on a global route, and in the ECO stage's setup margin.

Run R4 is made of three runs, each started from a clean checkout and built
by make. Run R2 built both levels from an empty build folder. Run R3 took
R2's placed chip through the tree stage and routing again, and run R4 took
R3's routed chip through the ECO stage again. Then ``make signoff`` ran the
sign-off command on each level, recording its figures, and the project's own
checks. The commit of each stage is given in the table below. Each later
commit changes only the stages built after it, and the records. After
71af780 the chip's ECO stage sources the chip's route capacity script in
place of its own copy of the same reservations and SRAM covers; run again on
run R4's routed chip, it wrote a byte-identical database. The tree stage's
script changed in its comments only.

.. list-table:: Commits of run R4
   :header-rows: 1

   * - Stage
     - Lane
     - Chip
   * - Synthesis to GDS, lane views
     - 5a30eb2 (run R2)
     - not applicable
   * - Synthesis to placement
     - not applicable
     - af488e2 (run R2)
   * - Tree stage to detailed routing
     - not applicable
     - 7b8c56e (run R3)
   * - ECO stage, final stage, GDS with seal ring and fill
     - 5a30eb2 (run R2)
     - 422c41e (run R4)
   * - Sign-off and own checks
     - 71af780
     - 71af780
   * - Release run
     - 71af780
     - 71af780

2. Sign-off verdicts
====================

The verdicts below are the last lines that the sign-off command printed.

.. list-table:: Verdicts of run R4
   :header-rows: 1

   * - Level
     - Run
     - Verdict as printed
   * - ``gomera_lane``
     - ``make signoff``
     - ``SIGNOFF PASS gomera_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record``
   * - ``gomera_lane``
     - ``--release``
     - ``SIGNOFF PASS gomera_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults``
   * - ``gomera``
     - ``make signoff``
     - ``SIGNOFF OPEN gomera (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record``
   * - ``gomera``
     - ``--release``
     - ``SIGNOFF FAIL gomera (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults``

**The chip is not signed off.** Its one open check, which the release run
fails as the release bars require, is electrical, on the
capacitance of the 22 inout bus pads, which is the one sign-off row of
``signoff/pending``. Every other check passes in func, shift and mbist at
the slow, typical and fast corners.

3. Open rows of the pending list
================================

The pending list holds one sign-off row, given below with its figures. Its
other rows, under the key ``checks``, are the project's own checks that
fail on run R4 (section 5), and ``make correlation``, which fails on run R2
(section 7).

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

The main figures of run R4 are listed below, as the sign-off command
recorded them in ``runs/signoff.csv``.

.. list-table:: Figures of run R4
   :header-rows: 1

   * - Figure
     - Lane
     - Chip
   * - Setup WNS, slow corner, func (ns)
     - +0.101
     - +0.119
   * - Hold WNS, fast corner, every mode (ns)
     - +0.050
     - +0.026
   * - Clock-pin slew at typical (ps)
     - 65.2
     - 66.4
   * - Synthesized cells
     - 16,706
     - 23,937 at the top
   * - Cell area (um2)
     - 289,622
     - 535,324
   * - Die (um)
     - 520.32 by 740.88
     - 2,517.48 square
   * - Power, workload (mW)
     - 15.4
     - 188.2
   * - IR drop (%)
     - 0.085
     - 0.80
   * - DRC, LVS, antennas, router
     - clean
     - clean

5. Project checks
=================

``make signoff`` ran the project's own checks on the same build after the
sign-off command. The results are listed below, with the checks run on the
same build outside that target.

.. list-table:: Own checks of run R4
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
     - pass; 53.07% of the core in synthesized cells and SRAMs
   * - ``clock-tree``
     - **fail**; flat skew 0.611 ns at the slow corner against 0.6 ns
       (0.342 ns fast), insertion 3.017 ns; the registers lie within
       0.329 ns, and one D-cache SRAM's clock pins came 0.441 ns before the
       register mean where 0.3 ns was aimed
   * - ``tm2-spacing``
     - pass; no TM2.bR violation
   * - ``flat-timing``
     - **fail**; shift-mode setup at the slow corner reads 14.888 ns flat
       and 14.955 ns on the lane views, 0.067 ns apart against 0.05 ns.
       Every mode and corner meets timing flat (func setup +0.119 ns slow,
       hold +0.026 ns fast), and the other comparisons agree within 0.01 ns
   * - ``density-check``
     - pass; no density marker on the chip
   * - ``lane-density-check``
     - pass; the lane alone at Metal2 27.01%
   * - ``reset-reach``
     - pass on both levels
   * - ``mbist-sim``
     - pass; clean run and three planted faults on the final netlists
   * - ``scan-shift-timed``
     - pass; all four chains shift 2,227 flops correctly at the slow and
       fast corners with no SDF message

6. Hand-off
===========

``make handoff`` wrote the 24 views of both levels to ``build/handoff``
from the final databases of run R4 (GDS with seal ring and fill, LEF,
Liberty at three corners written one corner a session, netlists with and
without physical cells, SPEF per corner from sign-off's extraction rules,
and one SDC per mode), with a manifest of sizes and checksums. The manifest
names the checkout's commit at hand-off, 71af780; the stages were built at
the commits of section 1. ``make handoff-check`` opened each view with the
tool that reads it and passed on all 24. ``make reports`` wrote the
per-mode timing, clock and IR reports, excerpted in ``runs/reports_R4.rst``.

``make mbist-sim`` ran the MBIST over SPI on the final netlists of both
levels at zero delay: the clean run passes, and each of the three planted
faults on the netlist (a stuck bit in a D-cache data macro, a coupling fault
in the D-cache tag, an address fault in the I-cache tag) sets exactly its
macro's fail bit. ``make scan-shift`` shifted the four chip chains of 2,227
flops and the lane's chain of 1,759 end to end at zero delay on the final
netlists. ``make scan-shift-timed`` shifted all four chains correctly at
the slow and fast corners on SDF from sign-off's extraction, with no
simulator message (outputs 3.32 to 4.17 ns after the clock at the fast
corner, 8.09 to 9.68 ns at the slow one; 73 and 74 minutes side by side).

7. Not run
==========

The items below were not run on the release build, or not in the form the
release flow gives.

* The lane was built once, in run R2, and its release run is that lane's.
  The chip's stages were built in three runs, as section 1 gives.
* ``make correlation`` ran on run R2 (``runs/correlation.rst`` section 6),
  not on run R4, whose lane is R2's and whose chip differs from R2's from
  the tree stage on. It fails there, with mean gaps of +0.435 ns (lane) and
  -0.216 ns (chip) against 0.1 ns, since the ECO stage changed the worst
  paths after the estimate was taken.
* The lane's release run wrote its logs to a folder of its own
  (``--out``), so that the chip's sign-off, which reads the lane's result,
  could run meanwhile.
* The chip's release run was started on the same build once ``make signoff``
  had recorded the chip's figures, with its logs in a folder of its own
  (``--out``), as the lane's was.
