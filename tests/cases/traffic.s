# ----------------------------------------------------------------------------
# traffic.s  Idempotent bus traffic for the reset runs
# ----------------------------------------------------------------------------

# Every pass writes the same values, so a run cut by a reset and started
# again ends with the same signature.

    .include "common.inc"

    .equ WORDS, 96

    PROGRAM_START
    la      s1, results
    li      s0, 0x00020000
    li      a5, 2

pass:
# Word stores to cold lines, then byte stores (read-modify-write)
    mv      a0, s0
    li      a1, WORDS
    li      a2, 0x01020304
1:
    sw      a2, 0(a0)
    add     a2, a2, a2
    addi    a2, a2, 7
    addi    a0, a0, 4
    addi    a1, a1, -1
    bnez    a1, 1b
    li      a1, 24
    li      a3, 0x40
2:
    sb      a3, 1(a0)
    addi    a3, a3, 3
    addi    a0, a0, 4
    addi    a1, a1, -1
    bnez    a1, 2b

# Cached sum (fills, then hits), and aliasing lines 2 KiB apart
    mv      a0, s0
    li      a1, WORDS + 24
    li      a4, 0
3:
    lw      a2, 0(a0)
    add     a4, a4, a2
    li      t1, 2048
    add     t1, t1, a0
    lw      a2, 0(t1)
    xor     a4, a4, a2
    li      t2, 2048
    add     t1, t1, t2
    lw      a2, 0(t1)
    add     a4, a4, a2
    addi    a0, a0, 4
    addi    a1, a1, -1
    bnez    a1, 3b

# Uncached sum of the same words
    li      a0, UNCACHED
    add     a0, a0, s0
    li      a1, WORDS + 24
    li      a3, 0
4:
    lw      a2, 0(a0)
    add     a3, a3, a2
    addi    a0, a0, 4
    addi    a1, a1, -1
    bnez    a1, 4b

    addi    a5, a5, -1
    bnez    a5, pass
    SAVE    a4
    SAVE    a3
    lw      a0, 0(s0)
    SAVE    a0
    lw      a0, 4 * (WORDS + 23)(s0)
    SAVE    a0
    FINISH

    .section .signature, "aw"
signature_begin:
results:
    .fill 4, 4, 0xA5A5A5A5
signature_end:
