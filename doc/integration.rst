=============================
Gomera-LSU integration notes
=============================

Gomera-LSU is delivered as a complete chip in IHP SG13G2, with its pad ring,
seal ring and fill, for a 68-pin package. It runs from one 133 MHz clock,
talks to a 16-bit SRAM or PROM with 6 check bits per half-word, and is
controlled and tested by a host over SPI. The package and board pinout are
those of the previous part. What the chip does at its pins and in its
registers is given in *Gomera-LSU interface specification*, and how it is
built in *Gomera-LSU design specification*. Every time below is at the
chip's pins.

**The chip is not signed off.** Section 9 lists what is still open.

1. Hand-off views
=================

The views handed off with the chip are listed below. The Makefile of the
project builds every one of them from the final routed database.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Corners and modes
   * - GDS
     - whole die with pad ring, bond pads, seal ring and fill
     - none
   * - LEF
     - die abstract with outline, pads and routing obstructions
     - none
   * - Liberty
     - timing model of the chip at its pins
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - Netlist
     - gate-level Verilog with pads, macros and both levels
     - none
   * - SPEF
     - extracted parasitics of each level
     - max RC at slow, nominal at typical, min RC at fast
   * - SDC
     - constraints as signed off
     - func, shift, mbist
   * - Reports
     - pad list and pinout, timing per mode and corner, static IR drop per
       rail
     - every mode and corner

2. Pads
=======

Every pad is listed by side and position, with its cell, direction, use in
scan shift, supply domain and board budget, in *Gomera-LSU pinout*. That list
is read from the final layout and checked against the RTL. The pad cells are
listed below.

=================  ======================  =================================
Pins               Pad cell                Note
=================  ======================  =================================
inputs             sg13g2_IOPadIn          ``clk``, ``rst_n``, SPI inputs,
                                           ``test_mode``, ``scan_en``
outputs            sg13g2_IOPadOut30mA     bus control, address, ``mem_clk``,
                                           ``spi_miso``, ``error_flag``
``mem_data``,      sg13g2_IOPadInOut30mA   driven by the chip in bus write
``mem_check``                              cycles only
=================  ======================  =================================

Every output is timed into a board load of 10 pF, and every input with 1 ns
edges from the board.

3. Supplies and power
=====================

The supplies are listed below. Each voltage range is the one between the slow
and fast timing corners.

=========  =======  ==============  ====================================
Supply     Nominal  Timed range     Pads
=========  =======  ==============  ====================================
vdd, vss   1.2 V    1.08 to 1.32 V  3 pairs, 2 on the north side, 1 west
iovdd,     3.3 V    3.0 to 3.6 V    4 pairs, 2 on the north side, 2 west
iovss
=========  =======  ==============  ====================================

The chip is timed from -40 C to 125 C. All supply pads are on the north and
west sides, so the south-east corner is the farthest point of the core grid.
The measured drop and power are listed below.

=====================================  ==========  =======  =====
Figure                                 Measured    Limit    Run
=====================================  ==========  =======  =====
Static IR drop, chip top               0.78%       2%       R20
Static IR drop, inside a lane          0.069%      1%       R20
Power, testbench workload, typical     186.5 mW    none     R20
=====================================  ==========  =======  =====

The two drops add, so a lane cell sees at most about 0.9% of vdd against the
3% of the specification.

4. Clocks
=========

The board drives ``clk`` at 133 MHz (7.5 ns) at most. Sign-off reserves
225 ps of setup uncertainty and 50 ps of hold uncertainty on every clock, and
the jitter of the board clock must stay within that reserve. ``spi_sck`` runs
at 10 MHz at most and needs no phase relation to ``clk``, but ``clk`` must
run at 0.84 times the SCK frequency or faster (8.4 MHz at SCK 10 MHz). A
request and its acknowledgement must cross both ways between edges 8 and 16,
and below that rate reads return zero and writes are lost without any sign.
``mem_clk`` is an output, ``clk`` divided by 3. In scan shift ``clk`` runs at
25 MHz at most and ``spi_sck`` is not used.

