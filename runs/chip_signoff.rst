===================================
Chip sign-off, first pass (C5, C6)
===================================

Run C5 built the chip from the RTL of commit f2c95b6 on the views of the
routed lane of run L5, taken from the lane's global-route stage so that the
chip could start before the lane's final stage. With the SRAM covers and a
third of TopMetal1 held back in global routing, detailed routing reached no
marker after 16 iterations, where the runs before it had stopped at 236
shorts in the I-cache data row. The ECO stage of that run inserted 86 hold
buffers but ended its reroute at 64 markers, so the routed database from
before the ECO went on to the final stage. The seal ring, the lane's GDS and
the project's own fill were merged into the GDS, and the whole sign-off
command ran on it, all three modes and all corners.

The checks that passed are lock, design, size, structure, equiv, placement,
antenna, routing (no router marker), grid, bench, parasitics, corners,
coverage, constrained, sdc, LVS, rtl and mutants. The misses are listed
below with their cause and what was done.

.. list-table:: Misses of run C5
   :header-rows: 1

   * - Check
     - Figure
     - Cause and action
   * - gatesim, power, ir
     - every gate-level run set ``error_flag`` after the first fill
     - Yosys's Verilog reader evaluated the SEC-DED column functions
       wrongly, so three of the four bus half-words of a fill decoded as
       uncorrectable. The functions now use shifts (df273b5). With the
       memory controller, the LSU and the MBIST synthesized by that reader
       and simulated in the chip bench, all ten runs pass.
   * - slack
     - setup -3.34 ns (slow), SRAM address from the voter; hold -0.14 ns
       (fast), 23 endpoints
     - The platform's estimates take 2 ohm a cut on Via1 to Via4, the LEF
       and sign-off 20 ohm. Repair at global route now uses the LEF's values
       and keeps a 0.15 ns margin, and the ECO stage repairs on extracted
       wires.
   * - electrical
     - 270 pins over the slew limit at the slow corner; the bus pads' pins
       at 10.39 pF against 10 pF
     - Slew as above. The pad pin carries the 10 pF board load plus its own
       pin and wire, which no layout change can remove.
   * - clocks
     - clock-pin slew 339 ps at the typical corner on 3 of 3,611 pins
     - Three leaf nets in the LSU, left to the next run.
   * - crossings
     - a reset crossing listed for mode shift matched nothing
     - Sign-off does not search mode shift; the entry was removed.
   * - exceptions
     - two arc disables on the SCK mux matched no path
     - The case analysis on ``test_mode`` covers them; removed.
   * - macros
     - the lane's LEF differs from the one the layout was made with
     - The chip was built on the lane's views from its global-route stage.
       The flow's own order (lane final stage, then its views, then the
       chip) avoids it.

The figures of the run are given in the table below.

.. list-table:: Run C5
   :header-rows: 1

   * - Figure
     - Value
   * - Router markers, LVS
     - 0, 26 of 26 items
   * - Mutants caught
     - 28 of 30, and 19 of 20 in control logic
   * - Setup WNS, slow
     - -3.34 ns
   * - Hold WNS, fast
     - -0.14 ns

Run C6 was built from the frozen RTL (df273b5) with the flow of ffbee2c: the
lane's views from run L6, repair at global route with the technology LEF's
via resistance and a 0.15 ns margin, and the SDC's fixes. Detailed routing
again reached no marker (16 iterations). The ECO stage was not run, since
its reroute had failed on the lane (DRT-1010), so the routed database went
to the final stage, the GDS with the seal ring, the lane's GDS and the own
fill. The whole sign-off command then ran on it in all three modes.

.. image:: gomera_final.png
   :width: 300

The picture file is redrawn at each release, so it now shows the chip of
the latest release run (``README.rst`` in this folder), not that of run C6.

The misses that remain in run C6 are listed below. Everything else that had
failed in run C5 passes, except the lane's LEF (the same cause as in C5).

.. list-table:: Misses of run C6
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -2.637 ns at the slow corner, 187 of 8,619 endpoints; hold
       -0.103 ns at the fast corner (14 scan hops in the LSU) and -0.018 ns
       at the typical corner (2 I-cache SRAM address pins)
     - The I-cache return and SRAM address nets carry slews up to 4.9 ns in
       sign-off's extraction. The ECO stage, which repairs on extracted wires
       and hold, was not run on this database.
   * - electrical
     - 170 pins over the slew limit at the slow corner; the bus pad pins at
       10.39 pF against 10 pF
     - The same long nets; the pad pins carry the board load itself.
   * - clocks
     - clock-pin slew 374 ps at the typical corner on 6 of 3,631 pins
     - Leaf nets of the voter's compare flops.
   * - gatesim
     - 4 of 20 items pass. From seed 2 the synthesized netlist resyncs once
       right after reset (ERROR_STATUS bit 8, RESYNC_COUNT 1); the final
       netlist hangs from seed 1 and shows the same resync from seed 3
     - The RTL passes from the same seeds, so a register that the reset
       does not reach differs between the levels' random starts. Not found
       yet.
   * - macros
     - the lane's LEF differs from the one the layout was made with
     - The chip was built on the lane's views from its global-route stage.
   * - drc
     - one 800 um window under 25% Metal2 coverage (M2Fil.h); the 1,001
       markers where bond pads meet their I/O cells are not counted
     - The own fill finds few gaps wide enough inside routed logic.

LVS passed (26 items), and so did rtl and mutants (28 of 30, 19 of 20). IR drop is 0.98% against 2%, and the workload draws 181.8 mW.

The project's own checks ran on the final results of both levels, as listed
below.

.. list-table:: Own checks on runs L6 and C6
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-tree``
     - FAIL: insertion at most 2.984 ns (limit 3.5), skew 0.905 ns slow and
       0.621 ns fast (limit 0.6); the SRAM pins arrive 0.06 to 0.37 ns before
       the register mean at the slow corner, and the latest sink is an LSU
       tag flop
   * - ``make tm2-spacing``
     - PASS: no TM2.bR violation among 285 TopMetal2 polygons
   * - ``make flat-timing``
     - FAIL: flat setup -1.860 ns (func and mbist, slow) and hold -0.123 ns
       (fast), within 0.025 ns of each level's own reading in the flow's
       extraction
   * - ``make utilization``
     - PASS: 52.51% by synthesized cells (61.43% placed)
   * - ``make scan-shift``
     - PASS: chains of 2,211, 2,211, 2,211 and 2,209 flops on the final
       netlists
   * - ``make xcheck``
     - PASS: no unknown control output after reset
