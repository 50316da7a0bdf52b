=====================================
First placement of both levels (L1, C1)
=====================================

Both levels were built from the first complete RTL through detailed
placement, with ideal clocks and no timing repair. The lane placed at 64.8%
in a 520 x 741 um outline and the chip at 51.9% by the 53% rule (synthesized
cells of all levels plus the SRAMs over a 1,754 um core).

The lane missed by 1.9 ns. The worst path ran from the execute-stage redirect
through the fetch address mux into the fetch request register, and the area
script of ABC had mapped the ALU adder as a ripple chain. The chip missed by
6.4 ns on the path from the lane request pins through the voter's mismatch
compare into ``resync_hold``, then by 2.9 ns on the core reset's recovery
into the LSU and by 2.5 ns from the tag read registers through correction and
miss detection into the LSU replay queue.

The lines below are from the placement timing reports.

::

    place_timing: func   slow  setup WNS   -1.918 ns  TNS   -394.631 ns   (lane)
    place_timing: func   slow  setup WNS   -6.367 ns  TNS   -401.5 ns     (chip)
    u_core.u_lsu.u_replay.slot[3][1]$_DFFE_PN0P_/D   6.89   7.73   -0.84 (VIOLATED)

The 6.4 ns on the voter path proved to come mostly from the lane's timing view,
which was written at the lane's placement stage and carries its placed clock
latency. A rerun of the same RTL gave 4.15 ns from the lane pin and a slack of
+0.1 ns. The compare was still moved a cycle later for the data fields, which
gave +1.8 ns (commits baa9442 and 947d91c). The lane's fetch and branch paths
were shortened in the RTL (commit 6238846 and later), and the LSU's replay
write is being taken off the correction path.

The table below gives the voter endpoints before and after its change, with
the lane pins launched at 2.65 ns.

.. list-table:: Voter endpoints
   :header-rows: 1

   * - Endpoint
     - Slack before (ns)
     - Slack after (ns)
   * - ``resync_hold``
     - +0.20
     - +1.99
   * - ``resync_flush``
     - +0.10
     - +1.77
   * - ``lockstep_fatal``
     - +0.08
     - +1.76

Not checked in these runs: the fast corner after repair, the bus ports with a
propagated forwarded clock, and any routing.