5. Reset and start-up
=====================

``rst_n`` is asynchronous and active low. Its assertion takes effect at once,
and its release is synchronized by two ``clk`` flops, so ``clk`` must run for
the release to take effect. The start-up sequence is listed below.

=====  ============================================  ===========================
Step   Event                                         Length
=====  ============================================  ===========================
1      vdd and iovdd within range, ``rst_n`` low     until the supplies settle
2      ``rst_n`` held low                            40 ns at least, with no
                                                     ``spi_sck`` edge
3      ``rst_n`` released, chip reset ends           2 ``clk`` rising edges
4      cache tags cleared                            256 ``clk`` cycles
5      first fetch reaches the bus at address 0      about 260 ``clk`` cycles
                                                     after step 3
=====  ============================================  ===========================

While ``rst_n`` is low the bus outputs are idle and ``mem_clk`` is low, so the
boot memory sees no cycle. It must answer at half-word address 0 after the
release. ``spi_sck`` need not run during the reset. The SCK-domain reset
follows the chip reset and ends at the second SCK edge after it, so the first
frame after the chip reset is served normally and a frame during it has no
effect.
A host can tell that the SPI port is ready by reading ``ID`` (0x474D_4C53).
During the chip reset, SPI reads return zero. The core reset and the frame
reset, with their minimum lengths, are given in *Gomera-LSU interface
specification*, section 6.

6. Bus timing at the pins
=========================

The bus cycles are defined in *Gomera-LSU interface specification*, section 3.
The timing that a memory and the board must meet is listed below against the
rising edge of ``mem_clk`` at its pin.

=================================================  =========================
Parameter                                          Value
=================================================  =========================
``mem_clk`` period, high time                      22.5 ns, 7.5 ns
Chip outputs change after a rising edge            7.5 ns (one CLK cycle)
Chip outputs valid before the next rising edge     10 ns at least
Chip outputs held after that edge                  0 ns at least
Read data valid after the edge sampling the read   12 ns at most
Read data held after the next rising edge          0 ns at least
Idle cycles between a read and a following write   1 bus cycle
Load per output                                    10 pF
=================================================  =========================

The 10 ns before the edge must hold the memory's setup time and the board's
flight time, and the 12 ns must hold its access time and the flight time both
ways. The chip outputs are timed to change no earlier than the edge at which
the memory samples them, and by design they change one CLK cycle later. That
cycle, less the skew between the pads, is the hold time the memory sees.

7. SPI port
===========

The port is an SPI slave in mode 0 with 48-bit frames, as defined in
*Gomera-LSU interface specification*, section 4. The timing at the pins is
listed below against the edges of ``spi_sck``.

=====================================================  ================
Parameter                                              Value
=====================================================  ================
``spi_sck`` period                                     100 ns at least
``spi_mosi``, ``spi_cs_n`` change after falling edge   0 ns at least
``spi_mosi``, ``spi_cs_n`` valid after falling edge    40 ns at most
``spi_miso`` valid before the host's sampling edge     45 ns at least
``spi_cs_n`` low before the first rising edge          50 ns at least
``spi_cs_n`` high between frames                       100 ns at least
=====================================================  ================

8. Test
=======

8.1 Scan
--------

Scan test uses four chains with their inputs on ``mem_data[3:0]`` and their
outputs on ``mem_data[7:4]``. The chains are listed in *Gomera-LSU design
specification*, section 8.1. Their lengths in the final netlists of runs L6
and C6 are 2,211, 2,211, 2,211 and 2,209 flops, so one load takes 2,211
shift cycles (88.4 us at 40 ns). The pin states during shift are listed
below.

=================  ==========================================================
Pin                State in shift
=================  ==========================================================
``test_mode``      high, which holds ``mem_clk`` low and bypasses the reset
                   synchronizers
``scan_en``        high
``rst_n``          high, since it reaches the flops directly in test mode
``spi_cs_n``       low, since it clears SPI flops that lie on the chains
``clk``            shift clock, 40 ns period at least
``mem_data[3:0]``  scan in, chains 0 to 3
``mem_data[7:4]``  scan out, chains 0 to 3
=================  ==========================================================

