=========================
Gomera-LSU design review
=========================

The architecture was checked against the requirements before any design work,
by working concrete cases through it step by step and recomputing its budgets.
Every fault kept below has a failing case, and the architecture was then fixed.
A second reading of the fixed architecture, the work on *Gomera-LSU design
specification* and the LSU protocol models added the later rows.

1. Findings
===========

The findings are listed below with the failing case, the severity, the fix
taken and the test or run that covers it. Bench runs are named by their
plusargs (``test=resync``). The LSU models were run as recorded in
*Gomera-LSU load-store protocol models*, section 1. None of the bench runs and
flow checks in the last column had been run when this table was written, and
their results stand in the testbench report and the run records.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight buffered word stores hold the bus for 48 CLK, and an uncached
       load behind them returns about 56 cycles after its vote. The resync
       waited for that load before copying state, so lockstep came back after
       66 to 90 cycles, and longer at ``SB_DEPTH`` 12.
     - high
     - The resync never waits for the bus. Voted loads stay in the LSU and the
       copy runs at two words per cycle, 21 or 22 cycles in all.
     - ``test=resync`` with a full buffer of word stores and of byte stores,
       each followed by an uncached and by a missing load, and a lane fault
       injected on that load
   * - R2
     - The copy read rd in cycle k and wrote the voted value at k+2, while the
       pending load wrote rd at k+1. All three lanes then agreed on the stale
       value.
     - high, silent
     - The copy skips every register whose load is pending, and the return
       writes all three lanes.
     - ``test=resync`` with the fault injected during a fill, checking the
       loaded register afterwards
   * - R3
     - A load corrected word W and queued the old W for write-back. A store to
       W drained first, and the write-back then left the old W in the cache
       with valid check bits. The scrubber and a fill between correction and
       write-back did the same.
     - high, silent
     - A corrected word is rewritten only by a scrub slot that reads, corrects
       and writes it with no other write to that set in between.
     - LSU pipeline model with a one-word error (load, store, scrub and fill
       on one set), and ``test=edac_cache`` with the check-bit mask in that
       sequence followed by a reload
   * - R4
     - For ``lw t0,0(a0)`` then ``sw t1,0(a0)`` on a cold line, the store
       could drain before the load's miss was registered. The fill then read
       the younger value, or the store missed the absent line and the refilled
       line stayed stale.
     - high
     - A store drains neither to the cache nor to the bus while an older load
       is unresolved, and its hit is decided after its bus write (rules P6
       and P7).
     - ``test=ordering`` with 0, 1 and 2 instructions between, checking t0 and
       a reload, and the same case in the LSU pipeline model
   * - R5
     - Three younger loads to the same cold line read the tag before the
       fill, and the next one filled the line into the second way as well.
       Their returns and up to five fetches arrived while the lanes' clocks
       were gated.
     - high
     - A miss or an uncached load holds every younger request in V to C and
       replays them in order. The stall gate sits inside the lane, and the
       return registers, scoreboard and cycle counter are ungated.
     - ``test=ordering`` with four loads to one cold line, checking the values,
       exactly one 4-beat fill and a later store and reload, and an RTL
       assertion on a return while the lane's gate is closed
   * - R6
     - The lane row was 3 x 500 + 2 x 50 = 1,600 um wide in a 1,520 um core,
       and the 784 um tag macro did not fit beside the 1,193 um data rows. The
       100 um LSU channel held 87,000 um2 of cells at 73% before scan.
     - high
     - A new stack with lanes of about 470 x 530 um, a tag row of its own, a
       150 um LSU channel and the memory controller beside the macro rows,
       set from the first synthesis.
     - floorplan script with macro placement, the floorplan check in CI, and a
       run through global placement at the 53% outline
   * - R7
     - Metal1 and Metal5 both run horizontally in the kit, so about five lane
       rails in six reached no strap.
     - medium
     - The lane's rails rise by via stacks to vertical TopMetal1 straps, which
       are its supply pins, and the top joins them from TopMetal2.
     - ``check_power_grid`` in the lane flow, and the lane's IR drop in the
       ``gomera_lane`` sign-off run
   * - R8
     - Clearing the SPI request toggle with CS took it from 1 to 0, which the
       CLK side saw as a new request once per frame. A CS rise within about
       3 CLK of the last SCK edge could lose the real write, and a core-hold
       release could replay one.
     - medium
     - CS high clears only the bit counter and the shift register. The toggle,
       the held data and the CLK-side tracker are cleared only by the chip
       reset, on both sides together.
     - ``test=spi`` with CS rising 0.5, 1, 2, 3 and 5 CLK after the last SCK
       edge and a hold release, checking one register access per frame, and
       the sign-off crossing check
   * - R9
     - A byte store's read-modify-write can run 40 instructions after the
       store retired, and writing the merged half-word with fresh check bits
       would make a detected error silently valid. A fill's unrequested word
       has the same gap.
     - medium
     - The half-word is left unwritten and an imprecise store error is
       raised. A fill with an uncorrectable beat is not installed.
     - ``test=edac_bus`` with 2-bit errors under a buffered byte store and in
       the unrequested word of a fill
   * - R10
     - A flip in a waiting store-buffer entry was encoded with fresh check
       bits at the drain, and all three lanes later loaded the same wrong
       word.
     - medium
     - Check bits and parity are made at the voter output and travel with the
       store through the buffer, the merge and the memory controller.
     - store-path fault-injection simulation, which flips each store-path
       register once during a store workload and requires every flip to be
       corrected or reported
   * - R11
     - A load matched entry X in A, X was freed at the end of its bus write, a
       stalled store took the slot, and the load merged the new store's data
       in S.
     - medium
     - The matching word and byte mask are copied out in cycle R.
     - LSU pipeline model, and ``test=ordering`` sweeping the bus phase from 0
       to 5 CLK against a full buffer
   * - R12
     - With the cycle counter behind the lane's stall gate, a run with one
       miss read 997.5 loads per 1,000 cycles where the true figure was about
       950.
     - medium
     - The counter is ungated, and the testbench counts CLK cycles itself
       between marker writes on the bus.
     - ``test=workload`` with a miss forced inside the timed window, comparing
       the counter with the testbench count
   * - R13
     - SRAM input hold at the slow corner is 0.87 ns on address and 1.09 ns on
       data, against about 0.29 ns of clock-to-output, so hold slack was about
       -0.63 ns with ideal clocks.
     - low
     - SRAM clock pins are aimed at the early end of the skew window, and hold
       delay cells are budgeted in the pin channels.
     - slow-corner hold report on every macro pin after clock tree synthesis,
       and sign-off hold at slow_1p08V_125C
   * - R14
     - A recency bit changes on hits, and each change is a tag
       read-modify-write, so two aliased arrays would run at 0.5 loads per
       cycle.
     - low
     - A not-last-filled bit, changed only at a fill.
     - ``test=workload`` over two aliased arrays
   * - R15
     - Every ``A_BIST_*`` input is timed against ``A_BIST_CLK`` only, so in
       mbist mode about 108 inputs per macro were unconstrained, and the skew
       script counted only eight macro clock pins.
     - low
     - The wrapper drives ``A_BIST_CLK`` from the ``A_CLK`` net, and the skew
       script lists all 16 pins.
     - ``report_checks -unconstrained`` in mbist mode, and the skew script's
       sink count
   * - R16
     - A load needing bytes of two buffered stores merged the youngest entry
       only and took the other bytes from the cache word, which the older
       store had not yet reached, so it returned stale data.
     - high, silent
     - The load is held until the matching stores have drained, and is then
       replayed (rule P5).
     - ``test=ordering``, and the LSU pipeline model
   * - R17
     - A replayed load compared against the whole buffer and could take data
       from a store younger than itself. A held store could also be entered
       into the buffer a second time on replay.
     - high, silent
     - A replay matches only entries older than the load's first A cycle, and
       a buffered store is never replayed (rules P1 and P2).
     - LSU pipeline model, and ``test=ordering``
   * - R18
     - The resync resumed at the PC of the oldest flushed instruction, the one
       in decode. With a taken branch in execute, that instruction was on the
       fall-through path, so all three lanes resumed on the wrong path.
     - high, silent
     - The flush discards memory, execute, decode and fetch, and the resume PC
       is the architectural next PC of the last instruction that left the
       memory stage.
     - ``test=resync`` with the fault injected while a taken branch is in
       execute
   * - R19
     - A load that returned during the copy cleared its scoreboard bit, and
       the copy then wrote back the voted scoreboard, read before the return,
       with the bit set. No second return comes, so the register stayed
       pending and its readers stalled for good.
     - high
     - The lane writes the scoreboard as the AND of the written value and its
       current bits, after any return in the same cycle.
     - ``test=resync`` with a load returning in each cycle of the copy
   * - R20
     - An uncorrectable bus error on a load reached the lane as an access
       fault after younger instructions had retired, so the trap could not be
       precise.
     - medium
     - Load bus errors are imprecise. The load writes zero, the status unit
       reports the address, and younger accesses complete.
     - ``test=edac_bus``
   * - R21
     - Instructions past decode had to complete before the copy. A store or an
       uncached load held in the memory stage behind a full store buffer then
       kept the resync waiting for the bus, beyond 40 cycles.
     - high
     - The flush discards every instruction that has not left the memory
       stage, and the copy never waits for the bus.
     - ``test=resync`` behind a full store buffer (the R1 runs)
   * - R22
     - The testbench counts the throughput window at the bus. Bus writes start
       only at bus cycle boundaries, so a window of 401 cycles reads 399 or
       402. A stop marker that follows a load also waits for it under rule P6,
       while a start marker without a load before it does not, and the count
       grows by a cycle.
     - medium
     - The run length L makes L + 1 a multiple of 3, and each marker follows a
       load directly. The ``mcycle`` difference must exceed the testbench count
       by exactly 2.
     - ``test=workload``
   * - R23
     - The uncached range reaches the same memory as the cached one, and the
       outcome of an uncached store to a word that is cached was unstated.
     - medium
     - An uncached store also updates the cached copy, so every load returns
       the latest older store in either range (rule U1).
     - LSU pipeline model, whose uncached stores share the cached lines, and
       ``test=ordering`` with an uncached store to a cached word followed by a
       cached load of it
   * - R24
     - In SPI mode 0 the host changes MOSI after the falling edge. An input
       budget of 40 ns counted from the rising edge would show 60 ns of the
       window where the host leaves 10 ns.
     - low
     - The MOSI and CS budgets are counted from the SCK falling edge
       (``-clock_fall``).
     - sign-off port budgets in func and mbist, and ``test=spi``
   * - R25
     - After resync the first fetch is an ordinary one. If it misses behind a
       full store buffer, its fill can wait for 48 CLK of word-store writes,
       or 72 CLK of byte-store merges, so no bound on the first instruction
       after the resync can hold.
     - low
     - The 40-cycle limit runs from the vote with the disagreement to
       ``resync_done``, where the three lanes hold the same state and fetch
       the same address.
     - ``test=resync``, which bounds the growth of a window at 43 cycles,
       refetch included, so it cannot see the sequence alone
   * - R26
     - The macros' pins lie on the lower edge when unrotated, so an unrotated
       tag row has its pins down, against the back of the way 0 row and away
       from the I-cache channel.
     - low
     - Rows with pins up are mirrored about the x axis (MX), and no macro is
       turned by 90 degrees. The D-cache tag logic sits in the I-cache
       channel, and only the way hits cross to the LSU channel.
     - floorplan check in CI (macro orientation), and the floorplan script
   * - R27
     - ``sw`` to X, FENCE.I, uncached ``lw`` X (U), ``sb`` to X (S). FENCE.I
       flushed in C and U went to the replay queue. Only requests in V to C
       or waiting for a fill held a store back, so S wrote the bus before U
       read it, and U then waited for a head position that had passed.
     - high
     - The drain also counts the tails of requests in the replay queue
       (rule P6).
     - LSU pipeline model, and ``test=ordering``
   * - R28
     - Two stores, an uncached ``lw``, then a store that entered the buffer as
       the uncached load moved to the miss register. The load waited for an
       empty buffer and the younger store waited for the load, a deadlock.
     - high
     - An uncached load, status load or FENCE.I waits only until the head
       pointer reaches its own tail (rule P8).
     - LSU pipeline model, and ``test=ordering``
   * - R29
     - ``lw`` X fills the line, then a ``sw`` to X whose write the memory
       controller drops for an address parity error. The drain had already
       written the cache, so cache and memory disagreed.
     - medium
     - A drained store writes the cache only after its ``write_done``, and
       not at all when ``write_error`` comes with it (rule M2).
     - LSU message model. No bench case, because an address parity error
       cannot be made from the pins.
   * - R30
     - An I-cache fill was served, two buffered stores then wrote the same
       line, and FENCE.I drained them and invalidated the I-cache. The fill's
       answer arrived after the invalidation and was installed, so the lanes
       refetched the old code.
     - high
     - The I-cache discards a fill that was outstanding when the invalidation
       arrived (rule M3).
     - LSU message model, and ``test=ordering`` with code patched in the
       lines after FENCE.I

2. Figures that held
====================

The figures below were recomputed by hand from the kit's views and held. They
are derived in *Gomera-LSU design specification*, in the sections given. The
slack that the bus and SPI paths keep comes from sign-off timing, which had
not run when this table was written.

==============================================  ========================  =======
Figure                                          Value                     Section
==============================================  ========================  =======
Pads per side, signal and supply                9 + 8, 11 + 6, 17, 17     9.1
Pad row per side                                1,360 of 1,660 um         9.2
Macro area                                      567,768 um2               3
Half-word address width for 1 MiB               19 bits                   6
Read cycle at the slow corner                   6.2 of 7.5 ns             4.2
Bus output window against budget                15 against 10 ns          6
Bus read window against budget                  22.5 against 12 ns        6
MISO window against budget                      100 against 45 ns         6
Resync length                                   21 of 40 cycles           5.3
MBIST length                                    about 5,200 cycles        8.2
Throughput with no stall                        997.5 loads per kcycle    12.2
==============================================  ========================  =======

3. Implementation findings
==========================

The lane and chip of runs L6 and C6 were read as a block owner would hand
them on. The findings are listed below with the failing case, the fix and
the run or test that shows the result. Run R20 is the release run of
release 1.6, both levels from an empty build folder in a clean checkout
moved from 960c4cb to c9a3ba7 and 8f82d47 between stages
(runs/lane_closure.rst section 5.3, runs/chip_closure.rst, run R20). Run
R18 is the release run of release 1.5, in a clean checkout of 61ac005
(runs/lane_closure.rst section 5, runs/chip_closure.rst, runs R18 and
R19). Run R10 is the release run of
release 1.4: one ``make signoff`` in a clean checkout of 294c212 with an
empty build folder (runs/chip_closure.rst, run R10). Run R8 is that of
release 1.3, built the same way from b5f648f. Run R7 is that of release 1.2, run
R4 that of release 1.1 and run R1 that of release 1.0, each built by make
in a clean checkout with an empty build folder and then signed off by
``make signoff``, with the later stages of R4 and R7 rebuilt as their
records give; runs L8, C7 and C8 are the closure runs before them.

.. list-table:: Implementation findings
   :header-rows: 1
   :widths: 5 30 33 32

   * - ID
     - Failing case
     - Fix
     - Run or test, and result

   * - F1
     - The flow and sign-off disagreed: the lane placed at -0.040 ns (L4) read -1.569 ns at sign-off (L6); global-route repair read -0.21 ns where the same database read -1.27 ns after legalization; nine sg13g2_buf_1 in series on the worst path.
     - Layer RC fitted to sign-off's extraction per level, with the kit's cut resistances and sign-off's corner scale, at every stage; all three corners in the flow; repair checked after legalization; rebuffer chains taken out; the ECO stage reads sign-off's extraction and mode.
     - runs/correlation.rst: at global route the mean gap over the worst 20 endpoints fell from +0.11 to -0.07 ns (lane) and +2.2 to -0.13 ns (chip) on the runs fitted; on run L8 it is +0.107 ns (make correlation fails, just over 0.1) and on run C8 +0.063 ns (passes); after routing the ECO stage reads sign-off's WNS within 3 ps (L8) and exactly (C7). Lane -1.569 to -0.403 ns (L8) and +0.101 ns (R1); chip -2.637 to +0.018 ns (C7), -0.251 ns (C8), +0.113 ns (R1) and +0.232 ns (R7). Run R5: chip -0.016 ns (passes), lane +0.435 ns (fails; +0.206 ns against the routed lane before the ECO stage, correlation.rst section 8). Run R8: lane +0.435 ns, where eight of the worst 20 are reset recovery checks slowed 0.91 ns by the ECO stage's fanout repair; chip -0.103 ns (fails by 0.003 ns, one path mended by the ECO stage). Three attempts on the lane are recorded (correlation.rst section 11; the slew margin held the gap against the routed lane to +0.098 ns, but its route took 7,042 s and its ECO stage read -0.503 ns). Holding from the ECO stage's repair_design the nets over the fanout limit only by their antenna diodes took the lane to -0.005 ns with sign-off PASS at +0.043 ns (trial T9 and run R9, correlation.rst section 12), but run R9's chip crashed in its ECO stage with it, and it was taken back out. Taking those buffers out after the ECO stage's repair instead (294c212; trials T10 and T12, correlation.rst section 13) passed on both levels in run R10: lane -0.004 ns (14 of 20), chip +0.012 ns (20 of 20), sign-off +0.046 and +0.003 ns; the row left signoff/pending (correlation.rst section 14).
   * - F2
     - The fill-PC increment mapped to a 30-stage ripple (-1.569 ns, 16 endpoints), then the execute_pc adders (-0.843 ns) and the CSR counter carries (-0.632 ns).
     - Registered all-ones flags per 6-bit block (f546f3c), the next PC formed in decode (d9148e2), CSR carry flags from the counter half and operand (f0107f2).
     - Run L7 placed: the three groups at +1.98, +4.72 and +1.53 ns; run L8 sign-off: none of them among the 8 endpoints left.
   * - F3
     - The register file's fault-injection select sat in every register's write path (-0.799 ns, 134 endpoints).
     - A flip waits for a cycle with no load return and is written through the return port, with a registered one-hot target (09e15c3).
     - test=lane_faults and test=resync pass; run L8: no register-file endpoint among the 8 left.
   * - F4
     - Gate-level runs failed from random starts (4 of 20 in run C6); gated registers stayed unknown after reset.
     - Every clock gate, the register file's too, opens during reset (054efcb); make reset-reach lists the flops behind each gate, fails on two planted cases; make xcheck checks them known after reset. Reset clears are tabled in the specification, section 7.3.1.
     - make reset-reach passes on both levels (reset-reach-cases fail as planted); make xcheck passes; sign-off gatesim passes every item from every seed on the synthesized and final netlists of both levels (runs L8, C7).
   * - F5
     - Flat skew 0.905 ns against 0.6 ns; clock-pin slew 374 ps on the voter's compare flops.
     - Own trunk to the register centroid, regions by channel, clock nets on Metal4 to TopMetal1, gates and regions padded to one target, SRAM pins 0.3 ns early.
     - Run R1: sign-off clocks passes at both levels; make clock-tree reads skew 0.666 ns slow, because global routing detours the clock chains that cross the SRAM rows. The balancing now runs on a global route of the chip and routes it again in full after new tap chains (af488e2, 7b8c56e; runs/clock_tree.rst). Run R4: registers within 0.329 ns at the slow corner, insertion 3.017 ns, skew 0.611 ns slow (over 0.6 ns by 0.011 ns, set by a D-cache SRAM pin 0.441 ns before the register mean where 0.3 ns was aimed) and 0.342 ns fast. The chip's ECO stage now trims the SRAM clock pins on the routed tree, within 0.45 ns of the latest register (a556369, 767788d). Run R5: 0.607 ns (lane 2's flops latest); runs R7 and R8: skew 0.548 ns slow and 0.321 ns fast, make clock-tree passes; run R10: 0.475 ns slow and 0.288 ns fast, passes; runs R8 and R10 are each one make signoff from a clean checkout.
   * - F6
     - Hold misses left to a stage that did not run (-0.103 ns fast, -0.018 ns typical).
     - Hold repaired at slow, typical and fast in every stage with 0.05 ns margin, and in the ECO stage with 0.02 ns; the bus's hold is left to sign-off, since one flow session cannot hold mem_clk's latency per corner.
     - Run C7: hold +0.024 ns fast, +0.060 typical, +0.137 slow in all three modes; run C8 met at every corner. Run R1: lane +0.050 ns fast; chip +0.024 ns fast in all three modes, after the hop from u_chip_reset.stage2 into the SCK flops, which missed by 0.034 ns in shift at the fast corner before the ECO stage took it in. No hold row in signoff/pending.
   * - F7
     - The ECO stage did not finish (DRT-1010 on the lane, 64 markers on the chip).
     - Extraction in a session of its own, every changed net's wires taken out, detailed routing repeated until clean, antennas repaired, result handed to the final stage; slew buffers named; congestion allowed in its global route.
     - Runs E1 to E4 (runs/eco_stage.rst); in run R1 it ran as a stage on both levels with no router marker after one round (lane -0.507 to +0.103 ns; chip +0.041 to +0.113 ns). Run R3: chip -0.619 ns before and -0.015 ns after at a margin of 0.1 ns; run R4, the chip at 0.2 ns: -0.619 to +0.119 ns, hold +0.026 ns fast, no router marker. Run R10, with the diode-only fanout buffers taken out after repair (294c212): lane +0.049 ns, chip +0.199 ns and hold +0.014 ns fast on the stage's figures, no router marker on either level. Run R18: the lane's first round left -0.023 ns and its second round (useful skew on six registers, 61ac005) +0.070 ns; the chip's first round +0.128 ns, but its reroute put two nets on TopMetal2 1.26 um apart, which sign-off's routing check failed. Run R20 repeated those figures on both levels; the route check that now follows the stage (flow/route_check.tcl, c7bda07 to 8f82d47) found the three markers with the router's own checker and rerouted the two nets clean, and the chip's routing and DRC pass.
   * - F8
     - The chip was built on the lane's global-route abstract.
     - The chip is built only on the lane's final views, which are now timed on sign-off's extraction scaled per corner.
     - Runs C7, C8 and R1 were built on the final views of their lane. From run R2 on the views' setup and hold values are taken from derated timing (they had left out the 5% derates), and the chip was built on them; sign-off macros passes. From run R5 on each check is a table over the input slew (5033ee9); make flat-timing passes on runs R5, R7 and R8 (every comparison within 0.015 ns) and on run R10 (within 0.026 ns, the largest in shift mode at 15.0 ns of slack).
   * - F9
     - The core ring was on TopMetal2 on the north and south sides only.
     - Whole ring on TopMetal2; pdngen's missing pieces (pad straps, strap ends, TopMetal1 jumpers with TopVia2) drawn in flow/gomera/pdn_ring.tcl.
     - check_power_grid passes on both nets, make tm2-spacing passes, sign-off grid and ir pass (0.67%, run C7); picture runs/gomera_ring.png.
   * - F10
     - One 800 um Metal2 window under 25% over the lanes (M2Fil.h).
     - The lane is filled in its own GDS; the fill pass no longer drops areas where it placed nothing.
     - Run C8's chip DRC: no marker. The lane's Metal2 fill takes bars of four widths and three lengths, which lifted the lane alone from 24.44% to 26.99% (runs/ring_and_fill.rst section 5). Run R1: lane-density-check passes (Metal2 27.01%), chip DRC no marker.
   * - F11
     - Long top-level nets with 4.9 ns slew (I-cache return, SRAM address).
     - The two macros of each SRAM row stand 90 um apart so crossing nets need no detour; repair_design holds the chip's nets to half the slew limit; the bus is cut from the lanes' scan inputs outside shift.
     - Run C7: sign-off slew over on 1 pin (test_mode pad). Run C8: test_mode fixed; the error_flag net, held from buffering, over slew (2.911 ns) and load. Run R1: error_flag and spi_miso driven by an sg13g2_buf_16 at their core drivers, and sign-off electrical fails only on the 22 inout pads of F13.
   * - F12
     - Shift-mode constraints dropped every hold check on the chain pads; scan_en timed only in the flow; mem_clk latency typed in.
     - Input 18 to 22 ns and output 8 to 12 ns against clk at the tester's drive and strobe times, scan_en free and timed in shift; the flow measures mem_clk's latency on the built tree.
     - signoff sdc, constrained and exceptions pass (runs C6, C7); in shift scan_en has 13.6 ns of setup slack (C6), and run C7 reads +14.6 ns setup and +0.024 ns hold with every chain pin's hold checked.
   * - F13
     - Bus inout pads at 10.39 pF against their 10 pF table.
     - None; the pending row covers the electrical check's capacitance items, which the sign-off command keys by mode and corner, not by pin. make pad-capacitance, run by make signoff, fails unless those items fail on exactly the 22 inout pad pins (mem_data[15:0], mem_check[5:0]).
     - Runs C7, C8, R1, R8, R10, R18 and R20: capacitance fails on exactly those 22 pins; the only sign-off row in signoff/pending. make pad-capacitance passed on the sign-off folders of runs R18 and R20.
   * - F14
     - 72,700 synthesized cells against the requirements' 32,000.
     - Specification, section 2: cells by unit and sub-unit, measured from the frozen RTL by make size-table, beside the plan's figures with the cause of each overrun.
     - Lane 16,473 and top 23,253 cells (df273b5).
   * - F15
     - Runs L2 to C3 were made from a working tree with uncommitted RTL.
     - Runs are made in a clean checkout from a commit, and the record names it.
     - Runs L8, C7, C8 and R1 were made so (runs/lane_closure.rst, runs/chip_closure.rst); R1 started from an empty build folder, and the commit of each stage is recorded. Run R8 built both levels from one commit, b5f648f, in one make signoff from an empty build folder, and run R10 likewise from 294c212.
