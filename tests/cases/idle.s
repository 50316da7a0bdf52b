# ----------------------------------------------------------------------------
# idle.s  Host-driven program for the SPI and reset runs
# ----------------------------------------------------------------------------

# The program spins on SCRATCH. The host asks it to store x15 (a5), which a
# lane fault may have flipped, or to write its signature and end.

    .include "common.inc"

    .equ REQUEST_STORE_X15, 0x5A5A0001
    .equ REQUEST_FINISH,    0x5A5A0002

    PROGRAM_START
    li      a5, 0x0F0F0F0F
    li      s0, STATUS_BASE
    li      a2, REQUEST_STORE_X15
    li      a3, REQUEST_FINISH
    la      a4, x15_copy

poll:
    lw      a0, REG_SCRATCH(s0)
    beq     a0, a3, done
    bne     a0, a2, poll
    sw      a5, 0(a4)
    j       poll

done:
    la      s1, results
    lw      a0, REG_ID(s0)
    SAVE    a0
    lw      a0, REG_CONTROL(s0)
    SAVE    a0
    lw      a0, REG_STATUS(s0)
    SAVE    a0
    lw      a0, REG_MBIST_RESULT(s0)
    SAVE    a0
    lw      a0, REG_ERROR_STATUS(s0)
    SAVE    a0
    lw      a0, REG_SCRATCH(s0)
    SAVE    a0
    SAVE    a5
    FINISH

    .data
x15_copy:
    .word   0

    .section .signature, "aw"
signature_begin:
results:
    .fill 8, 4, 0xA5A5A5A5
signature_end:

# The host ends the program through SCRATCH
#! scratch 0x5A5A0002