On a board, ``test_mode`` and ``scan_en`` are tied low.

8.2 Tester timing in scan shift
-------------------------------

The tester drives and strobes away from the ``clk`` edges, so that no input
or output of the chains has a hold case. The tester cycle is listed below,
with times from the start of each cycle. The shift-mode constraints of the
chip are set from these figures.

=====================================================  ==================
Event                                                  Time in the cycle
=====================================================  ==================
Tester cycle, equal to the shift period                40 ns at least
Inputs driven (``mem_data[3:0]``, ``scan_en``)         0 ns
``clk`` rises                                          20 ns
``clk`` falls                                          40 ns (end of cycle)
Outputs strobed (``mem_data[7:4]``)                    10 ns
=====================================================  ==================

An input is therefore driven half a period after one rising edge and
captured at the next, 20 ns later. A chain output launched by the rising
edge of one cycle is strobed at 10 ns of the next cycle, 30 ns after its
launch and 10 ns before the next rising edge. ``test_mode``, ``rst_n`` and
``spi_cs_n`` stay constant through the shift. The capture cycle between two
loads (``scan_en`` low with ``test_mode`` high) is not a mode of the sign-off,
so its timing is not signed off.

8.3 Memory BIST
---------------

The memory BIST runs over SPI on a mounted part or on a tester, with ``clk``
at its functional rate and the steps listed below.

=====  ==========================================================
Step   Action
=====  ==========================================================
1      write ``CONTROL`` with ``CORE_HOLD`` set
2      write ``CONTROL`` with ``CORE_HOLD`` and ``MBIST_START`` set
3      read ``MBIST_RESULT`` until its done bit (bit 8) is set
4      read the fail bits 7:0, one per macro
5      write ``CONTROL`` with ``CORE_HOLD`` clear to restart the core
=====  ==========================================================

A run takes under 6,000 CLK cycles (45 us at 7.5 ns) and destroys the cache
contents. One SPI frame takes 4.8 us at 10 MHz. The fail bit order is that of
*Gomera-LSU interface specification*, section 4.3. MBIST mode is timed at the
functional clock period with ``test_mode`` and ``scan_en`` low.

8.4 In-orbit self-test
----------------------

The ``FAULT_INJECT`` and ``CHECK_MASK`` registers let the host upset one lane
or corrupt one cache write on a running part. The chip then resyncs or corrects
without software, and the counters ``RESYNC_COUNT``, ``CORRECTED`` and
``UNCORRECTABLE`` record the events. ``error_flag`` stays low for these, and
rises only for errors that were not corrected (*Gomera-LSU interface
specification*, section 5).

9. Not signed off
=================

Release 1.6 was built and judged in run R20 (*Gomera-LSU release 1.6*). The
lane passes the sign-off command. The chip passes every check of it in all
three modes at every corner, routing, DRC and LVS among them, but its bus
pads' load, which is the one open row. The item that affects a user of the
part is listed below, and ``signoff/pending`` holds the sign-off row.

.. list-table:: Open item of release 1.6
   :header-rows: 1
   :widths: 24 36 40

   * - Item
     - Figure
     - Effect
   * - Bus pad load
     - 10.39 pF on the 22 pins ``mem_data[15:0]`` and ``mem_check[5:0]``
       against the pad tables' 10 pF (run R20)
     - The board load of section 2 plus the pad's own 0.39 pF lies beyond
       the characterized range of the bidirectional pad, so its output delay
       at that load is extrapolated.

The read data margin is +1.052 ns of setup at the slow corner on
``mem_data[0]`` into the read capture register, with read data valid 12 ns
after the sampling edge of ``mem_clk`` at its pin (run R20; +0.003 ns in
release 1.4).

The lane views give every check of a lane input as a table over the input
slew, and agree with flat timing within 0.022 ns in every mode and
corner (run R20; the largest difference is in shift mode, at 14.9 ns of slack, and every other comparison is within 0.014 ns).
