# ----------------------------------------------------------------------------
# workload.s  Sustained hitting loads for throughput and power
# ----------------------------------------------------------------------------

# Window codes from 0x1000 are throughput windows whose low 12 bits give the
# number of loads. Each timed block runs twice, and only the second, warm
# run counts. The activity of the whole run serves for power.

    .include "common.inc"

    .equ LOADS,          464
    .equ CODE_TABLE,     0x1000 + LOADS
    .equ CODE_ALIASED,   0x2000 + LOADS
    .equ CODE_MISS,      0x0020
    .equ ALIAS_DISTANCE, 2048
    .equ COLD_LINE,      0x00030780

# Destination register of load n, rotating over eight registers, more than
# the five-cycle load latency, so the scoreboard never stalls. t1 is left to
# the window macros.
.macro LOAD_AT n, offset, base
    .if (\n % 8) == 0
    lw      t2, \offset(\base)
    .elseif (\n % 8) == 1
    lw      a0, \offset(\base)
    .elseif (\n % 8) == 2
    lw      a1, \offset(\base)
    .elseif (\n % 8) == 3
    lw      a2, \offset(\base)
    .elseif (\n % 8) == 4
    lw      a3, \offset(\base)
    .elseif (\n % 8) == 5
    lw      a4, \offset(\base)
    .elseif (\n % 8) == 6
    lw      a5, \offset(\base)
    .else
    lw      sp, \offset(\base)
    .endif
.endm

    PROGRAM_START
    la      s0, table
    lw      t1, 0(s0)
    li      s1, 2
1:
    jal     ra, table_block
    addi    s1, s1, -1
    bnez    s1, 1b
    j       miss_window

# ============================================================================
# Table block: LOADS - 1 loads, and the stop macro's load
# ============================================================================

# The block starts at 0x80 and ends below 0x800, so the caller above and the
# block share no I-cache line.
    .balign 128
table_block:
    WINDOW_START CODE_TABLE, s0
    .set number, 0
    .rept LOADS - 1
    LOAD_AT number, 4 * (number + 1), s0
    .set number, number + 1
    .endr
    WINDOW_STOP s0
    ret

# ============================================================================
# One miss inside a timed window
# ============================================================================

# Runs twice, each time with a new cold line, and the bench keeps the
# second, warm pass.
    .balign 2048
miss_window:
    li      s1, COLD_LINE
    li      a0, 2
    csrw    mscratch, a0
4:
    WINDOW_START CODE_MISS, s0
    .set number, 0
    .rept 32
    LOAD_AT number, 4 * number, s0
    .set number, number + 1
    .endr
    lw      a0, 0(s1)
    .rept 32
    LOAD_AT number, 4 * number, s0
    .set number, number + 1
    .endr
    WINDOW_STOP s0
    addi    s1, s1, 8
    csrr    a0, mscratch
    addi    a0, a0, -1
    csrw    mscratch, a0
    bnez    a0, 4b
    la      s1, results
    SAVE    a0

# ============================================================================
# Two arrays in the same sets, loaded alternately
# ============================================================================

    la      s0, array_a
    li      a0, ALIAS_DISTANCE
    add     s1, s0, a0
    lw      t1, 0(s0)
    j       2f

# The caller sits in the last I-cache lines that the block leaves free.
    .balign 2048
    .skip 128
aliased_block:
    WINDOW_START CODE_ALIASED, s0
    .set number, 0
    .rept LOADS - 1
    .if (number % 2) == 0
    LOAD_AT number, 4 * (number / 2), s1
    .else
    LOAD_AT number, 4 * ((number + 1) / 2), s0
    .endif
    .set number, number + 1
    .endr
    WINDOW_STOP s0
    ret
2:
    jal     ra, aliased_block
    jal     ra, aliased_block

# ============================================================================
# Results
# ============================================================================

    la      s1, results + 4
    SAVE    t2
    SAVE    a1
    SAVE    a2
    SAVE    a3
    SAVE    a4
    SAVE    a5
    SAVE    sp
    la      s0, table
    li      t1, 0
    li      t2, LOADS
3:
    lw      a0, 0(s0)
    add     t1, t1, a0
    addi    s0, s0, 4
    addi    t2, t2, -1
    bnez    t2, 3b
    SAVE    t1
    FINISH

    .data
    .balign 8
table:
    .set index, 0
    .rept LOADS
    .word ((index * 0x01000193) ^ 0x5A5A0000) & 0xFFFFFFFF
    .set index, index + 1
    .endr

    .balign 2048
array_a:
    .set index, 0
    .rept LOADS / 2
    .word (index * 0x00010001) ^ 0x0A0A0A0A
    .set index, index + 1
    .endr
    .balign 2048
array_b:
    .set index, 0
    .rept LOADS / 2
    .word (index * 0x00010001) ^ 0x50505050
    .set index, index + 1
    .endr

    .section .signature, "aw"
signature_begin:
results:
    .fill 9, 4, 0xA5A5A5A5
signature_end:
