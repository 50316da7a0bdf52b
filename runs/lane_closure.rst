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

5. Runs R11 to R18
==================

The RTL of the fetch-fault, SPI-reset and resync mends adds one lane pin
(``fetch_fault``) and 111 cells (16,817 synthesized, 16,706 before). Runs
R11 to R17 tried to route the lane again; run R16 routed it clean, and run
R18 closed its timing. Each started from a clean checkout of its commit;
runs R13 to R17 took synthesis to the clock tree from run R12, whose inputs
to those stages they share, and run R18 took run R16's stages up to the
first round of the ECO stage.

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
       gated clock nets near (97, 471) um) in its 10th and 11th iterations,
       then 15 and 13 after its 12th, a stubborn-tile iteration; it was
       stopped in its 15th
   * - R15
     - ca2ff59
     - three tracks; 0.45, 0.30, 0.05, 0.05, clock nets on Metal3 to
       Metal5
     - global route and its repair rounds clean (-0.510 ns after the
       rounds); the clock root's long run moved from Metal2 to Metal4. The
       detailed route read 15,710, 9,627, 9,662, 1,347, 209, 145, 76, 75
       and 75 markers in iterations 0 to 8 (run R14: 15,767 to 58) and
       ended with the session in its 9th
   * - R16
     - 0d16c13
     - as run R15 (the flow of R15 with the global-route hook setting only
       the clock layers)
     - global route and its repair rounds clean (-0.510 ns), the same
       database as run R15's. The detailed route repeated run R15's
       iterations 0 to 8 exactly (eight threads both), then read 18, 14
       and 14 markers and 0 after its 12th (a stubborn-tile iteration); the
       antenna repair's two reroutes ended at 0. 75 minutes in all. The ECO
       stage took setup from -0.237 to -0.023 ns (3 endpoints) and sign-off
       failed on that alone (section 5.1)
   * - R17
     - f24449f (a side branch, not merged)
     - as run R16, the clock tree built of ``sg13g2_buf_8``
     - cell area after global route 281,802 um2 against 292,512 (74.1%
       of the core against 76.9%), global route -0.55 ns. The detailed route
       read 15,529, 9,022, 9,142, 1,169, 389, 288, 246, 206, 154, 130, 63,
       21, 10 and 10 markers in iterations 0 to 13, behind run R16 at every
       iteration from the 4th, and was stopped once run R16 had routed
   * - R18
     - 61ac005
     - as run R16; the ECO stage's second round
     - run R16's stages up to the ECO stage's first round, then the second
       round: useful skew on six registers, +0.070 ns after the reroute
       (section 5.2)

In run R11 the placer had packed the pins of the east end at the least
pitch (0.96 um, two tracks). The critical paths there run from the
execute-stage operand forwarding through the jump-target adder into the
fetch address registers, whose pins sit at that end; the global-route
estimate read them 0.66 ns worse than the placement estimate, from detours
around the crowded corner. Three tracks spread the 337 pins over the whole
edge.

The markers of runs R12 and R14 lay in the same two places of the same
placement, with Metal2 reserves of 0.40 and 0.45, at the lane's clock root
and among the register file's gated clock nets. Run R15's flow routes the
clock nets on Metal3 to Metal5, which moved the clock root's long run off
Metal2, and with that flow run R16 reached no marker in its 12th iteration,
where run R12 stood at 31 markers after 16 iterations and run R14 at 13
after 15. That placement holds 290,928 um2 of cells after the clock tree,
76.5% of the lane's core, where release 1.4's final lane held 289,589 um2.
A clock tree of ``sg13g2_buf_8`` in place of ``sg13g2_buf_16`` (run R17)
took 10,710 um2 out, mostly from the register file's gated clock trees, but
its detailed route fell more slowly than run R16's, so the flow keeps the
tree builder's own choice.

The lines below are from the stage logs of run R16.

::

    repair_rounds: stage repair legalized -0.478 ns, hold 0.030 ns
    repair_rounds: round 1      repair's view -0.343 ns, legalized -0.510 ns, hold 0.055 ns
    repair_rounds: unbuffered   42 of 42 chain buffers removed, -0.510 ns, hold 0.055 ns
    [INFO DRT-0199]   Number of violations = 15710.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 75.      (iterations 7 and 8)
    [INFO DRT-0199]   Number of violations = 18.      (iteration 9, stubborn tiles)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 12, stubborn tiles)
    Took 3997 seconds: detailed_route ... -droute_end_iter 64

The picture below shows that placement after the clock tree (run R12's
``4_cts.odb``, which runs R13 to R17 share), drawn by
``scripts/placement_image.py``: the cells fill the core with no open area.

.. image:: gomera_lane_r12_cts.png
   :width: 250

5.1 Run R16, ECO stage and sign-off
-----------------------------------

The ECO stage's first round found no router marker, put 66 buffers after
long stages and one on a slew miss, and took setup at the slow corner from
-0.237 ns (23 endpoints) to -0.023 ns (3 endpoints). Its repair had read
+0.035 ns on estimated wires for the nets it changed; the reroute and
extraction lost 0.058 ns of that.

::

    eco.tcl: before slow setup WNS  -0.237 ns  TNS    -2.053 ns  failing    23
    eco.tcl: 66 buffers after long stages on paths within 0.1 ns
    eco.tcl: detailed route round 1, 0 markers on 0 signal nets (16.6 min)
    eco.tcl: after  slow setup WNS  -0.023 ns  TNS    -0.045 ns  failing     3
    eco.tcl: after  fast hold  WNS   0.041 ns  TNS     0.000 ns  failing     0

The three endpoints are the fetch address registers 25, 27 and 29, at the
end of the jump-target adder, a ripple of about 30 gates from the operand
forwarding registers. The sign-off command passed every check but setup,
which it read as the stage did::

    FAIL  slack        41 of 42 items passed, 517 s
            fail setup/func/slow_1p08V_125C: -0.023123 ns (at least 0), u_decode.execute_forward[1]$_DFF_PN0_/Q to u_fetch.fetch_addr[27]$_DFF_PN0_/D; 3 of 3568 endpoints miss, by 0.04535 ns in all
    SIGNOFF FAIL gomera_lane (not signed off): 26 passed; failed: slack; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Its ``--record`` rewrote ``runs/signoff.csv`` in run R16's checkout, which
was not committed. The chip built on this lane was stopped in its
synthesis once run R18's lane had closed.

5.2 The ECO stage's second round, trials T15 to T18 and run R18
---------------------------------------------------------------

A second round of the stage on its own result (fdad84e) stopped in
``repair_design`` on EST-0104, inconsistent parasitics state, as the README
had listed for the chip; reading the estimate and the extraction again
before ``repair_design`` mended that. Each trial below ran the second round
on a copy of run R16's first-round result.

.. list-table:: Second rounds on run R16's lane
   :header-rows: 1

   * - Trial
     - Second round
     - Slow setup after the reroute
   * - T15 (8 threads)
     - the first round's repair again: 9 long-stage buffers, 9 pin swaps,
       no cell resized (its own view +0.003 ns)
     - -0.209 ns on ``u_fetch.fetch_addr[29]``, 5 endpoints
   * - T17 (6 threads)
     - as T15, and ``rebuffer11955``, an ``sg13g2_buf_2`` fed by another
       buffer alone, taken out
     - -0.208 ns, 4 endpoints
   * - T18 (6 threads)
     - no data-path change; six registers within 0.05 ns of a miss get
       their clock pins behind an ``sg13g2_buf_2`` (useful skew)
     - +0.070 ns, hold +0.042 ns fast

In T15 a pin swap on ``_23710_`` rerouted the 440 um net from
``place7052`` (an ``sg13g2_buf_16`` near the jump-target adder at
y = 472 um) to the fetch address logic at the pin edge (y = 34 um): 764 um
of wire before and 1,185 um after, 0.271 pF. So any change that reroutes a
data net across the full lane can cost more than the repair gains, and the
second round changes no data path (61ac005). A first start of T15, at four
threads on fdad84e, was stopped within a minute for run R18's first start,
which stopped on EST-0104. T18 printed its result and then stopped on an
error, since comments in its script were edited while it ran; run R18
repeated it from the commit.

The six registers are the fetch address registers 25, 27, 29, 30 and 31
and ``u_csr.mcycle[63]``; their own paths have 1.03 ns of setup slack or
more (to the lane's ``fetch_addr`` ports) and their data inputs 0.36 ns of
hold or more at the fast corner. Run R18 is that second round in a clean
checkout of 61ac005 on run R16's first-round result, at eight threads::

    eco.tcl: 6 registers given useful skew
    eco.tcl: 6 cells added, moved or resized, 0 removed, 10 nets changed, 4 wires taken out (1.4 min)
    eco.tcl: detailed route round 1, 0 markers on 0 signal nets (6.5 min)
    eco.tcl: after  slow setup WNS   0.070 ns  TNS     0.000 ns  failing     0
    eco.tcl: after  fast hold  WNS   0.042 ns  TNS     0.000 ns  failing     0

Sign-off passed every check::

    PASS  slack        42 of 42 items passed, 404 s
    SIGNOFF PASS gomera_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table:: Lane sign-off, runs R10, R16 and R18
   :header-rows: 1

   * - Figure
     - R10
     - R16
     - R18
   * - Setup WNS, slow (ns)
     - +0.046
     - -0.023
     - +0.070
   * - Hold WNS, fast (ns)
     - +0.049
     - +0.042
     - +0.042
   * - Port-register skew, slow (ns, at most 0.3)
     - not recorded here
     - 0.131
     - 0.270
   * - Clock-pin slew, typical (ps, at most 150)
     - not recorded here
     - 93.2
     - 120.2
   * - Cell area (um2)
     - 289,589
     - 294,651
     - 294,706
   * - IR drop
     - 0.085%
     - not recorded here
     - 0.069%
   * - Power (mW)
     - not recorded here
     - 15.50
     - 15.56

The useful skew costs margin elsewhere: ``u_fetch.fetch_addr[25]`` now
takes its clock at 1.972 ns against the port registers' mean of 1.703 ns
(0.270 ns of the 0.3 ns port skew that sign-off allows), and its clock pin
has the lane's slowest clock slew, 120 ps against 150.

5.3 Run R20, the lane from an empty build folder
------------------------------------------------

Run R20 built the lane again from synthesis in a clean checkout with an
empty build folder, at eight threads: 960c4cb up to global route, then
c9a3ba7 from the detailed route on (the run was restarted there to take
the new route check stage; neither commit changes a stage before it). The
detailed route repeated run R16's markers iteration for iteration (15,710,
9,627, 9,662, 1,347, 209, 145, 76, 75, 75, 18, 14, ... 0), the ECO stage's
first round ended at -0.023 ns and its second at +0.070 ns, with the same
six skew cells as run R18. The route check that now follows the ECO stage
(``flow/route_check.tcl``) found no marker on the lane (0.3 minutes). The
lane's sign-off printed::

    SIGNOFF PASS gomera_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS gomera_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

and its ``--record`` left ``runs/signoff.csv`` unchanged: every lane figure
equals run R18's. The whole lane, synthesis to sign-off, took 88 minutes
(16:50 to 18:18), 50 of them in the detailed route after its restart.

``make correlation`` on this lane fails: the global-route estimate of the
worst 20 sign-off endpoints (18 found) lies 0.159 ns below sign-off on
average, beyond the check's 0.1 ns. The estimate is taken before the ECO
stage, and the largest gaps are on the paths that the stage changed: the
fetch address and jump-target registers that its first round sized and
its second round skewed read -0.26 to -0.55 ns on the estimate against
+0.07 to +0.15 ns at sign-off. On paths that the stage left alone the
estimate is optimistic by up to 0.14 ns (``state_read_data[60]``). Run
R10's lane, which had no second round, read -0.004 ns.

Trial T19 took run R20's routed lane into a clean checkout of 7eb1e73,
whose ECO stage reads the nets on the route stage's markers with the route
check's lookup (an escaped name as the report writes it, and an error for
a name not found, where it had unescaped the names and dropped the nets
it then missed). ``make lane-eco`` ran both rounds at eight threads, and
every line the stage printed but its times equals run R20's, as does the
second round's setup slack. Run R20's route stage left no marker, so the
mend changes nothing there. The ECO stage of 278d1fd, whose global route
and detailed-route iteration count the route check now shares, was run the
same way on run R20's routed lane (both rounds) and, by its ORFS command,
on run R20's routed chip (first round, as the chip's second does not run):
every line that it printed but its times equals run R20's on both levels.
