=================================
Lane sign-off, first pass (L5)
=================================

Run L5 took the lane from the RTL of commit c4b96aa (the fixed-offset queue
writes) through synthesis, placement, clock tree, routing and the final
stage at 8 threads, and wrote its views from the routed database, one corner
per session. The router reached no marker after 11 iterations. The whole
sign-off command then ran on it (``signoff run signoff/gomera_lane.toml``,
about 16 minutes at four jobs).

The result was SIGNOFF FAIL with 22 checks passed. DRC with the kit's deck,
LVS, routing, antennas, the power grid, IR drop (0.065%, limit 1%), clocks,
electrical limits, constraints and the bench, coverage and crossings passed.
The six checks that failed are listed below with their cause.

.. list-table:: Failed checks of run L5
   :header-rows: 1

   * - Check
     - Figure
     - Cause and action
   * - slack
     - setup -1.440 ns at the slow corner, 618 of 3,490 endpoints
     - The fill PC increment was mapped as one ripple chain from the step
       flag through 30 bits, and long nets that placement had buffered with
       the smallest buffers read 0.5 to 0.8 ns slower with the kit's cut
       resistances (20 ohm a cut) than in the flow's estimates. The
       increment is now split into carry-select blocks (aeb6bde), and the
       lane repairs with a 0.25 ns margin, again at global route, and on
       extracted wires in the ECO stage.
   * - equiv
     - 1,737 of 1,737 registers differ
     - Scan was declared as inserted at synthesis, so the unstitched
       synthesis netlist was compared with the stitched one. Declared at
       layout, the check passes (5 of 5, scan_en held at 0).
   * - structure
     - one unread input, ``load_return_error``
     - Load bus errors are imprecise and handled outside the lane, so the
       lane never reads the flag. Listed with that reason.
   * - gatesim
     - 6 of 18 runs fail from seed 1 and from all ones
     - The SPI shift register is cleared while CS is high, which the RTL
       models only at the rising edge, so MISO kept its first value. The
       SPI host now raises CS once after the start.
   * - mutants
     - 23 of 30 caught (bar 26)
     - Lane-level survivors in the counters, the load queue and the carry
       tree; answered with new bench cases.
   * - record
     - no row in ``runs/signoff.csv``
     - Written with ``--record`` on the run that is kept.

The lines below are from the report.

::

    FAIL  slack  setup/func/slow_1p08V_125C: -1.4401 ns, u_fetch.fill_step$_DFF_PN0_/Q
                 to u_decode.decode_pc[30]$_DFFE_PN0P_/D; 618 of 3490 endpoints miss
    PASS  drc, lvs, routing (0 router violations), antenna, ir (0.065%), clocks
          (latency 1.61 ns, skew 0.227 ns, slew 55 ps)
    power 15.06 mW on the workload, 8.2 mW of it in the clock network

The figures of the run are given in the table below.

.. list-table:: Run L5
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (logic cells)
     - 16,604 (14,326)
   * - Placed cells, cell area, utilization
     - 18,382, 276,805 um2, 72.8%
   * - Wire length
     - 1.24 m
   * - Setup WNS, slow, fast
     - -1.440 ns, +1.258 ns
   * - Hold WNS, slow, fast
     - +0.158 ns, +0.031 ns

Run L6 repeated the lane on the frozen RTL (df273b5), with a 0.25 ns setup
margin in repair, repair at global route and the final stage taken from the
routed database. Sign-off then passed 26 checks, gate-level simulation and
mutants (27 of 30) included, and failed only on setup at the slow corner.

.. image:: gomera_lane_final.png
   :width: 250

The worst path starts at the fill PC step flag and runs through the PC
increment, which is still mapped as one chain of NOR and inverter stages,
and then through nine ``rebuffer`` cells that repair strung on it::

    u_fetch.fill_step$_DFF_PN0_/CLK     1.599 ns
    30 NOR2/INV stages                  6.948 ns
    rebuffer9027 ... rebuffer8919       8.764 ns   (9 x sg13g2_buf_1)
    u_decode.decode_pc[24] D            ...        slack -1.569 ns

The worst endpoints by group are listed below (slow corner, sign-off's
extraction).

.. list-table:: Worst setup slack of run L6 by group
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ns)
   * - fill PC and decode PC, from the step flag
     - 16
     - -1.569
   * - fetch address, data address and next PC, from ``execute_pc``
     - 49
     - -0.843
   * - register file, from the fault-injection select
     - 134
     - -0.799
   * - CSR counter carries, from the CSR index
     - 3
     - -0.632
