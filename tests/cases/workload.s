# ----------------------------------------------------------------------------
# workload.s  Sustained hitting loads for throughput and power
# ----------------------------------------------------------------------------

# The timed block runs four times. The first run warms both caches, and the
# bench reports the last window. The window code is the number of loads.

    .include "common.inc"

    .equ LOADS, 464

    PROGRAM_START
    la      s0, table
    li      s1, 4
1:
    jal     ra, timed_block
    addi    s1, s1, -1
    bnez    s1, 1b
    j       finish

# ============================================================================
# Timed block
# ============================================================================

# Placed after the caller so that the whole loop fits the 2 KiB I-cache
# without aliasing. Destinations rotate over eight registers, more than the
# five-cycle load latency, so the scoreboard never stalls.
.macro LOAD8 offset
    lw      t1, \offset(s0)
    lw      t2, \offset+4(s0)
    lw      a0, \offset+8(s0)
    lw      a1, \offset+12(s0)
    lw      a2, \offset+16(s0)
    lw      a3, \offset+20(s0)
    lw      a4, \offset+24(s0)
    lw      a5, \offset+28(s0)
.endm

    .balign 128
timed_block:
    WINDOW_START LOADS
    .set offset, 0
    .rept LOADS / 8
    LOAD8 offset
    .set offset, offset + 32
    .endr
    WINDOW_STOP
    ret

# ============================================================================
# Results
# ============================================================================

    .balign 4096
finish:
    DUMP_REGS sig_regs
    la      t0, sig_sum
    li      t1, 0
    li      t2, LOADS
2:
    lw      a0, 0(s0)
    add     t1, t1, a0
    addi    s0, s0, 4
    addi    t2, t2, -1
    bnez    t2, 2b
    sw      t1, 0(t0)
    FINISH

    .data
    .balign 8
table:
    .set index, 0
    .rept LOADS
    .word ((index * 0x01000193) ^ 0x5A5A0000) & 0xFFFFFFFF
    .set index, index + 1
    .endr

    .section .signature, "aw"
signature_begin:
sig_regs:
    .fill 16, 4, 0xA5A5A5A5
sig_sum:
    .fill 1, 4, 0xA5A5A5A5
signature_end:
