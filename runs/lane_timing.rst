=====================================
Lane setup timing at placement (L4)
=====================================

The lane missed 7.5 ns by 1.9 ns at placement in run L1. The reports showed
that synthesis with the area script had built every adder, compare and
increment as a ripple chain, because it takes the chip's inputs as arriving at
time zero although the constraints have them at 40% of the period. It also
placed late inputs such as ``lane_stall`` at the head of those chains.

The RTL was changed in eight steps, one path each (commits 6238846 to
96b59cf): a compare tree for branches and SLT with the execute redirect as the
last select on the fetch address, address-range checks on the base register
chosen by a carry, late inputs applied once at the end of their logic, a
split branch-target adder, a base-and-step fill PC, registered all-ones flags
for the counter carries, carry trees for the carry-only sums, and a register
for the load queue's head entry. Every step kept the nine bench runs, their
cycle counts and the throughput figure of 997.8.

The lines below are from the flow's placement report of a clean clone of
9c241f2.

::

    place_timing: func   cells 17493, cell area 245225 um2, core 380153 um2, utilization 64.5%
    place_timing: func   slow  setup WNS   -0.040 ns  TNS     -0.070 ns
    place_timing: func   fast  hold  WNS    0.087 ns  TNS      0.000 ns
    place_timing: shift  slow  setup WNS   10.407 ns  TNS      0.000 ns

.. image:: gomera_lane_place.png
   :width: 250

The table below compares the two placements.

.. list-table:: Lane at placement
   :header-rows: 1

   * - Figure
     - L1 (980706f)
     - L4 (9c241f2)
   * - Setup WNS, slow (ns)
     - -1.918
     - -0.040
   * - Setup TNS, slow (ns)
     - -394.6
     - -0.070
   * - Hold WNS, fast (ns)
     - +0.073
     - +0.087
   * - Cells
     - 17,606
     - 17,493
   * - Cell area (um2)
     - 246,443
     - 245,225

The two endpoints left are ``fetch_valid`` and ``fetch_addr[12]`` behind
``resync_flush``, within the 5% limit of 0.375 ns. Five further changes each
mended their own path but made the placement worse overall, by 0.1 to 0.7 ns,
and were not kept. Not run on this RTL: the lane's clock tree and routing.
