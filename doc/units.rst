===============================
Gomera-LSU unit interfaces
===============================

This document fixes the signals and handshakes between the units inside
``gomera_core``. The port lists themselves are those of ``rtl/gomera_core.v``.
Every unit runs on ``clk`` unless stated otherwise, and every reset named
``rst_n`` is active low, asserted asynchronously and released synchronously
to ``clk``. All units except the status unit, the SPI port and the memory BIST
run on the core reset ``core_rst_n``.

1. Lane requests and the voter
==============================

1.1 Request cycle
-----------------

Each lane presents its requests from registers. The voter's cycle V is the
lane's memory stage for data requests and the fetch stage for fetch requests.
A request is accepted at the end of every cycle in which its ``valid`` is
high and ``lane_stall`` is low. No request is accepted while ``lane_stall``
is high, and the lane's gated pipeline does not advance at the end of that
cycle. Both sides use the same signal, so a request is never lost or taken
twice.

``lane_stall`` is the OR of ``lsu_hold``, ``icache_hold`` and the resync
sequencer's own hold. Each of these is a flip-flop output. A unit that raises
its hold must still accept the request that was in V during the cycle in
which it decided to hold, and every request already past V.

The table below lists the data request fields. The voter takes the bitwise
majority of each field of the three lanes.

.. list-table:: Data request fields
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``data_valid``
     - 1
     - request present
   * - ``data_write``
     - 1
     - store (1) or load (0)
   * - ``data_addr``
     - 32
     - byte address, aligned to the size
   * - ``data_wdata``
     - 32
     - store data, already shifted to its byte lanes
   * - ``data_strb``
     - 4
     - byte strobes of a store, and the bytes a load needs
   * - ``data_size``
     - 2
     - 0 byte, 1 half-word, 2 word
   * - ``data_signed``
     - 1
     - sign-extend the load result
   * - ``data_fence``
     - 1
     - FENCE.I request (write and strobes are zero)

A lane never sends a misaligned request or one outside the address map. It
traps on those itself (section 5).

1.2 Voted request
-----------------

The voter registers the voted request at the end of V. The voted data request
also carries ``data_check``, the 7 SEC-DED check bits of ``data_wdata`` (the
(39,32) code of section 6), and ``data_parity``, the even parity over
``data_addr``, ``data_strb``, ``data_write`` and ``data_size``. Both are
computed from the voted value before its register, so that a single upset in
the unvoted store path after the voter is always detected.

1.3 Returns
-----------

Fetch returns and load returns are broadcast to all three lanes. Each
accepted fetch request gets exactly one fetch return, and each accepted load
or fence gets exactly one load return, in the order of acceptance. Stores get
no return. A return can arrive in any cycle, including cycles with
``lane_stall`` high, and the lane must take it (its return registers,
scoreboard and cycle counter are on the ungated clock).

A load hit returns exactly 5 cycles after the lane's request register was
loaded: V, A, R, C, S, with the lane's return register written at the end of
S. A fetch hit takes the same 5 cycles.

``load_return_error`` marks a load whose data could not be corrected. The
data is then zero, and the lane writes the zero to its register. The error is
imprecise and is reported by the status unit (section 4). ``fetch_return_error``
marks an instruction that could not be corrected, and the lane takes a precise
instruction access fault (mcause 1) when that instruction reaches execute.
The lane pulses ``fetch_fault`` in the cycle after that fault leaves its
memory stage, and never for a fetch outside the cached range. The voter
registers the majority of the three pulses for the status unit and flags a
lane whose pulse differs in any cycle.

2. Resync and the state port
============================

2.1 Sequence
------------

A lane whose request differs from the vote in any field is flagged. A
difference in ``fetch_valid``, ``data_valid``, ``data_write`` or
``data_fence`` gives an early flag in V, registered at the end of V. These
fields decide whether a lane records a pending load, and the copy can repair
only one such record that differs. A difference in any other field gives a
late flag. In V each lane's difference is reduced to one bit per byte of both
addresses and the store data, plus one bit for sign, strobes and size, and
these bits are registered. The lane is flagged from them in V+1, and the flag
is registered at the end of V+1. The request in V+1 is still accepted, like
every request in a cycle with ``lane_stall`` low. The other fields count only
when the voted ``valid`` of their request is set and the request was accepted.

In the cycle after a registered flag (the flush cycle) the voter asserts
``resync_flush`` for one cycle and ``resync_hold`` until the copy ends, and
ignores every lane request while either is high.

In the flush cycle each lane discards every instruction in its memory,
execute, decode and fetch stages and every fetch still in flight. The last
instruction that left the memory stage is in writeback and completes. Its
voted request proceeds normally, because the majority is correct. The resume
PC of each lane is the architectural next PC of that instruction: the branch
or jump target, the trap vector or the sequential address. Loads already
accepted stay in the LSU and return to all three lanes.

The copy then reads 16 word pairs from all three lanes, votes them bitwise and
writes them back to all three.

The cases that are not corrected are listed below. In each the voter raises
``lockstep_fatal``, holds the lanes until the core reset and never pulses
``resync_done``, and the status unit raises ``error_flag``.

* Two or more lanes flagged in one cycle. An early flag of one vote and a late
  flag of the vote before it count together. After a late flag the request in
  V+1 has been accepted as well.
* A late flag in the flush cycle for a lane other than the one being rebuilt.
  Its request was accepted, so the vote of two faulty lanes may have reached
  the LSU.

2.2 State port timing
---------------------

The voter drives ``state_read_index`` from a register in cycle k. Each lane
registers the selected pair at the end of k on ``state_read_data`` (word
``2i`` in bits [31:0], word ``2i+1`` in bits [63:32]). The voter votes in
cycle k+1 and registers ``state_write_*`` at the end of k+1. Each lane writes
the words whose ``state_write_mask`` bit is set at the end of k+2.

The word map is listed below.

.. list-table:: State words
   :header-rows: 1

   * - Word
     - Content
     - Write rule
   * - 0
     - load scoreboard, bit r set while a load to xr is pending, bit 20 set
       while an accepted FENCE.I waits for its return, and bits [24:21]
       holding the pending FIFO entry count
     - the lane writes the AND of the written value and its current bits,
       after any return in the same cycle, and sets its FENCE.I record and
       wait to bit 20. A lane whose count at the read was above bits [24:21]
       drops its FIFO tail entry, and one whose count was below appends the
       missing entry. A lane with the voted count whose tail entry the vote
       clears, or which lacks a bit that the vote sets, replaces its tail
       entry.
   * - 1 to 15
     - x1 to x15
     - the voter clears the mask bit of a register whose voted scoreboard bit
       is set, because its return writes all three lanes
   * - 16
     - resume PC
     - plain
   * - 17 to 23
     - mstatus, mie, mtvec, mscratch, mepc, mcause, mtval
     - plain
   * - 24, 25
     - mcycle low and high
     - the lane loads the written 64-bit value plus 3, the cycles from read to
       write
   * - 26, 27
     - minstret low and high
     - plain (nothing retires during the copy)
   * - 28 to 31
     - zero
     - ignored

The voter reads pair 0 first and keeps the voted scoreboard for the rest of
the copy. After the last write, ``resync_hold`` falls and all three lanes
resume fetch from the voted resume PC. ``resync_done`` pulses for one cycle, 19
cycles after the flush cycle. Counted from V, the sequence takes 21 cycles for
an early flag and 22 for a late one, and must never exceed 40.

2.3 Fault injection
-------------------

``inject_enable[k]`` pulses for one cycle to flip bit ``inject_bit`` of lane
k's target: ``inject_target`` 0 is the lane's fetch PC, 1 to 15 are x1 to
x15, and 16 to 31 flip nothing. The PC flip happens at the end of that cycle
whatever the stall. A register flip is written through the return port in
the first cycle after its request in which no load returns, and lands on the
value that the register holds in that cycle.

3. Caches and memories
======================

3.1 SRAM wrappers
-----------------

Each macro sits behind ``gomera_sram_256x48``, ``gomera_sram_256x64`` or
``gomera_sram_256x32``. The wrapper ports are ``enable``, ``write``,
``addr``, ``wdata`` and ``rdata`` for the function, and ``bist_enable``,
``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr`` and ``bist_wdata`` for
the macro's own BIST port. A read (``enable`` high, ``write`` low) shows its
data on ``rdata`` after the next clock edge, and ``rdata`` holds it until the
next read. A write writes every bit. The wrapper ties ``A_DLY`` high, the bit
masks to all ones, and drives ``A_BIST_CLK`` from the same net as ``A_CLK``.
Unused upper bits of a macro are written as zero and not read.

3.2 Word and tag formats
------------------------

The formats are listed below. Check bits are those of the codes in section 6.

.. list-table:: Stored words
   :header-rows: 1

   * - Memory
     - Bits
     - Content
   * - D-cache and I-cache data
     - [31:0], [38:32]
     - data word, (39,32) check bits
   * - D-cache tag
     - [20:0], [21], [42:22], [43], [44], [51:45]
     - way 0 tag, way 0 valid, way 1 tag, way 1 valid, not-last-filled way,
       (52,45) check bits
   * - I-cache tag
     - [20:0], [21], [27:22]
     - tag, valid, (28,22) check bits

A tag is address bits [31:11], the set is bits [10:3] and the bank (word in
line) is bit 2.

3.3 Memory controller requests
------------------------------

The LSU and the I-cache each have a request port on ``gomera_memctl``. The
order between the two ports is free. On each port, requests are served one at
a time and answered in order. A request is taken in a cycle with ``valid`` and
``ready`` both high.

.. list-table:: LSU request kinds
   :header-rows: 1

   * - ``kind``
     - Request
     - Answer
   * - 0
     - line fill: 4 half-word reads from the 8-byte line of ``addr``, lowest
       address first
     - ``lsu_response_valid`` with the line in ``data`` ([15:0] at the lowest
       address) and a bit per half-word in ``error``
   * - 1
     - uncached read of the half-words that ``strb`` covers
     - ``lsu_response_valid`` with the word in ``data[31:0]``, the bytes
       outside ``strb`` zero
   * - 2
     - write of the bytes that ``strb`` covers; a half-word with both bytes
       set is written, one with a single byte is read, merged and written
     - ``lsu_write_done``, or ``lsu_write_error`` with ``lsu_write_done`` when
       a merge read was uncorrectable and that half-word was left unwritten

The write data arrives with its 7 check bits and the address and strobes with
their parity. The controller corrects the word before encoding each half-word
with its own 6 check bits. A parity error drops the write and is reported as a
store error. The I-cache port takes line fills only.

3.4 Invalidate and check-bit mask
---------------------------------

``icache_invalidate`` is a one-cycle pulse from the LSU. The I-cache then holds
fetch, clears every tag, and pulses ``invalidate_done``. A request that is
waiting in the I-cache at that time is served after the invalidation. A line
fill that was outstanding when the pulse arrived is discarded, so that no line
read before the fence survives it.

``check_mask_arm`` pulses with a ``check_mask_target`` (0 D-cache data, 1
D-cache tag, 2 I-cache data, 3 I-cache tag). The cache that owns the target
XORs ``check_mask`` into the check bits of its next write to that memory,
fills and scrub writes included, and pulses its ``check_mask_used``.

4. Status and control
=====================

The status unit holds every register of the SPI map and answers the SPI port
and the CPU. The SPI port's ``register_request_valid`` is a one-cycle pulse,
and ``register_response_valid`` follows it exactly one cycle later with the
read data (writes too, with the old value). The CPU port is driven by the
LSU. Its request is a one-cycle pulse, and ``cpu_response_data`` is valid in
the next cycle. The CPU address is the word offset in the status page.

The event inputs (``*_corrected``, ``*_uncorrectable``, ``load_error``,
``store_error``, ``lane_mismatch``, ``resync_done``) are one-cycle pulses. The
status unit counts them and keeps the last error address. ``irq`` is a level
that stays high while an enabled status bit is set.

5. Lane
=======

The lane traps precisely on illegal instructions (an instruction that names
x16 to x31 among them, mcause 2), ecall, ebreak, misaligned
loads and stores (mcause 4 and 6), loads and stores outside the address map
(mcause 5 and 7), fetches outside the cached range (mcause 1), and
``fetch_return_error`` (mcause 1). A FENCE.I is sent as a data request with
``data_fence`` set. The lane then stops fetching until its load return
arrives, and refetches from the next instruction. A plain FENCE is a no-op,
because the memory system keeps program order for every visible access.

6. SEC-DED codes
================

Every code is a Hsiao code with even parity. For a code with r check bits,
the column of data bit i is the i-th value, in increasing numeric order, of
the r-bit values with 3 bits set, followed by the values with 5 bits set.
Check bit j is the XOR of the data bits whose column has bit j set. The
syndrome is the stored check bits XOR the recomputed ones. A zero syndrome
is clean. A syndrome equal to a data column flips that data bit. A syndrome
with one bit set is a check-bit error and the data is clean. Any other
syndrome is uncorrectable.

The codes in use are listed below.

.. list-table:: Codes
   :header-rows: 1

   * - Code
     - Data bits
     - Check bits
     - Used on
   * - (22,16)
     - 16
     - 6
     - each half-word on the memory bus
   * - (28,22)
     - 22
     - 6
     - I-cache tag
   * - (39,32)
     - 32
     - 7
     - cache data words, store data
   * - (52,45)
     - 45
     - 7
     - D-cache tag

``gomera_secded_encode`` and ``gomera_secded_decode`` take the parameters
``DATA_WIDTH`` and ``CHECK_WIDTH``. The decoder outputs the corrected data,
``corrected`` and ``uncorrectable``.
