=========================================
Lane setup paths mended in the RTL (L7)
=========================================

Run L6 (df273b5) missed setup at the slow corner by 1.569 ns on 253 of
3,490 endpoints, in four path groups. Each group had one cause in the RTL,
and each was changed in a commit of its own after the freeze (*Gomera-LSU
design specification*, section 13). Run L7 is the lane placed from the last
of those commits, 09e15c3. Its baseline is the lane placed from f5f6622,
whose RTL differs from df273b5 in comments only.

1. Causes and fixes
===================

Synthesis maps with the area script against a delay target of the whole
7.5 ns period, so every cone that fits the target in the mapper's own
estimate may be rebuilt as a chain. A carry that is formed only from other
signals of the same cone can always be merged into that chain, whatever the
RTL says, which is why the carry-select blocks of aeb6bde came back as one
ripple. Only a flop in the cone bounds its depth.

The fill PC increment now takes the carry into each 6-bit block from
registered all-ones flags of the blocks below, loaded together with the PC.
The step flag passes at most four AND gates and one block increment. The
same module holds the decode PC, and decode registers the sequential PC
into the execute PC register, so that execute adds nothing ahead of its
redirect, link and next-PC selects. The execute PC register therefore holds
the address of the next instruction.

The CSR counter flags were formed as a 32-input AND of the written value,
behind the read select by CSR index. They are now formed from the counter
half and the write operand for each CSR operation, and the index reaches
only the write decode.

A register flip used to choose between the return port and the first port
from the return hit of its target and the writeback parity, and that
choice sat in the selects of every register. The flip now waits for a cycle
in which no load returns and is written through the return port. Only the
return enable and one bit of a registered one-hot target reach the selects
of each register.

2. Results
==========

The lines below are from the placement report of run L7, in the func mode.

::

    place_timing: func   cells 17806, cell area 249066 um2, macro area 0 um2, core 380153 um2, utilization 65.5%
    place_timing: func   slow  setup WNS   -0.175 ns  TNS     -1.422 ns
    place_timing: func   slow  hold  WNS    0.284 ns  TNS      0.000 ns
    place_timing: func   fast  hold  WNS    0.087 ns  TNS      0.000 ns

The worst path from the fill step flag, placed from f5f6622, ran through 30
``sg13g2_nor2_2`` and 28 ``sg13g2_inv_4`` cells. In run L7 it ends at a
block flag of the decode PC after 18 cells::

    u_fetch.fill_step$_DFF_PN0_/Q                       0.615
    ... 18 cells ...
    u_decode.u_pc_increment.full[3]$_DFFE_PN0P_/D       slack +1.981 ns

The table below gives the worst setup slack of each group, measured from its
start registers at the slow corner, with the cells on the worst path
(placement buffers included). The placed figures come from the flow's
estimated wires, which read 1.9 ns more slack than sign-off's extraction on
the fill path of the baseline, so only the change between the two placed
columns is meaningful.

====================================  ===============  ===============  ===============
Group (start registers)               L6, sign-off     f5f6622, placed  L7, placed
====================================  ===============  ===============  ===============
Fill step flag, fill PC and flags     -1.569 ns        +0.336 ns,       +1.981 ns,
                                                       61 cells         18 cells
``execute_pc``                        -0.843 ns        +0.560 ns,       +4.716 ns,
                                                       55 cells         8 cells
Fault injection registers             -0.799 ns        +0.981 ns        +1.199 ns
Every path into the register file     not extracted    +0.649 ns        +1.082 ns
CSR index                             -0.632 ns        +0.473 ns        +1.534 ns
Whole lane, setup WNS                 -1.569 ns        -0.425 ns        -0.175 ns
Whole lane, setup TNS                 not extracted    -1.578 ns        -1.422 ns
====================================  ===============  ===============  ===============

On the synthesized netlist, timed without wires, the worst path from the
fill step flag has 19 cells and +4.49 ns of slack, against 61 cells and
+1.35 ns from f5f6622. No path from ``execute_pc`` has less than 5 ns of
slack there.

The synthesis figures of the lane are given in the table below (synthesis
statistics, logic and flops).

============  =============  =============
Figure        f5f6622        09e15c3
============  =============  =============
Cells         16,473         16,638
Area          238,378 um2    239,992 um2
============  =============  =============

The added cells hold the block flags of the fill and decode PC registers,
the 15 flops of the flip target and the counter flags formed for each CSR
operation.

The function checks were run on 09e15c3. ``make bench THREADS=4`` passed
all ten runs, among them ``lane_faults`` and ``resync``, and ``make lint``
passed. ``signoff run signoff/gomera_lane.toml --only
lock,design,bench,mutants`` gave SIGNOFF PARTIAL with all four checks
passed, the throughput figure at 997.8 and the mutants listed below.

============  ============  ============  ============
Mutants       Bar           L6            L7
============  ============  ============  ============
All modules   26 of 30      27 of 30      28 of 30
Control       14 of 20      19 of 20      19 of 20
============  ============  ============  ============

Three mutants survived, none of them in the changed logic: the fence flag
stuck at 0 in the load queue's push index, and lost resets of the memory
stage's ``memory_rd`` and ``data_signed``. No bench run shows them, and no
test was added for them.

3. Not run
==========

The lane was placed only, so none of the figures above is a sign-off
figure. Clock tree, routing, the ECO stage and sign-off's extraction were
not run on this RTL, and the lane's setup miss at sign-off is therefore
not known to be closed. At placement the worst paths are now the ``jalr``
target through the ALU adder into the fetch address and next PC (from the
bypass selects, -0.175 ns), the late ``resync_flush`` into the fetch
address, and the branch target adder of decode into ``execute_auxiliary``.
None of these was in a failing group of run L6. The gate-level runs,
coverage and the shift mode were not run. No bench run holds a flip back
behind a load return, so the wait of a register flip is not exercised.
