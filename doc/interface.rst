=====================================
Gomera-LSU interface specification
=====================================

Gomera-LSU is seen from outside through its 54 signal pads: the memory bus, the
SPI register port, the clock, the reset and four test and status pins. This
document gives everything that can be observed there and in the registers,
with the outcome of every pair of requests that can meet on one address or
resource. It is the reference for the testbench.

1. Pins
=======

The signal pins are listed below. Every output drives a 10 pF board load.

.. list-table:: Signal pins
   :header-rows: 1

   * - Pin
     - Direction
     - Side
     - Function
   * - ``clk``
     - in
     - north
     - core clock, 133 MHz (7.5 ns)
   * - ``rst_n``
     - in
     - north
     - chip reset, active low, asynchronous
   * - ``spi_sck``
     - in
     - north
     - SPI clock, at most 10 MHz, asynchronous to ``clk``
   * - ``spi_cs_n``
     - in
     - north
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - SPI data in
   * - ``spi_miso``
     - out
     - north
     - SPI data out
   * - ``error_flag``
     - out
     - north
     - high while an uncorrected error is recorded (section 5)
   * - ``test_mode``
     - in
     - north
     - scan test; low in the application
   * - ``scan_en``
     - in
     - north
     - scan shift enable; low in the application
   * - ``mem_clk``
     - out
     - west
     - bus clock, ``clk`` divided by 3 (44.3 MHz)
   * - ``mem_ce_n``
     - out
     - west
     - bus chip enable, active low
   * - ``mem_oe_n``
     - out
     - west
     - bus output enable, active low
   * - ``mem_we_n``
     - out
     - west
     - bus write enable, active low
   * - ``mem_addr[18:0]``
     - out
     - east (16:0), west (18:17)
     - half-word address, byte address bits [19:1]
   * - ``mem_data[15:0]``
     - in/out
     - south
     - half-word data
   * - ``mem_check[5:0]``
     - in/out
     - south (0), west (5:1)
     - check bits of ``mem_data``

The supply pads are three core pairs (``vdd``, ``vss``) and four I/O pairs
(``iovdd``, ``iovss``), on the north and west sides.

2. Address map
==============

The CPU sees the address map below. Every other address traps in the lane:
loads and stores with an access fault (mcause 5 and 7), fetches with an
instruction access fault (mcause 1).

.. list-table:: Address map
   :header-rows: 1

   * - Range
     - Target
     - Fetch
   * - 0x0000_0000 to 0x000F_FFFF
     - external memory through both caches
     - yes
   * - 0x8000_0000 to 0x800F_FFFF
     - the same external memory, uncached, in program order
     - no
   * - 0xFFFF_F000 to 0xFFFF_FFFF
     - status registers (section 4), word index = address bits [11:2]
     - no

After reset the lanes fetch from 0x0000_0000. The CLK-domain reset first
clears all cache tags in 256 cycles, so the first fetch reaches the bus about
260 cycles after the reset is released.

3. Memory bus
=============

3.1 Bus cycle
-------------

A bus cycle is one period of ``mem_clk`` (three CLK cycles, 22.5 ns).
``mem_clk`` rises at a CLK rising edge and is high for one CLK cycle. All bus
outputs change at the CLK rising edge one cycle after ``mem_clk`` rises and
then hold for three CLK cycles, so the memory samples them at the next
``mem_clk`` rising edge. The sampled values decide the cycle, as listed below.

.. list-table:: Bus cycles, as sampled at a ``mem_clk`` rising edge
   :header-rows: 1

   * - ``mem_ce_n``
     - ``mem_oe_n``
     - ``mem_we_n``
     - Cycle
   * - 1
     - x
     - x
     - idle; ``mem_data`` and ``mem_check`` are not driven by the chip
   * - 0
     - 0
     - 1
     - read: the memory drives the half-word at ``mem_addr`` and its check
       bits within 12 ns, and holds them until at least 1 ns after the next
       ``mem_clk`` rising edge, where the chip captures them
   * - 0
     - 1
     - 0
     - write: the memory stores ``mem_data`` and ``mem_check`` at ``mem_addr``

The chip's output budget is 10 ns before the sampling edge at the pins, and
its input budget is 12 ns after the edge that launched the read. Reads can
follow each other in every bus cycle. A write that follows a read leaves one
idle bus cycle between them, since the memory still drives ``mem_data`` in
the cycle after a read edge. Outside reset, the chip drives ``mem_data`` and
``mem_check`` only in write cycles.

3.2 Accesses
------------

The bus cycles that each access makes are listed below. Half-word addresses
rise within an access.

.. list-table:: Accesses
   :header-rows: 1

   * - Access
     - Bus cycles
   * - line fill (cached load or fetch miss)
     - 4 reads of the 8-byte line, lowest address first
   * - uncached word load
     - 2 reads, lower half-word first
   * - uncached half-word or byte load
     - 1 read of the half-word that holds it
   * - word store
     - 2 writes, lower half-word first
   * - half-word store
     - 1 write
   * - byte store
     - 1 read of its half-word, 1 idle cycle, 1 write of the merged half-word

3.3 Check bits
--------------

Each half-word carries the 6 check bits of the (22,16) Hsiao code. For check
bit j, the columns are the 6-bit values with three bits set, in increasing
order, one per data bit from bit 0. Check bit j is the XOR of the data bits
whose column has bit j set. On a read, a single-bit error in data or check
bits is corrected and counted. Any other nonzero syndrome is uncorrectable.
The data columns are listed below as hexadecimal values, data bit 0 first.

.. list-table:: (22,16) columns
   :header-rows: 1

   * - Data bits
     - Columns
   * - 0 to 7
     - 07 0B 0D 0E 13 15 16 19
   * - 8 to 15
     - 1A 1C 23 25 26 29 2A 2C

The outcome of an uncorrectable half-word depends on the access, as listed
below.

.. list-table:: Uncorrectable bus reads
   :header-rows: 1

   * - Access
     - Outcome
   * - fetch fill
     - the line is not installed; the fetch of a bad word takes an instruction
       access fault (mcause 1); the fetch of a good word of that line gets its
       instruction
   * - load fill, or uncached load
     - the line is not installed; a load of a bad word returns zero to its
       register and records a load error (section 5); a load of a good word
       returns its data. A bad word is the 32-bit word that holds an
       uncorrectable half-word, so a cached load of any of its bytes fails,
       while an uncached half-word or byte load reads and checks only its own
       half-word
   * - byte store merge read
     - the half-word is not written; a store error is recorded with the store's
       address
   * - fill word that no access asked for
     - the line is not installed; the half-word is counted in
       ``UNCORRECTABLE`` and nothing else happens

3.4 Test mode
-------------

With ``test_mode`` high, ``mem_data[3:0]`` are the inputs of scan chains 0 to
3 and ``mem_data[7:4]`` are their outputs, and ``mem_clk`` is held low. Chains
shift on ``clk`` while ``scan_en`` is high. ``scan_en`` changes half a
``clk`` period after a rising ``clk`` edge. ``spi_cs_n`` must be held low
while the chains shift, because it clears the SPI bit counter and shift
register, which are scan flops.

4. SPI register port
====================

4.1 Frames
----------

The port is an SPI slave in mode 0 (SCK idles low, data sampled on the rising
edge). A frame starts with ``spi_cs_n`` falling and has 48 SCK rising edges,
numbered 1 to 48, as listed below. Bits are sent most significant first.

.. list-table:: Frame
   :header-rows: 1

   * - Edges
     - MOSI
     - MISO (as sampled by the host)
   * - 1 to 8
     - command: bit 7 set for a write, bits 6:0 the register index
     - zero
   * - 9 to 16
     - ignored
     - zero
   * - 17 to 48
     - write data
     - read data (zero for a write)

``spi_miso`` changes only on SCK rising edges: the bit that the host samples at
edge n+1 was launched at edge n. A read takes the register's value between
edges 8 and 16, which needs ``clk`` at 0.84 times the SCK frequency or
faster (8.4 MHz at SCK 10 MHz). A write takes effect after edge 48, within 8
CLK cycles. A
frame that ends before edge 48 has no effect, except that a read has already
taken its value. ``spi_cs_n`` high clears only the bit counter and the shift
register, so it can rise at any time after edge 48.

While the CLK domain is in its chip reset, reads return zero and writes have
no effect. The register ``ID`` tells the host that the port is ready.

4.2 Registers
-------------

The registers are listed below. SPI index i is also the CPU's word at
0xFFFF_F000 + 4i. CPU writes reach only the registers marked so. Reset values
are those after the chip reset. Fields not listed read as zero. Indices 0x0F
to 0x7F, and the CPU's status words 15 to 1023, read as zero and ignore
writes.

.. list-table:: Registers
   :header-rows: 1

   * - Index
     - Name
     - Access (SPI, CPU)
     - Fields
   * - 0x00
     - ``ID``
     - R, R
     - 0x474D_4C53
   * - 0x01
     - ``CONTROL``
     - RW, R
     - bit 0 ``CORE_HOLD`` (reset 0): the core is held in its reset while set.
       Bit 1 ``MBIST_START``: writing 1 while ``CORE_HOLD`` is set starts the
       memory BIST, reads as 0
   * - 0x02
     - ``STATUS``
     - R, R
     - bit 0 core in reset, bit 1 MBIST busy, bit 2 MBIST done, bit 3 lockstep
       lost, bit 4 ``error_flag``
   * - 0x03
     - ``MBIST_RESULT``
     - R, R
     - bits 7:0 fail per macro (section 4.3), bit 8 done, bit 9 busy
   * - 0x04
     - ``ERROR_STATUS``
     - RW1C, RW1C
     - bit 0 load error, bit 1 store error, bit 2 fetch error (set when the
       lanes take the instruction access fault of a fetch that returned
       uncorrectable, section 3.3), bit 3 lockstep lost (not clearable), bits
       10:8 lane 0 to 2 disagreed
   * - 0x05
     - ``IRQ_ENABLE``
     - RW, RW
     - one enable per ``ERROR_STATUS`` bit; ``irq`` to the lanes is high while
       an enabled bit is set (reset 0)
   * - 0x06
     - ``CORRECTED``
     - RW, RW
     - bits 15:0 accesses (loads, fetches, drains, scrub steps) that corrected
       a cache word, so a corrupt word read six times counts six, bits 31:16
       bus half-words corrected; saturating; any write clears both
   * - 0x07
     - ``UNCORRECTABLE``
     - RW, RW
     - bits 15:0 accesses (loads, fetches, drains, scrub steps) that found a
       cache word uncorrectable, bits 31:16 bus half-words found
       uncorrectable, fill words and merge reads included; saturating; any
       write clears both
   * - 0x08
     - ``RESYNC_COUNT``
     - RW, RW
     - bits 15:0 resyncs completed; saturating; any write clears
   * - 0x09
     - ``LOAD_ERROR_ADDR``
     - R, R
     - byte address of the last load error as the CPU gave it (0x8000_0000
       and up for the uncached window)
   * - 0x0A
     - ``STORE_ERROR_ADDR``
     - R, R
     - byte address of the last store error as the CPU gave it (0x8000_0000
       and up for the uncached window)
   * - 0x0B
     - ``FAULT_INJECT``
     - RW, RW
     - bits 1:0 lane, bits 6:2 target (0 fetch PC, 1 to 15 x1 to x15, 16 to
       31 nothing), bits 11:7 bit; a write with lane 0 to 2 flips that bit
       once; reads bits 11:0 of the last value written
   * - 0x0C
     - ``CHECK_MASK``
     - RW, RW
     - bits 6:0 mask, bits 9:8 target (0 D-cache data, 1 D-cache tag, 2
       I-cache data, 3 I-cache tag); a write arms the mask for the next write
       to that memory, whose check bits are XORed with it, and replaces a mask
       still armed; mask bits beyond the memory's check bits are ignored (bit
       6 for the I-cache tag); bit 31 reads 1 while armed; the core reset
       disarms it, so an MBIST run leaves it disarmed
   * - 0x0D
     - ``SCRUB_INTERVAL``
     - RW, RW
     - bits 15:0 least number of CLK cycles between scrub steps of each
       cache, 0 stops the scrubbers (reset 0x0100). An I-cache step can take
       two CLK cycles from the lanes when the fetch port has had no free cycle
       for four intervals. The throughput goal of the design specification
       (section 12.2) holds at 0x0080 and above
   * - 0x0E
     - ``SCRATCH``
     - RW, RW
     - free for software and host

4.3 Memory BIST
---------------

The host sets ``CORE_HOLD``, writes ``MBIST_START`` and polls ``MBIST_RESULT``
until done. All eight macros run March C- with a solid and a checkerboard
background in parallel, through their BIST ports only. A run takes under
6,000 CLK cycles. The fail bits are, from bit 0: D-cache data w0b0, w0b1,
w1b0, w1b1, D-cache tag, I-cache data b0, b1, I-cache tag. The macros' contents
are lost. Clearing ``CORE_HOLD`` restarts the core from its reset and the tag
initialization. A run continues when ``CORE_HOLD`` is cleared, and the core
then leaves its reset at the end of the run. ``MBIST_START`` while
``CORE_HOLD`` is clear, or while a run is busy, is ignored.

5. Errors and error_flag
========================

``error_flag`` is high while ``ERROR_STATUS`` bit 0, 1, 2 or 3 is set.
Corrected errors, resyncs and cache words found uncorrectable and then served
from memory do not raise it. Load and store errors are imprecise: the load
has already written zero to its register and younger instructions may have
retired. A load error is also reported through ``irq`` if enabled. Lockstep
is lost when two or more lanes disagree in one vote or in two consecutive
accepted votes; the core then halts until the chip reset or a ``CORE_HOLD``
cycle.

A lane that disagrees alone is rebuilt from the voted state within 40 CLK
cycles of the disagreement, and the program continues as if nothing had
happened.

6. Resets
=========

The three resets are listed below, with what each clears and its minimum
length.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves
     - Minimum length
   * - ``rst_n`` low (chip reset)
     - everything, in both clock domains; bus outputs idle and ``mem_clk`` low
       while low
     - memory contents
     - 40 ns, with no SCK edge while low; SCK is not needed
   * - ``CORE_HOLD`` set (core reset)
     - lanes, caches, LSU, memory controller; a bus cycle that has started
       completes, but an access of several bus cycles (a word store, a byte
       store's merge, a fill) can stop between them, so a word store may
       leave only its lower half-word written
     - registers of section 4.2, the SPI port, the BIST
     - one SPI write to set and one to clear (9.6 us at 10 MHz)
   * - ``spi_cs_n`` high (frame reset)
     - SPI bit counter and shift register
     - the command and data already handed to the CLK domain
     - 100 ns; the first SCK edge at least 50 ns after ``spi_cs_n`` falls

No port accepts a transfer while the logic behind it is in reset: SPI frames
are refused during the chip reset, and no bus cycle starts during the core
reset. A frame during which ``rst_n`` is asserted may be carried out or
dropped. The first CLK cycle after a reset ends can take an SPI request. After
``CORE_HOLD`` clears, the tags are cleared in 256 cycles and fetch starts from
0x0000_0000.

7. Requests that meet
=====================

The outcome of every pair of requests that can meet on one address or
resource is listed below.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Pair
     - Outcome
   * - load after a store to the same bytes, store still buffered
     - the load returns the store's data (forwarded)
   * - load needing bytes of two or more buffered stores
     - the load waits until the stores have drained, then reads the cache or
       memory; it returns the merged program-order value
   * - store draining while a load to the same word is in the pipeline
     - the load returns the value of the latest store older than it
   * - store younger than a missing load, same word
     - the store drains only after the load has its data; the load returns the
       old value
   * - fill and a store to the same line
     - the store drains after the fill is installed and updates the line
   * - scrub and a store or fill to the same set
     - the scrub step reads, corrects and writes with no other write to that
       set in between; otherwise the scrub step is skipped and retried
   * - loads behind a miss
     - held and replayed in program order after the fill; results reach the
       lanes in program order; a line is filled once
   * - resync and loads already accepted
     - the loads complete and write the same value to all three lanes
   * - SPI and CPU writing one register in the same cycle
     - the SPI write takes effect and the CPU write is lost; reads see the
       value before both
   * - MBIST and the core
     - MBIST starts only while ``CORE_HOLD`` is set, and the core stays in
       its reset until the run ends, so the core never meets it
   * - uncached load after buffered stores
     - the load reaches the bus after all older stores have been written
   * - uncached store to a word that is also cached
     - the store also updates the cached copy, so the cached and uncached
       windows always read the same value
