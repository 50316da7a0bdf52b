=====================================
Chip placement after the RTL fixes (C4)
=====================================

The chip was placed by the CI target from a clean clone of 9c241f2, on the
views of the placed lane, after the voter, lane and LSU timing changes. Every
path between registers and SRAM pins in the clk domain now meets 7.5 ns at the
slow corner with ideal clocks: the worst is +0.17 ns into the D-cache data
address pins, followed by the LSU replay queue at +0.53 ns. Run C1 had missed
by 6.37 ns on the same RTL plan.

The only setup misses are the memory bus outputs, by 1.45 to 1.50 ns. They are
timed here against an ideal copy of the forwarded clock, which leaves out the
4.5 ns delay of the ``mem_clk`` pad at the 10 pF load, so they are not judged
until the clock is propagated. The hold misses of up to 0.54 ns are at the
SRAM data inputs, as design review R13 expects, and are left to the repair
after the clock tree.

The lines below are from the placement report and the path report.

::

    place_timing: func   cells 22300, cell area 394607 um2, macro area 1724252 um2, utilization 68.9%
    place_timing: func   slow  setup WNS   -1.497 ns  TNS    -34.626 ns
    place_timing: func   slow  hold  WNS   -0.540 ns  TNS    -23.168 ns
    mem_data[15] (bidirect)                19.78   21.27   -1.50 (VIOLATED)
    u_core.u_dcache_data_w0b0.u_macro/A_ADDR[0]    7.94    7.77    0.17 (MET)

.. image:: gomera_place.png
   :width: 250

The table below compares the two chip placements.

.. list-table:: Chip at placement
   :header-rows: 1

   * - Figure
     - C1 (980706f)
     - C4 (9c241f2)
   * - Setup WNS, slow, clk registers (ns)
     - -6.367
     - +0.17
   * - Setup WNS, slow, bus ports (ns)
     - -1.45
     - -1.50
   * - Setup TNS, slow (ns)
     - -401.5
     - -34.6
   * - Top-level cells
     - 25,429
     - 22,300
   * - Top-level cell area (um2)
     - 438,096
     - 394,607

Not run on this RTL: the chip's clock tree and routing, and the bus ports
with the forwarded clock propagated.
