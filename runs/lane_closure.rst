==============================
Lane closure, runs L8 and R1
==============================

Run L8 took the lane from the RTL of the path-group fixes (run L7) and the
reset-reach fix through the whole flow, with the flow's timing set up as
sign-off's (``runs/correlation.rst``), and through the whole sign-off
command. It was made in a clean checkout: synthesis to global route at
commit 2bd0e6f, global route again at 84e1f0d after the repair-round stop
was corrected, detailed routing at that database, and the ECO stage and
final stage at 4d30b25. Eight threads, one run at a time on the lane.

1. Result
=========

Sign-off passed 25 checks, LVS, DRC, antennas, IR drop (0.085%), electrical
limits, clocks, gate-level simulation of both netlists, equivalence,
coverage and mutants among them. Setup at the slow corner is the one miss,
on 8 of 3,550 endpoints, and ``record`` fails until the run is recorded.

.. list-table:: Lane sign-off, runs L6 and L8
   :header-rows: 1

   * - Figure
     - L6
     - L8
   * - Setup WNS, slow (ns)
     - -1.569
     - -0.403
   * - Failing endpoints, slow
     - 253
     - 8
   * - Setup TNS, slow (ns)
     - -56.9
     - -1.378
   * - Hold WNS, fast (ns)
     - +0.034
     - +0.053
   * - Cell area (um2)
     - 274,718
     - 288,510
   * - Synthesized cells
     - 16,473
     - 16,706
   * - Power, workload (mW)
     - 14.7
     - 15.4
   * - IR drop (%)
     - 0.082
     - 0.085
   * - Clock latency, skew (ns)
     - not recorded
     - 1.650, 0.312

2. Stages
=========

Each stage's own figure is given below at the slow corner, with the flow's
estimate up to global route and the ECO stage's extraction after it.

::

    repair_rounds: round 1      repair's view 0.033 ns, legalized -1.530 ns     (tree)
    repair_rounds: unbuffered   93 of 93 chain buffers removed, -0.043 ns
    repair_rounds: stage repair legalized -1.433 ns                             (global route)
    repair_rounds: round 1      repair's view -0.036 ns, legalized -0.107 ns
    repair_rounds: unbuffered   22 of 22 chain buffers removed, -0.148 ns
    eco.tcl: before slow setup WNS  -0.508 ns  TNS  -3.275 ns  failing 22      (routed)
    eco.tcl: 4 buffers on nets over the slew limit
    eco.tcl: after  slow setup WNS  -0.400 ns  TNS  -1.353 ns  failing  8
    eco.tcl: after violations max_slew 0 max_capacitance 0 max_fanout 0

Legalization after repair cost 1.5 ns at the tree, all of it in rebuffer
chains, and removing the chains took it back. The router left no marker
after the ECO stage's reroute.

3. What is left
===============

The three worst paths start at lane inputs or at the CSR index register:
``state_write_data`` into the load queue's pending flags (-0.403 ns),
``state_read_index`` into the state read register (-0.380 ns), and the CSR
index into ``mtvec`` (-0.345 ns). The inputs carry the port budget of 3.0 ns
from the clock mean that the chip's channel wire needs. Three attempts have
been made on the lane's setup (RTL path groups in run L7, the flow's timing
set up as sign-off's in run L8, and the ECO stage's sizing on extracted
wires), and the miss stays in ``signoff/pending`` with these figures.

A second ECO pass on the ECO's own result stopped on EST-0104 (inconsistent
parasitics state) in repair_design, so one pass is run. The first try at
buffering the slew nets crashed in insert_buffer's name uniquifier and the
second ended global routing with overflow; the third, with names given and
congestion allowed, routed clean.

4. Run R1
=========

Run R1 is the release run: a clean checkout with an empty build folder, both
levels built by ``make gomera-final`` and then signed off by ``make
signoff``. The lane was built at commit 39d6af3 from synthesis to detailed
routing, and the checkout was moved to 828293a before its ECO stage, so that
the ECO stage buffered the long stages on the extracted wires (run E3 in
``runs/eco_stage.rst``) and the lane's GDS took the Metal2 fill passes of
``runs/ring_and_fill.rst`` section 5. Eight threads.

The lane's routed database came out within a few picoseconds of run L8's
(-0.507 ns at the slow corner against -0.508 ns), and the ECO stage took it
to +0.103 ns with 53 buffers after long stages and 3 for slew::

    eco.tcl: before slow setup WNS  -0.507 ns  TNS    -3.068 ns  failing    21
    eco.tcl: 53 buffers after long stages on paths within 0.1 ns
    eco.tcl: detailed route round 1, 0 markers on 0 signal nets (5.1 min)
    eco.tcl: after  slow setup WNS   0.103 ns  TNS     0.000 ns  failing     0
    eco.tcl: after  fast hold  WNS   0.050 ns  TNS     0.000 ns  failing     0

