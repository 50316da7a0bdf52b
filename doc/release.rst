=========================
Gomera-LSU release 1.0
=========================

1. Release
==========

Release 1.0 is the chip ``gomera`` with its hardened lane ``gomera_lane``, as
built and judged in run R1. Run R1 started from a clean checkout with an
empty build folder. Both levels were built by make (``make gomera-final``,
which builds the lane first), and then ``make signoff`` ran the sign-off
command on each level, recording its figures, and the project's own checks.
The release runs (``signoff run signoff/NAME.toml --release``) followed on
the same build.

The checkout was moved forward between stages, and each stage's commit is
given in the table below.

.. list-table:: Commits of run R1
   :header-rows: 1

   * - Stage
     - Lane
     - Chip
   * - Synthesis to detailed routing
     - 39d6af3
     - 011e43f
   * - ECO stage, final stage, GDS with seal ring and fill
     - 828293a
     - ecc1f5f
   * - Sign-off and own checks
     - ecc1f5f
     - ecc1f5f
   * - Release run
     - 600a2f0
     - ecc1f5f

The commits after 39d6af3 change the ECO stage, the lane's Metal2 fill, the
chip's clock balance and the records, and those after 600a2f0 only the ECO
stage's SCK step, the chip's rows of the pending list, the timed scan-shift
check and the records. The lane's ECO stage was not run again
at ecc1f5f, whose only change to the stage adds a step for the chip's SCK
port, which the lane does not have.

2. Sign-off verdicts
====================

The verdicts below are the last lines that the sign-off command printed.

.. list-table:: Verdicts of run R1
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

**The chip is not signed off.** Its one failing check is electrical, on the
capacitance of the 22 inout bus pads, which is the one sign-off row of
``signoff/pending``. Every other check passes in func, shift and mbist at
the slow, typical and fast corners.

3. Open rows of the pending list
================================

The pending list holds one sign-off row, given below with its figures. Its
other three rows, under the key ``checks``, are the project's own checks
that fail on run R1 (section 5).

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

The main figures of run R1 are listed below, as the sign-off command
recorded them in ``runs/signoff.csv``.

.. list-table:: Figures of run R1
   :header-rows: 1

   * - Figure
     - Lane
     - Chip
   * - Setup WNS, slow corner, func (ns)
     - +0.101
     - +0.113
   * - Hold WNS, fast corner, every mode (ns)
     - +0.050
     - +0.024
   * - Clock latency, skew (ns), clock-pin slew at typical (ps)
     - 1.650, 0.316, 65.2
     - 2.987, 0.510, 56.5
   * - Synthesized cells
     - 16,706
     - 23,937 at the top
   * - Cell area (um2)
     - 289,622
     - 536,113
   * - Die (um)
     - 520.32 by 740.88
     - 2,517.48 square
   * - Power, workload (mW)
     - 15.4
     - 187.3
   * - IR drop (%)
     - 0.085
     - 0.81
   * - DRC, LVS, antennas, router
     - clean
     - clean

5. Project checks
=================

``make signoff`` ran the project's own checks on the same build after the
sign-off command. The results are listed below.

.. list-table:: Own checks of run R1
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
     - **fail**; flat skew 0.666 ns at the slow corner against 0.6 ns
       (0.452 ns fast), insertion 3.236 ns
   * - ``tm2-spacing``
     - pass; no TM2.bR violation
   * - ``flat-timing``
     - **fail**; shift-mode setup at the fast corner reads 16.179 ns flat
       and 16.278 ns on the lane views, 0.099 ns apart against 0.05 ns.
       Every mode and corner meets timing flat (func setup +0.193 ns slow,
       hold +0.039 ns fast; shift hold +0.005 ns fast)
   * - ``density-check``
     - pass; no density marker on the chip
   * - ``lane-density-check``
     - pass; the lane alone at Metal2 27.01%
   * - ``reset-reach``
     - pass on both levels
   * - ``mbist-sim``
     - pass; clean run and three planted faults on the final netlists
   * - ``scan-shift-timed``
     - **fail**; all four chains shift 2,227 flops correctly at both the
       slow and fast corners, but Icarus reported six SDF errors (an
       interconnect from a voter register to a lane's ``state_write_data``
       pin that it could not find), and the check fails on any SDF message

6. Hand-off
===========

``make handoff`` wrote the 24 views of both levels to ``build/handoff``
from the final databases of run R1 (GDS with seal ring and fill, LEF,
Liberty at three corners written one corner a session, netlists with and
without physical cells, SPEF per corner from sign-off's extraction rules,
and one SDC per mode), with a manifest of sizes, checksums and the commits
ecc1f5f (chip) and 828293a (lane). ``make handoff-check`` opened each view
with the tool that reads it and passed on all 24. ``make reports`` wrote the
per-mode timing, clock and IR reports, excerpted in ``runs/reports_R1.rst``.

``make mbist-sim`` ran the MBIST over SPI on the final netlists of both
levels at zero delay: the clean run passes, and each of the three planted
faults on the netlist (a stuck bit in a D-cache data macro, a coupling fault
in the D-cache tag, an address fault in the I-cache tag) sets exactly its
macro's fail bit. ``make scan-shift`` shifted the four chip chains of 2,227
flops and the lane's chain of 1,759 end to end at zero delay on the final
netlists. ``make scan-shift-timed`` shifted all four chains
correctly at the slow and fast corners on SDF from sign-off's extraction
(outputs 3.48 to 4.46 ns after the clock at the fast corner, 8.52 to
11.04 ns at the slow one), but fails on six SDF errors of the simulator,
which are not resolved (section 5).

7. Not run
==========

The items below were not run on the release build, or not in the form the
release flow gives.

* ``make signoff`` stopped its own checks at the first failure
  (``clock-tree``); the remaining ones were run on the same build with
  ``make -k``, as the target now does.
* ``make correlation`` was not run on run R1.
* The lane's ECO stage ran at 828293a and was not repeated at ecc1f5f (see
  section 1).
* The chip's first release run was started before ``make signoff`` had
  recorded the chip's figures, and its record check compared them with run
  C8's. The release run was repeated once they were recorded, and its
  verdict is the one given in section 2.
