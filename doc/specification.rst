=================================
Gomera-LSU design specification
=================================

1. Design
=========

Gomera-LSU is a radiation-tolerant microcontroller for small satellites. Three
identical RV32E lanes run the same program in lockstep. Every request that
leaves a lane passes a bitwise two-of-three voter, so a single upset lane
cannot reach memory, and a lane that disagrees is rebuilt from the voted state
without software. Behind the voter sit one load-store unit (LSU) with a 4 KiB
two-way write-through data cache and a 4-entry store buffer, a 2 KiB
direct-mapped instruction cache, and a memory controller for a 16-bit
SRAM/PROM bus with 6 check bits at one third of CLK. Every memory read is
checked by a SEC-DED code, and a scrubber walks both caches in the background.
An SPI register port gives a host access to status, error counters, fault
injection and the memory BIST.

The chip is built in IHP SG13G2 with the kit's standard cells, SRAM macros and
I/O pads, at 133 MHz (7.5 ns) on CLK, in a 68-pad frame. The lane is a
hardened partition, built once and placed three times. Hardening keeps the
lanes apart in synthesis, where a flat run would merge equal registers across
lanes and remove the redundancy. It also separates them physically against a
single particle strike, and lets the top close with a small netlist.

Everything that can be observed at the pins and in the registers is given in
*Gomera-LSU interface specification*. The signals and handshakes between the
units are fixed in *Gomera-LSU unit interfaces*. This document gives the
structure, the sizes, the timing budgets and the physical plan behind them.

2. Units
========

The units and their planned sizes are listed below. Sizes are standard cells
after synthesis, before scan insertion, clock tree and repair, and are
estimates until the first synthesis.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 12 10 38

   * - Unit
     - Module
     - Level
     - Cells
     - Content
   * - Lane (3 copies)
     - ``gomera_lane``
     - partition
     - 7,500 each
     - RV32E five-stage pipeline, 15 x 32 register file in flops, machine-mode
       CSRs, load scoreboard, state port, stall clock gate
   * - Voter and resync
     - ``gomera_voter``
     - top
     - 1,500
     - majority vote of fetch and data requests, mismatch flags, store check
       bits and parity, resync sequencer
   * - Load-store unit
     - ``gomera_lsu``
     - top
     - 4,500
     - D-cache pipeline, replay queue, store buffer, SEC-DED, scrubber
   * - Instruction cache
     - ``gomera_icache``
     - top
     - 1,000
     - fetch pipeline, SEC-DED, line fill, scrubber
   * - Memory controller
     - ``gomera_memctl``
     - top
     - 2,000
     - bus sequencer at CLK/3, (22,16) code, read-modify-write, two request
       ports
   * - Control
     - ``gomera_spi``, ``gomera_status``, ``gomera_mbist``,
       ``gomera_clkrst``
     - top
     - 1,500
     - SPI slave, status registers, March sequencer, reset synchronizers,
       clock divider and muxes, ``error_flag``

The planned total is 33,000 cells, against about 32,000 in the requirements.
The store buffer moves the size most. Its depth ``SB_DEPTH`` was planned at 8
and may lie between 4 and 12, and it is set after the first synthesis to bring
the total nearest 32,000. The first synthesis gave about 14,900 cells per lane
and about 9,300 in the LSU at depth 8, so the design lies far above 32,000 at
any depth, and ``SB_DEPTH`` is 4, which saves about 1,200 cells. The lane is
the cause: its register file, state port, 64-bit counters, fetch queue and
pending-load queue take about twice the planned cells. The instruction cache controller has no size of its
own in the requirements, and its 1,000 cells are an estimate of this document.

After scan insertion, clock tree and repair, the standard cells of all levels
are estimated at 640,000 um2. Section 9 derives the die from that figure.

3. Memories
===========

All eight memories are single-port IHP macros with BIST ports. Their sizes are
those of the kit's LEF, as listed below.

.. list-table:: Memories
   :header-rows: 1
   :widths: 30 34 18 18

   * - Instance
     - Macro
     - Size (um)
     - Content
   * - ``u_dcache_data_w0b0``, ``_w0b1``, ``_w1b0``, ``_w1b1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - way w, word b of each 8-byte line
   * - ``u_dcache_tag``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - both ways' tags and valid bits, not-last-filled way
   * - ``u_icache_data_b0``, ``_b1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - word b of each line
   * - ``u_icache_tag``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - tag and valid bit

The macro area is 6 x 70,850 + 93,181 + 49,488 = 567,768 um2. The stored word
and tag formats, and the codes that protect them, are those of *Gomera-LSU
unit interfaces*, sections 3.2 and 6.

Each instance sits behind a wrapper (``gomera_sram_256x48``, ``_256x64`` or
``_256x32``). The wrapper ties ``A_DLY`` high and the bit masks to all ones,
drives ``A_BIST_CLK`` from the ``A_CLK`` net, and brings the BIST port out to
the MBIST controller. The functional address, data and read paths carry no
test logic.

The replacement bit of the D-cache tag word records the way that was not last
filled. It changes only when a line is filled, so a load hit never writes the
tag macro.

At the slow corner the clock-to-output of the 256x48 macro is 5.26 to 5.50 ns
over clock slews up to 0.35 ns and loads up to 64 fF (kit Liberty). Every read
is therefore registered right at the macro pins, with no logic in that cycle.
The input hold times at the slow corner (0.87 ns on address, 1.09 ns on data)
are larger than at the fast corner, which section 10 takes into account. All
pins lie on the lower long edge in the unrotated orientation, so each macro is
placed with that edge facing a logic channel.

The kit's fast view of these macros is characterized at 1.32 V and -55 C. It
is used at the fast corner beside the standard cells' -40 C view.

4. Pipelines and timing budget
==============================

4.1 Load pipeline
-----------------

A load hit takes exactly 5 cycles from the lane's address register to its
bypass. The cycles of the data cache pipeline are listed below.

.. list-table:: Data cache pipeline
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Work
     - Ends in
   * - V
     - three lane request buses cross to the voter, bitwise majority, mismatch
       compare, store check bits and parity
     - voted request register at the D-cache address pins
   * - A
     - SRAM address and enable setup for the two data macros of the bank and
       the tag macro, store-buffer address compare, store-buffer write for a
       store
     - SRAM input latch, forward-match register
   * - R
     - SRAM access, youngest matching store-buffer word and byte mask copied
       out
     - read registers at the SRAM pins, forward register
   * - C
     - SEC-DED correction of both ways, of the forwarded word and of the tag
       word, tag compare
     - corrected register
   * - S
     - way select, store-buffer byte merge, alignment and sign extension, wire
       to the farthest lane
     - lane load-return register and bypass

A hit accepts a new load in every cycle, which is 133 M loads/s. A store is
voted, enters the store buffer at the end of A, and drains in order, first to
the bus and then, after its ``write_done``, to the cache on a hit, using SRAM
slots that no load needs. A load compares against the store buffer in its own A
cycle, so a store voted one cycle earlier is already seen. A partial store that
hits reads the cached word, merges it and writes it back with fresh check bits.

A miss stalls all three lanes and fills the 8-byte line in 4 bus beats. The
wire in cycle S runs from the LSU channel to the farthest lane pins, about
1.4 mm Manhattan in the floorplan of section 9 (estimate).

4.2 Read cycle
--------------

Cycle R holds the SRAM access and nothing else. Its budget at the slow corner
is listed below.

======================================================  =========
Item                                                    Time (ns)
======================================================  =========
SRAM clock-to-output, slowest entry used                5.50
Late derate, 5%                                         0.275
Setup uncertainty                                       0.225
Read register setup and pin wire (estimate)             0.20
Total                                                   6.20
Period                                                  7.50
Left for skew between macro clock pin and register      1.30
======================================================  =========

The 1.3 ns left covers the whole skew window of 0.6 ns (section 10) with
0.7 ns to spare, so the read registers need no useful skew.

4.3 Ordering rules
------------------

The ordering rules of the LSU were decided on two Murphi models, checked with
rumur before the RTL was written. The message model holds the messages
between the LSU, the memory controller and the I-cache, and treats any
message that a state does not expect as an error. The pipeline model steps
cycles V to S one clock edge at a time, with the tag and data arrays, the
store buffer, the replay queue, the miss register and the scrub slot. Both
check data, order, ownership and deadlock. Their sizes, results and what they
leave out are given in *Gomera-LSU load-store protocol models*, sections 1
and 5.

Each request that can read the buffer (a load, uncached load, status load or
FENCE.I) records the buffer's allocation pointer in its first A cycle, as its
tail. The rules of the pipeline are listed below with the cycle at which each
acts.

.. list-table:: Pipeline rules
   :header-rows: 1
   :widths: 6 14 62 18

   * - Rule
     - Cycle
     - Action
     - Decided by
   * - P1
     - end of A
     - A store is written into the store buffer. It is never replayed and
       never written a second time. A store that finds the buffer full is
       queued.
     - pipeline model
   * - P2
     - end of the first A
     - A load-like request records its tail. Forwarding in every later A
       cycle of the same request sees only entries allocated before its tail.
     - pipeline model
   * - P3
     - A, R
     - The youngest older matching entry is chosen in A. Its word and byte
       mask are copied out in R, so a freed entry can be reused at once.
     - pipeline model
   * - P4
     - C
     - A load that misses, hits an uncorrectable word or needs split
       forwarding (P5), and every uncached load, status load or FENCE.I,
       moves at the end of C to the miss register (to the replay queue for
       P5). The requests in A and R move to the replay queue in program
       order, and ``lsu_hold`` is set. The request accepted in that cycle is
       queued behind them.
     - pipeline model
   * - P5
     - C
     - If the youngest older matching entry does not cover every byte that
       the load needs and another older entry matches, the load is replayed
       once the buffer's head pointer equals its tail.
     - pipeline model
   * - P6
     - any
     - The head entry starts its bus write only when no unresolved request
       (in A, R, C, the miss register or the replay queue) has a tail equal
       to the head pointer, and no line fill is between its request and its
       install. The miss register has priority on the port.
     - pipeline model
   * - P7
     - after ``write_done``
     - The head entry checks the tag and, on a hit, merges and writes its
       word. It is freed after that write.
     - pipeline model
   * - P8
     - miss register
     - An uncached load, status load or FENCE.I waits until the head pointer
       equals its tail. The uncached load then reads the bus, the status load
       reads the status unit, and FENCE.I runs the I-cache invalidation. Each
       returns through S.
     - pipeline model
   * - P9
     - after the miss register frees
     - The replay queue sends one request per cycle into A, in order. A
       queued store waits for a free entry and a P5 load for its tail.
       ``lsu_hold`` is high while the miss register is busy, the queue is not
       empty or the buffer is full.
     - pipeline model

Errors, the scrubber and the uncached range follow the rules listed below.

.. list-table:: Error and range rules
   :header-rows: 1
   :widths: 6 76 18

   * - Rule
     - Action
     - Decided by
   * - E1
     - A correctable word is corrected in C for the access and is not written
       back. The scrub slot reads a word in a cycle in which A, a fill install
       and a drain write leave the arrays free, and writes the corrected word
       in a later free cycle only if no other write reached that set in
       between. It does not start while the miss register is busy.
     - pipeline model
   * - E2
     - An uncorrectable word seen by a load makes the miss register
       invalidate that way before the fill is requested.
     - pipeline model
   * - E3
     - A fill with any uncorrectable half-word is not installed. A load whose
       own word is uncorrectable returns zero with ``load_return_error``. The
       error is imprecise, and younger requests already accepted complete
       normally.
     - pipeline model
   * - U1
     - Uncached stores drain like cached ones. Their drain also updates a
       cached copy of the same word, and cached loads forward from them, so
       the two ranges stay coherent.
     - pipeline model

The rules of the request port between the LSU and the memory controller are
listed below.

.. list-table:: Memory port rules
   :header-rows: 1
   :widths: 6 76 18

   * - Rule
     - Action
     - Decided by
   * - M1
     - The LSU has at most one request outstanding. A request that is
       presented stays until it is taken.
     - message model
   * - M2
     - A drained store writes the D-cache only after its ``write_done``, and
       not at all when ``write_error`` comes with it. The store is then lost,
       ``store_error`` is pulsed with the entry's address, and cache and
       memory still agree.
     - message model
   * - M3
     - The I-cache discards a line fill that was outstanding when
       ``icache_invalidate`` arrived.
     - message model

The outcome of an uncorrectable bus read for each kind of access is that of
*Gomera-LSU interface specification*, section 3.3. A fetch of a bad word
takes a precise instruction access fault (mcause 1) when it reaches execute.

Each counterexample that the models found on the rules as first planned is
listed below with the rule that removed it and the bench run that repeats it.

.. list-table:: Model counterexamples
   :header-rows: 1
   :widths: 44 12 16 28

   * - Case
     - Rule
     - Model
     - Bench run
   * - load needing bytes of two buffered stores
     - P5
     - pipeline
     - ``test=ordering``
   * - replayed load forwarding from a younger store
     - P1, P2
     - pipeline
     - ``test=ordering``
   * - store behind an uncached load entered twice
     - P1
     - pipeline
     - ``test=ordering``
   * - queued uncached load overtaken by a younger store
     - P6
     - pipeline
     - ``test=ordering``
   * - uncached load waiting for an empty buffer, deadlock
     - P8
     - pipeline
     - ``test=ordering``
   * - store error after the cache write
     - M2
     - message
     - none, since an address parity error cannot be made from the pins
   * - I-cache fill across FENCE.I
     - M3
     - message
     - ``test=ordering``

The pipeline model also finds R3, R4, R5 and R11 of *Gomera-LSU design
review* again when their fixes are taken back.

4.4 Store path protection
-------------------------

Shared logic after the voter is not voted, so the store path carries its own
code. Store data gets its 7 check bits, and the address and strobes get
parity, at the voter output. They stay with the store through the buffer, the
merge and the memory controller. Forwarded words are copied out of the buffer
in cycle R, so a freed entry can be reused at once, and pass the corrector in
cycle C beside the two cache ways. Drained words pass it before they are
written. The memory controller corrects the word before it encodes each
half-word, and drops a write whose parity fails, which is reported as a store
error.

4.5 Fetch path and lane
-----------------------

The fetch path has the same five stages without the store buffer, and a fetch
hit also takes exactly 5 cycles. The lane predicts the next sequential address,
and a taken branch or jump restarts fetch from the execute stage.

The lane is an in-order pipeline with fetch, decode, execute, memory and
writeback stages. Its memory stage is cycle V of a data request, and its fetch
stage is cycle V of a fetch. Load results arrive through a second register-file
write port, and a scoreboard stalls any instruction that reads or writes a
register whose load is still in flight. The lane's clock gate sits inside the
lane and stops the pipeline on a stall. The load and fetch return registers,
the scoreboard and the cycle counter stay on the ungated clock, so a return is
never lost and ``mcycle`` counts every cycle.

The lane holds the CSRs mstatus, mie, mip, mtvec, mscratch, mepc, mcause,
mtval, misa, mhartid and the cycle and instret counters. It traps on the cases
of *Gomera-LSU unit interfaces*, section 5, and takes one external interrupt
from the status unit. FENCE.I drains the store buffer and invalidates the
instruction cache. Every lane register has a reset value, so the three lanes
agree from the first cycle.

4.6 Lane boundary
-----------------

Each path that crosses the lane boundary is split between the lane and the
top. The shares of the 7.5 ns period are listed below.

=================================================  =========  ==========
Ports                                              Top share  Lane share
=================================================  =========  ==========
Fetch and data requests, state read data           70%        30%
Fetch and load returns                             70%        30%
Stall, resync, state writes, fault injection, irq  40%        60%
Scan enable, scan in and out                       50%        50%
=================================================  =========  ==========

Requests and state words leave lane registers, and the top's share covers the
wire to the voter under lane 1, the majority and the check-bit code. The top's
share of a return covers the work of cycle S, and the lane only registers it.
The lane's share of the control inputs covers the stall clock gate enable and
the register-file write decode.

5. Voter and resync
===================

5.1 Vote
--------

The voter takes the bitwise majority of every field of both request buses
(valid, write, address, store data, byte strobes, size, sign and fence flags).
A lane whose request differs from the vote in any field is flagged.

5.2 Sequence
------------

The resync sequence is that of *Gomera-LSU unit interfaces*, section 2. A
difference in the valid, write or fence bits is flagged at the end of V, and a
difference in any other field one cycle later, from one compare bit per byte
registered in V. In the cycle after the flag (the flush cycle) every lane
discards each instruction in its memory, execute, decode and fetch
stages and every fetch in flight. The instruction voted in V is then in
writeback and completes, and its voted request goes on normally because the
majority is correct.

The resume PC of each lane is the architectural next PC of the last
instruction that left its memory stage. That is the branch or jump target,
the trap vector, or the sequential address. A taken branch still in execute
is discarded with its target, so it cannot steer the resume.

The sequence never waits for the bus. The flush discards every instruction that
has not left the memory stage, so no instruction left in the pipeline can hold
the copy while it waits for the bus. Loads already accepted stay in the LSU and
return to all three lanes, and buffered stores and fills go on during the copy.

The copy reads the 16 state word pairs from all three lanes, votes them
bitwise and writes them back to all three. The word map is that of
*Gomera-LSU unit interfaces*, section 2.2. Two write rules keep it safe
against loads that return during the copy:

* The voter clears the write mask of every register whose voted scoreboard
  bit is set, because the load's return writes the same value to all three
  lanes.
* The lane writes the scoreboard word as the AND of the written value and its
  own current bits, after any return in the same cycle. A return during the
  copy therefore clears its bit for good, and no register is left pending.

Two or more lanes flagged in one vote cannot be corrected. The voter then
raises ``lockstep_fatal`` and holds the lanes until the core reset, and the
status unit raises ``error_flag``.

5.3 Length
----------

The sequence has a fixed length, because it waits for nothing outside the
voter. Its cycles are listed below, counted from the vote in which the lane
disagreed.

=========  ==================================================
Cycle      Step
=========  ==================================================
0          vote with the disagreement, flag registered
1          flush
2 to 17    read of pairs 0 to 15, one pair per cycle
18, 19     vote and write of the last pair
20         ``resync_done``, fetch restarts from the resume PC
=========  ==================================================

The table counts from an early flag. A late flag adds one cycle, so the
sequence takes 21 or 22 cycles against the limit of 40, at every store-buffer
depth and bus load. From cycle 20 the three lanes hold the same state and fetch
the same address, so lockstep is restored there. The first fetch is an ordinary
one. On a hit its instruction reaches execute about 6 cycles later, and on a
miss it waits for its line fill like any other fetch.

5.4 Errors
----------

An uncorrectable bus error on a load is imprecise. The load writes zero to its
register, the status unit records its address, counts it and raises
``error_flag`` (and ``irq`` if enabled), and younger accesses complete. A load
that returns during a resync therefore never needs a precise trap that the
flush would have to undo.

5.5 Fault injection
-------------------

An SPI register flips one chosen bit of a chosen lane's fetch PC or of one of
its registers x1 to x15, and a check-bit mask corrupts the next write to a
chosen memory. The registers are those of *Gomera-LSU interface
specification*, section 4.2. They are product features for in-orbit
self-test, and they also let the testbench reach the resync and EDAC paths
from the pins.

6. Address map and bus
======================

The address map is given in *Gomera-LSU interface specification*, section 2,
and the bus cycles and accesses in its section 3. The 1 MiB range holds 512 Ki
half-words, so the bus address has 19 bits (byte address bits 19 to 1). A word
store is two bus writes, and a byte store is a read-modify-write of its
half-word, because the 6 check bits cover 16 bits.

The bus runs at CLK/3 (44.3 MHz), and the forwarded clock ``mem_clk`` leaves on
its own pad. The bus outputs are launched one CLK cycle after ``mem_clk`` rises
and are sampled by the memory at the next ``mem_clk`` rising edge. Read data is
captured by the CLK edge that coincides with the next ``mem_clk`` rising edge
after the one at which the memory sampled the read. Both are multicycle paths
qualified by the divider's enables, and the testbench asserts the phase of
each.

The SPI port runs in mode 0. ``spi_miso`` is launched on the SCK rising edge at
which the host samples the previous bit. The host changes ``spi_mosi`` after an
SCK falling edge, and ``spi_cs_n`` falls at least 50 ns before the first rising
edge. Both input budgets are therefore counted from the falling edge, and the
SDC sets them with ``-clock_fall``.

The port budgets at the pins follow from these edges, as listed below.

==============  =========  ==========  ==============
Path            Window     Outside     Left for chip
==============  =========  ==========  ==============
Bus outputs     15.0 ns    10.0 ns     5.0 ns
Bus read data   22.5 ns    12.0 ns     10.5 ns
MISO            100 ns     45 ns       55 ns
MOSI, CS        50 ns      40 ns       10 ns
==============  =========  ==========  ==============

The bus output window is the 15 ns from the launch to the next sampling edge.
Data and ``mem_clk`` leave through the same 30 mA pads into the same 10 pF, so
the pad delay of about 4.1 ns at the slow corner (kit Liberty) cancels except
for its derate. The read window is the bus period, from the edge at which the
memory sees the read to the capturing edge. The memory launches from the
``mem_clk`` pin, so the 10.5 ns left must also carry the ``mem_clk`` output pad
delay. A falling-edge launch of MISO would leave 5 ns, less than its pad
alone. The MOSI window is the half period from the host's falling edge to the
capturing rising edge.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks and their periods in each mode are listed below. These names are
used in the SDC and in the locked limits.

===========  ==================================  ========  =========  ========
Clock        Source                              func      shift      mbist
===========  ==================================  ========  =========  ========
``clk``      pad ``clk``                         7.5 ns    40 ns      7.5 ns
``mem_clk``  CLK/3, generated on port            22.5 ns   held low   22.5 ns
             ``mem_clk``
``sck``      pad ``spi_sck``, asynchronous       100 ns    muxed to   100 ns
                                                           ``clk``
===========  ==================================  ========  =========  ========

Setup uncertainty is 225 ps and hold uncertainty 50 ps on every clock.
Derates are 5% early and late on cells and nets. Every output drives 10 pF in
every mode.

The modes are set at the pins and in the registers as listed below.

========  =============  ===========  ==========================================
Mode      ``test_mode``  ``scan_en``  State
========  =============  ===========  ==========================================
func      0              0            application
shift     1              1            scan chains shift on ``clk``
mbist     0              0            ``CORE_HOLD`` set, MBIST running on ``clk``
========  =============  ===========  ==========================================

7.2 Corners
-----------

The timing corners are listed below.

=================  ===============  =====================================
Corner             Use              SRAM view
=================  ===============  =====================================
slow_1p08V_125C    setup and hold   slow_1p08V_125C
typ_1p20V_25C      power            typ_1p20V_25C
fast_1p32V_m40C    hold             fast_1p32V_m55C
=================  ===============  =====================================

7.3 Resets
----------

The pin reset ``rst_n`` is asynchronous and is synchronized per clock domain.
It is asserted asynchronously and released synchronously. The CLK-domain
reset clears the lanes, caches and controllers and then clears all tags in
256 cycles before the first fetch. The core reset (``CORE_HOLD``) clears the
lanes, caches, LSU and memory controller only.

In the SCK domain, ``spi_cs_n`` high clears only the bit counter and the shift
register. The request toggle, the held command and data, and the CLK-side
toggle tracker are cleared only by the chip reset, on both sides together, so
the end of a frame never looks like a new request. SPI accesses to CLK-domain
registers are refused while the CLK domain is in reset.

What each reset clears, and its minimum length, are given in *Gomera-LSU
interface specification*, section 6.

7.3.1 Registers and reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Every flop of both levels has an asynchronous clear. A flop behind a clock
gate must also be clocked while its reset is asserted, so every gate is
opened by the reset through its test enable. The clear then also acts in a
simulation that starts with the reset already asserted, where it gives no
edge. ``make reset-reach`` checks this rule on the netlists.

The storage of the chip and what the chip reset does to it are listed below.
The core reset acts in the same way on the lanes, caches, LSU and memory
controller.

.. list-table:: Storage under the chip reset
   :header-rows: 1

   * - Storage
     - Chip reset
     - Clock during reset
   * - Lane pipeline stages (decode to writeback, ``data_valid``)
     - cleared
     - stall gate, opened by reset
   * - Lane register file, x1 to x15
     - cleared to zero
     - one gate for each register, opened by reset
   * - Lane fetch, load tracking, CSRs and state read register
     - cleared
     - ``clk``
   * - I-cache and LSU read registers at the macro outputs
     - cleared
     - read gate, opened by reset
   * - Store buffer entries
     - cleared
     - entry gate, opened by reset
   * - Voter, LSU control, store buffer valid bits, memory controller,
       status registers, MBIST
     - cleared
     - ``clk``
   * - SPI held command and data, request and acknowledge toggles
     - cleared
     - ``sck`` and ``clk``
   * - SPI shift register and edge counter
     - left, cleared by ``spi_cs_n`` high
     - ``sck``
   * - I-cache and D-cache tags (SRAM)
     - left, cleared by the tag sweep of 256 cycles after reset
     - none
   * - I-cache and D-cache data (SRAM)
     - left
     - none
   * - External SRAM and PROM
     - left
     - none

7.4 Crossings and clock gates
-----------------------------

Each crossing between ``sck`` and ``clk`` uses a request toggle through a
two-stage synchronizer, with the data held stable, and is listed as a crossing
in the sign-off configuration. ``rst_n`` enters through the reset
synchronizers only.

Every clock gate is one wrapper around sg13g2_slgcp_1, forced on by
``scan_en`` and by its reset. Gates sit inside each lane for stalls, on each
store-buffer entry and on the cache read registers.

8. Test
=======

8.1 Scan
--------

There are four scan chains, each about a quarter of the flops, as listed below.

=====  ======================================  ===============  ===============
Chain  Content                                 Scan in          Scan out
=====  ======================================  ===============  ===============
0      lane 0 chain, then top flops            ``mem_data[0]``  ``mem_data[4]``
1      lane 1 chain, then top flops            ``mem_data[1]``  ``mem_data[5]``
2      lane 2 chain, then top flops            ``mem_data[2]``  ``mem_data[6]``
3      top flops only                          ``mem_data[3]``  ``mem_data[7]``
=====  ======================================  ===============  ===============

The chains shift at 25 MHz on ``clk`` with ``test_mode`` and ``scan_en``
high. The share of top flops on each chain is set by the flow to balance the
four lengths.

8.2 Memory BIST
---------------

MBIST is started and read over SPI while the core is held. It runs March C-
with a solid and a checkerboard background on all eight macros in parallel,
through their BIST ports only, and reports pass or fail per macro.

March C- makes 10 accesses per word, so one background takes 10 x 256 = 2,560
cycles and both take 5,120. With the turnaround of each March element the run
is about 5,200 cycles (39 us), against the 50,000 allowed and the bound of
6,000 in *Gomera-LSU interface specification*, section 4.3. Releasing the hold
restarts the core through its reset and tag initialization.

9. Pads and floorplan
=====================

9.1 Pads
--------

There are 68 pads, 17 per side, as counted below.

=======  ======  ===========  =========  =====
Side     Signal  vdd and vss  iovdd and  Total
                              iovss
=======  ======  ===========  =========  =====
North    9       4            4          17
West     11      2            4          17
East     17      0            0          17
South    17      0            0          17
Total    54      6            8          68
=======  ======  ===========  =========  =====

The pad order, as placed by the chip top ``gomera``, is listed below.

.. list-table:: Pad order
   :header-rows: 1
   :widths: 20 80

   * - Side
     - Pads
   * - North, west to east
     - ``clk`` (north-west corner slot), vss, vdd, iovss, iovdd, ``rst_n``,
       ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``error_flag``,
       ``test_mode``, ``scan_en``, iovdd, iovss, vdd, vss
   * - West, north to south
     - ``mem_clk``, iovdd, iovss, ``mem_ce_n``, ``mem_oe_n``, ``mem_we_n``,
       vdd, vss, ``mem_addr[18]``, ``mem_addr[17]``, iovdd, iovss,
       ``mem_check[5]`` to ``mem_check[1]``
   * - East, north to south
     - ``mem_addr[16]`` to ``mem_addr[0]``
   * - South, west to east
     - ``mem_data[15]`` to ``mem_data[0]``, ``mem_check[0]``

Inputs use sg13g2_IOPadIn, outputs sg13g2_IOPadOut30mA and the bus data and
check bits sg13g2_IOPadInOut30mA.

9.2 Die size
------------

The die is square. The core outline follows from 53% utilization, counting
the synthesized standard cells of all levels (without the buffers that the
flow removes after synthesis) and the SRAMs. The core side is rounded up to
whole steps of 30.24 um (63 sites by 8 rows), and the margin around it holds
the seal ring offset and bond pads (140 um), the pad cells (180 um) and 60 um
for the core ring and pad routes, rounded up to whole rows. The derivation
from the synthesis of the frozen RTL (run C6) is listed below.

=================================================  ==============
Item                                               Value
=================================================  ==============
Top-level standard cells                           389,764 um2
Lane standard cells, 3 x 219,308 um2               657,924 um2
SRAM macros                                        567,768 um2
Sum                                                1,615,456 um2
Core area at 53%                                   3,048,030 um2
Core side, square root                             1,745.86 um
Core side, rounded up to 58 x 30.24 um             1,753.92 um
Margin per side, 101 rows of 3.78 um               381.78 um
Die side, 1,753.92 + 2 x 381.78                    2,517.48 um
Die area                                           6,337,706 um2
Core area                                          3,076,235 um2
Utilization of the rounded core                    52.5%
=================================================  ==============

The die is larger than the planned 2,300 um because the lane and the LSU
synthesize to about twice their planned size. The row of pads between the
corner cells is 2,517.48 - 2 x 320 = 1,877 um long per side, and the 17 pads
take 17 x 80 = 1,360 um of it.

9.3 Floorplan
-------------

The floorplan follows the data flow, from the lanes at the north edge to the
data cache at the south edge. Its vertical stack is listed below from north to
south, with the heights that must fit the core.

.. list-table:: Floorplan stack
   :header-rows: 1
   :widths: 16 68 16

   * - Band
     - Content
     - Height (um)
   * - Lanes
     - three lanes of about 470 x 530 um, 25 um apart, request and response
       pins on their south edges
     - 530
   * - Voter channel
     - voter centred under lane 1, SPI and clock-reset logic under the north
       control pads
     - 130
   * - I-cache
     - ``u_icache_data_b0``, ``_b1``, pins down, facing the tag row across the
       I-cache channel
     - 119 + 120
   * - Tags
     - ``u_icache_tag`` and ``u_dcache_tag``, pins up
     - 119
   * - D-cache
     - way 0 row (pins down), LSU channel, way 1 row (pins up) against the
       south core edge
     - 119 + 150 + 119
   * - Halos
     - between rows that stand back to back, and at the core edges
     - about 100

With the lane outline of 520.32 x 740.88 um from its synthesis, the fixed
part of the stack (lanes, four SRAM rows, edge halos and the back-to-back
gap) is 1,256 um, which leaves 498 um of the 1,753.92 um core for the three
channels. The channels are widened in proportion to their minimum heights, so
the stack fits the 53% outline.

The macro orientations follow from the pins, which lie on the lower edge of
the unrotated macro. Rows with pins down are placed R0, and rows with pins up
are mirrored about the x axis (MX). No macro is turned by 90 degrees.

The lane row is 3 x 520.32 + 2 x 25 = 1,611 um wide. The two macros of each
SRAM row stand 90 um apart, so that nets from the I-cache and the LSU can
cross the rows towards the lanes on Metal2 and Metal4, since global routing
finds no vertical layer over an SRAM. The data rows are then
2 x 596.48 + 90 = 1,283 um wide and the tag row 416.64 + 784.48 + 90 =
1,291 um, so about 450 um of width beside the macro rows holds the memory
controller and the routes to the east and west bus pads. Both ways of a data cache bank meet in
the LSU channel. The D-cache tag pins face the I-cache channel, so the tag
read registers, the tag correction and the compare sit there, and only the
way hits cross the way 0 row to the LSU channel in cycle C.

Macros are placed by script, by query on their instance names, and the
floorplan is checked against the core outline at every change.

10. Clock tree
==============

The CLK pad is in the north-west corner slot, about 1.6 mm Manhattan from the
centre of the core (estimate). A buffered trunk on Metal5, with double width
and double spacing, takes the clock to the centre of the sinks. From there a
balanced tree feeds the lane clock pins, the eight SRAM clock nets and the top
registers. The lanes' own tree latency is taken from their timing views, and
the top tree drives their pins that much earlier.

The tree limits are listed below. Both are measured flat, over every register
and every one of the 16 SRAM clock pins (``A_CLK`` and ``A_BIST_CLK`` of eight
macros) at every level, by the project's own script.

====================================  ========
Limit                                 Value
====================================  ========
Insertion delay from the ``clk`` pad  3.5 ns
Skew                                  0.6 ns
====================================  ========

The SRAMs' input hold times are larger at the slow corner than at the fast
one, and exceed the clock-to-output of the flops that drive them by about
0.6 ns with ideal clocks. Their clock pins are therefore aimed at the early
end of the skew window, and hold delay cells are budgeted in the pin channels.

The tree builder balances macro clock pins coarsely, so both kinds are set on
the built tree before timing repair. Each lane clock pin is fed from a new
buffer on an earlier level of the tree, with small buffers after it, so that
the lane's flops (its pin arrival plus the mean of its own minimum and
maximum insertion from its slow view) land on the mean arrival of the top
registers. Each SRAM clock pin gets delay cells until it arrives 0.3 ns before
that mean.

11. Power grid
==============

The grid is built by layer, as listed below. Metal1, Metal3, Metal5 and
TopMetal2 run horizontally in the kit, and Metal2, Metal4 and TopMetal1
vertically.

==========  ===========================================================
Layer       Use
==========  ===========================================================
Metal1      standard-cell rails, top and lane
Metal5      straps over the SRAMs, crossing the macros' Metal4 supply pins
TopMetal1   vertical straps over the core, the lane's supply pins
TopMetal2   core ring and horizontal straps over the core
==========  ===========================================================

The SRAMs block Metal1 to Metal4, so the grid over them runs on Metal5 and
TopMetal1. The macro supply pins ``VDD!`` and ``VDDARRAY!`` join ``vdd``, and
``VSS!`` joins ``vss``. Each lane's Metal1 rails rise by via stacks to its
vertical TopMetal1 straps, since Metal1 and Metal5 run in the same direction.
The lane's signals use Metal2 to Metal5, and the top joins its straps from
TopMetal2 only, so top signals route around the lanes.

Two TopMetal2 lines must be at least 5 um apart where one of them is wider than
5 um and they run side by side for more than 50 um (rule TM2.bR). This holds
for the ring and the straps too, and the project's own script measures it on
the final layout.

Static IR drop is within 3% per rail, shared as 2% at the top and 1% inside
the lane, because the drops of the two levels add. The three core supply pairs
are on the north and west sides only, so the south-east corner is the
farthest point of the grid.

12. Sign-off
============

12.1 Levels
-----------

The sign-off levels are listed below. Their limits are locked in
``signoff/gomera.limits.toml`` and ``signoff/gomera_lane.limits.toml``.

============  ========================================  ========  ==============
Level         Content                                   IR share  Modes
============  ========================================  ========  ==============
gomera        chip with pad ring, seal ring and fill    2%        func, shift,
                                                                  mbist
gomera_lane   lane partition                            1%        func, shift
============  ========================================  ========  ==============

The testbench is the chip's own, and it tests the lane where it stands, in all
three copies. The design is signed off when sign-off passes at both levels in
every mode, and the MBIST and scan-shift simulations pass on the final
netlist.

12.2 Throughput goal
--------------------

The goal holds ``hit_loads_per_kcycle`` (sign-off figure
``bench_hit_loads_per_kcycle``) at 995 or more. The figure is
1000 x L / W, where L is the number of voted loads in a straight run of at
least 400 independent loads that hit, with both caches warm, and W is the
number of CLK cycles that the testbench counts between the bus writes of two
marker stores, one just before the run and one just after it.

With no stall the markers and loads leave the memory stage one per cycle, so
W is L + 1. At 401 loads that gives 1000 x 401 / 402 = 997.5, and a single
miss (4 bus beats, at least 12 cycles) takes the figure below 970.

Two rules keep the count at L + 1 in every run without a stall:

* L + 1 is a multiple of 3. The bus writes start only at bus cycle
  boundaries, and a window of whole bus cycles is then counted the same in
  every phase. Otherwise the count moves by up to 2 cycles.
* The two markers are stores of the same kind, and each follows a load
  directly. Both then wait for an older load under rule P6, and reach the
  bus with the same delay after they leave the memory stage.

The testbench also reads ``mcycle`` just before the first marker and just after
the second. The difference must exceed its own count by exactly the two
instructions outside the window, and the run fails otherwise. A counter that
stopped during stalls would show a figure near 997.5 where the true one is
about 950.

13. RTL freeze
==============

The RTL is frozen at commit df273b5. That commit made the SEC-DED column
functions read the same in every tool, after the gate-level runs of the chip
had failed on it, and the lane's last change (the fill PC increment in
carry-select blocks, aeb6bde) came from the lane's first sign-off run. After
the freeze, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message.

The changes made after the freeze are listed below. Each answers a path
group of the lane's setup miss in run L6 (slow corner, sign-off's
extraction), except the last, which answers the gate-level runs of run C6.
None changes a cycle count of the pipeline or of the resync
sequence.

=======  ==========================================  ===============================
Commit   Change                                      Reason (run L6 path group)
=======  ==========================================  ===============================
f546f3c  The fill PC register holds an all-ones      fill PC and decode PC from the
         flag for each 6-bit block, and the carry    step flag, 16 endpoints,
         into a block comes from those flags.        -1.569 ns
d9148e2  Decode forms the sequential PC with the     fetch address, data address
         same registered-carry increment, and the    and next PC from
         execute PC register holds the address of    ``execute_pc``, 49 endpoints,
         the next instruction.                       -0.843 ns
f0107f2  The all-ones flags of a CSR write to a      CSR counter carries from the
         counter are formed from the counter half    CSR index, 3 endpoints,
         and the operand, not from the read select.  -0.632 ns
09e15c3  A register flip is written through the      register file from the
         return port in the first cycle after its    fault-injection select, 134
         request in which no load returns, with a    endpoints, -0.799 ns
         one-hot registered target.
054efcb  Every clock gate opens during reset, the    gate-level runs of run C6, in
         register file's too (its test enable is     which the gated registers
         ORed with the inverted reset).              stayed unknown after reset
=======  ==========================================  ===============================

A register flip may now wait behind load returns, where it could formerly
also take the writeback port. It still lands on the value that the register
takes in its cycle.