Sign-off passed every check, and the release run (``--release``) passed as
well::

    SIGNOFF PASS gomera_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS gomera_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. list-table:: Lane sign-off, runs L8 and R1
   :header-rows: 1

   * - Figure
     - L8
     - R1
   * - Setup WNS, slow (ns)
     - -0.403 (8 endpoints)
     - +0.101
   * - Hold WNS, fast (ns)
     - +0.053
     - +0.050
   * - Cell area (um2)
     - 288,510
     - 289,622
   * - Power, workload (mW)
     - 15.4
     - 15.4
   * - IR drop (%)
     - 0.085
     - 0.085
   * - Clock latency, skew (ns)
     - 1.650, 0.312
     - 1.650, 0.316
   * - Clock-pin slew, typical (ps)
     - not recorded
     - 65.2

5. Runs R11 to R14
==================

The RTL of the fetch-fault, SPI-reset and resync mends adds one lane pin
(``fetch_fault``) and 111 cells (16,817 synthesized, 16,706 before). Five runs
tried to route the lane again, and none has reached a clean route yet. Each
started from a clean checkout of its commit; runs R13 to R15 took synthesis
to the clock tree from run R12, whose inputs to those stages they share.

.. list-table:: Lane routing after the RTL mends
   :header-rows: 1

   * - Run
     - Commit
     - Pins, global-route reserve (Metal2 to Metal5)
     - Outcome
   * - R11
     - e6a5fc7, 397187d
     - two tracks; 0.45, 0.35, 0.10, 0.10, then 0.40, 0.30, 0.05, 0.05
     - 27 overflows after 30 rounds at the first reserve, at the east end of
       the pin edge. At the second the route was clean, but the stage's
       repair (127 buffers, 158 resized, stuck at -0.92 ns on
       ``u_fetch.fetch_addr[28]``) filled the same corner and the
       incremental route stopped on GRT-0232
   * - R12
     - 446de97
     - three tracks; 0.40, 0.30, 0.05, 0.05
     - global route and its repair clean (-1.01 ns after the rounds); the
       detailed route stayed at 31 Metal2 markers (22 spacing, 8 shorts)
       among the register file's gated clock nets after 16 iterations and
       90 minutes, and was stopped
   * - R13
     - b62c847
     - three tracks; 0.45, 0.35, 0.10, 0.10
     - the stage's repair routed, but the first repair round of the
       global-route hook overflowed (GRT-0116)
   * - R14
     - 7cba586
     - three tracks; 0.45, 0.30, 0.05, 0.05
     - global route and its repair rounds clean (-0.554 ns after the rounds);
       the detailed route stayed at 35 markers (Metal2 spacing and shorts at
       the clock root ``clk`` near x = 81 um and among the register file's
       gated clock nets near (97, 471) um) from its 10th iteration through
       12 stubborn-tile iterations, when it was stopped
   * - R15
     - ca2ff59
     - three tracks; 0.45, 0.30, 0.05, 0.05, clock nets on Metal3 to
       Metal5
     - global route and its repair rounds clean (-0.510 ns after the
       rounds); the clock root's long run moved from Metal2 to Metal4. The
       detailed route read 15,710 and then 9,627 markers in its first two
       iterations (run R14: 15,767 and 10,048) and was still running when
       the session ended it

In run R11 the placer had packed the pins of the east end at the least
pitch (0.96 um, two tracks). The critical paths there run from the
execute-stage operand forwarding through the jump-target adder into the
fetch address registers, whose pins sit at that end; the global-route
estimate read them 0.66 ns worse than the placement estimate, from detours
around the crowded corner. Three tracks spread the 337 pins over the whole
edge.

The markers of runs R12 and R14 lie in the same two places of the same
placement, with Metal2 reserves of 0.40 and 0.45, so the global-route
reserve does not decide them. That placement holds 290,928 um2 of cells
after the clock tree, 76.5% of the lane's core, where release 1.4's final
lane held 289,589 um2. A fix has to free Metal2 where the lane's clock root
and the gated register clocks run, in placement, and was not tried.

The lines below are from the stage logs of run R14.

::

    [INFO GRT-0096] Final congestion report:   Total ... 0 /  0 /  0
    repair_rounds: stage repair legalized -1.616 ns, hold 0.041 ns
    repair_rounds: round 2      repair's view -0.344 ns, legalized -0.431 ns, hold 0.057 ns
    repair_rounds: unbuffered   54 of 54 chain buffers removed, -0.554 ns, hold 0.057 ns
    [INFO DRT-0199]   Number of violations = 15767.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 404.     (iteration 4)
    [INFO DRT-0199]   Number of violations = 35.      (iteration 10 and every one after it)

The picture below shows that placement after the clock tree (run R12's
``4_cts.odb``, which runs R13 to R15 share), drawn by
``scripts/placement_image.py``: the cells fill the core with no open area.

.. image:: gomera_lane_r12_cts.png
   :width: 250

Run R15 routes the clock nets on Metal3 to Metal5, to free Metal2 where
runs R12 and R14 stalled. Its outcome is not known.

Not run on any of these lanes: the ECO stage, the final stage, the sign-off
command and the own layout checks. No chip was built from this RTL.
