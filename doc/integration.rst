=============================
Gomera-LSU integration notes
=============================

Gomera-LSU is delivered as a complete chip in IHP SG13G2, with its pad ring,
seal ring and fill, for a 68-pin package. It runs from one 133 MHz
clock, talks to a 16-bit SRAM or PROM with 6 check bits per half-word, and
is controlled and tested by a host over SPI. The package and board pinout are
those of the previous part. What the chip does at its pins and in its
registers is given in *Gomera-LSU interface specification*, and how it is
built in *Gomera-LSU design specification*.

1. Hand-off views
=================

The views handed off with the chip are listed below. The Makefile of the
project builds every one of them from the final routed database. Whether that
database is signed off is stated in the README.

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

2. Pads and pinout
==================

The signal pins, their direction and function are those of *Gomera-LSU
interface specification*, section 1. The order of the pads on each side is
given in *Gomera-LSU design specification*, section 9.1. The pad cells are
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

Every output is timed into a board load of 10 pF.

3. Supplies
===========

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
west sides.

4. Clocks
=========

The board drives ``clk`` at 133 MHz (7.5 ns) at most. Sign-off reserves
225 ps of setup uncertainty and 50 ps of hold uncertainty on every clock, and
the jitter of the board clock must stay within that reserve. ``spi_sck`` runs
at 10 MHz at most and needs no relation to ``clk``. ``mem_clk`` is an output,
``clk`` divided by 3. In scan test ``clk`` runs at 25 MHz at most and
``spi_sck`` is not used.

5. Reset
========

``rst_n`` is asynchronous and active low. It must stay low for at least 40 ns
with no SCK edge while it is low, and SCK need not run. While it is low the
bus outputs are idle and ``mem_clk`` is low. After the release the chip clears
its cache tags in 256 cycles and fetches its first instruction from byte
address 0x0000_0000, so the boot memory must answer at half-word address 0.
The first bus cycle comes about 260 CLK cycles after the release.

A host can tell that the SPI port is ready by reading ``ID`` (0x474D_4C53).
During the chip reset, SPI reads return zero. The core reset and the frame
reset, with their minimum lengths, are given in *Gomera-LSU interface
specification*, section 6.

6. Bus timing at the pins
=========================

The bus cycles are defined in *Gomera-LSU interface specification*, section 3.
The timing that a memory and the board must meet is summarized below, with
every time measured at the chip's pins and against the rising edge of
``mem_clk``.

=================================================  =========================
Parameter                                          Value
=================================================  =========================
``mem_clk`` period, high time                      22.5 ns, 7.5 ns
Chip outputs change after a rising edge            7.5 ns (one CLK cycle)
Chip outputs valid before the next rising edge     10 ns at least
Read data valid after the edge sampling the read   12 ns at most
Read data held after the next rising edge          1 ns at least
Idle cycles between a read and a following write   1 bus cycle
Load per output                                    10 pF
=================================================  =========================

The 10 ns before the edge must hold the memory's setup time and the board's
flight time, and the 12 ns must hold its access time and the flight time both
ways. Sign-off holds the chip outputs to change no earlier than the edge at
which the memory samples them. By design they change one CLK cycle later,
which is the hold time the memory sees, less the skew between the pads.

7. SPI port
===========

The port is an SPI slave in mode 0 with 48-bit frames, as defined in
*Gomera-LSU interface specification*, section 4. The timing at the pins is
listed below, against the edges of ``spi_sck``.

=====================================================  ================
Parameter                                              Value
=====================================================  ================
``spi_sck`` period                                     100 ns at least
``spi_mosi`` valid after the falling edge              40 ns at most
``spi_miso`` valid before the host's sampling edge     45 ns at least
``spi_cs_n`` low before the first rising edge          50 ns at least
``spi_cs_n`` high between frames                       100 ns at least
=====================================================  ================

8. Test modes
=============

8.1 Scan
--------

Scan test uses four chains with their inputs on ``mem_data[3:0]`` and their
outputs on ``mem_data[7:4]``. The tester holds ``test_mode`` high, which holds
``mem_clk`` low, and shifts on ``clk`` with ``scan_en`` high. The chains are
listed in *Gomera-LSU design specification*, section 8.1. On a board,
``test_mode`` and ``scan_en`` are tied low.

8.2 Memory BIST
---------------

The memory BIST runs over SPI on a mounted part, with the steps listed below.

=====  ==========================================================
Step   Action
=====  ==========================================================
1      write ``CONTROL`` with ``CORE_HOLD`` set
2      write ``CONTROL`` with ``CORE_HOLD`` and ``MBIST_START`` set
3      read ``MBIST_RESULT`` until its done bit (bit 8) is set
4      read the fail bits 7:0, one per macro
5      write ``CONTROL`` with ``CORE_HOLD`` clear to restart the core
=====  ==========================================================

A run takes under 6,000 CLK cycles and destroys the cache contents. The fail
bit order is that of *Gomera-LSU interface specification*, section 4.3.

8.3 In-orbit self-test
----------------------

The ``FAULT_INJECT`` and ``CHECK_MASK`` registers let the host upset one lane
or corrupt one cache write on a running part. The chip then resyncs or corrects
without software, and the counters ``RESYNC_COUNT``, ``CORRECTED`` and
``UNCORRECTABLE`` record the events. ``error_flag`` stays low for these, and
rises only for errors that were not corrected (*Gomera-LSU interface
specification*, section 5).
