# ----------------------------------------------------------------------------
# edac_bus.s  Single and double bus errors from the memory backdoor
# ----------------------------------------------------------------------------

# Each case asks the bench to corrupt bits of one half-word in memory, then
# reads it through the bus. Command 0x5x markers have the bench check
# error_flag at that point.

    .include "common.inc"

    .equ LINES,               0x00040100
    .equ END_INTERRUPT_STORM, 0xF1F0

.macro COUNTS
    lw      a0, REG_CORRECTED(s0)
    SAVE    a0
    lw      a0, REG_UNCORRECTABLE(s0)
    SAVE    a0
    sw      zero, REG_CORRECTED(s0)
    sw      zero, REG_UNCORRECTABLE(s0)
.endm

.macro ERRORS
    lw      a0, REG_ERROR_STATUS(s0)
    SAVE    a0
    lw      a0, REG_LOAD_ERROR_ADDR(s0)
    SAVE    a0
    lw      a0, REG_STORE_ERROR_ADDR(s0)
    SAVE    a0
.endm

    PROGRAM_START
    la      s1, results
    li      s0, STATUS_BASE
    la      a0, handler
    csrw    mtvec, a0
    la      a4, trap_log
    li      a5, LINES

# ============================================================================
# One bit: corrected on every read, in data and in check bits
# ============================================================================

#! on 0x40 corrupt 0x00040100 0x0008 0x00
#! on 0x41 corrupt 0x00040142 0x0000 0x04
    COMMAND_SYNC 0x40
    lw      a2, 0(a5)
    lw      a3, 0(a5)
    SAVE    a2
    SAVE    a3
    COUNTS
    COMMAND_SYNC 0x41
    lw      a2, 0x40(a5)
    SAVE    a2
    li      a1, UNCACHED
    add     a1, a1, a5
    lw      a2, 0x40(a1)
    SAVE    a2
    COUNTS

# ============================================================================
# Two bits in the requested word of a fill
# ============================================================================

#! on 0x42 corrupt 0x00040180 0x0003 0x00
#! on 0x50 flag 1
#! on 0x51 flag 0
    COMMAND_SYNC 0x42
    li      a2, -1
    lw      a2, 0x80(a5)
    SAVE    a2
    ERRORS
    COMMAND 0x50
    lw      a3, 0x84(a5)
    SAVE    a3
    COUNTS
    li      a0, 1
    sw      a0, REG_ERROR_STATUS(s0)
    lw      a0, REG_ERROR_STATUS(s0)
    SAVE    a0
    COMMAND 0x51

# ============================================================================
# Two bits in a word that no access asked for
# ============================================================================

#! on 0x43 corrupt 0x000401C6 0x0410 0x00
    COMMAND_SYNC 0x43
    lw      a2, 0xC0(a5)
    lw      a3, 0xC0(a5)
    SAVE    a2
    SAVE    a3
    COUNTS
    ERRORS

# ============================================================================
# Byte stores over one and two bit errors
# ============================================================================

# The merge read of a two-bit half-word leaves it unwritten and raises an
# imprecise store error. A one-bit half-word is corrected and merged.
#! on 0x44 corrupt 0x00040200 0x0000 0x03
#! on 0x45 corrupt 0x00040240 0x0100 0x00
#! on 0x52 flag 1
#! on 0x53 flag 0
    COMMAND_SYNC 0x44
    li      a1, 0xEE
    sb      a1, 0x101(a5)
    lw      a0, MARKER_END(gp)
    ERRORS
    COUNTS
    COMMAND 0x52
    li      a0, 2
    sw      a0, REG_ERROR_STATUS(s0)
    COMMAND 0x53
    COMMAND_SYNC 0x45
    li      a1, 0x77
    sb      a1, 0x141(a5)
    lw      a2, 0x140(a5)
    SAVE    a2
    lw      a2, 0x140(a5)
    SAVE    a2
    COUNTS

# ============================================================================
# Uncached loads of a two-bit word
# ============================================================================

#! on 0x46 corrupt 0x00040280 0x8001 0x00
    COMMAND_SYNC 0x46
    li      a1, UNCACHED
    add     a1, a1, a5
    li      a2, -1
    lw      a2, 0x180(a1)
    SAVE    a2
    lhu     a3, 0x182(a1)
    SAVE    a3
    ERRORS
    COUNTS
    li      a0, 1
    sw      a0, REG_ERROR_STATUS(s0)

# ============================================================================
# Fetch of a line with a two-bit word
# ============================================================================

# The good word of the line runs, the bad one faults (mcause 1).
#! on 0x47 corrupt 0x00002000 0x0030 0x00
    COMMAND_SYNC 0x47
    li      a1, 0
    la      a2, bad_line
    jalr    ra, 4(a2)
    SAVE    a1
    jalr    ra, 0(a2)
    SAVE    a1
    lw      a0, REG_ERROR_STATUS(s0)
    SAVE    a0
    li      a0, 4
    sw      a0, REG_ERROR_STATUS(s0)
    sw      zero, REG_CORRECTED(s0)
    sw      zero, REG_UNCORRECTABLE(s0)

# ============================================================================
# Load error reported through the interrupt
# ============================================================================

#! on 0x48 corrupt 0x000402C0 0x0000 0x30
    li      a0, 1
    sw      a0, REG_IRQ_ENABLE(s0)
    li      a0, 0x800
    csrw    mie, a0
    csrsi   mstatus, 8
    li      t2, 0
    COMMAND_SYNC 0x48
    lw      a2, 0x1C0(a5)
    SAVE    a2
1:
    beqz    t2, 1b
    csrci   mstatus, 8
    sw      zero, REG_IRQ_ENABLE(s0)
    ERRORS
    COUNTS
    sub     a0, a4, zero
    la      a1, trap_log
    sub     a0, a0, a1
    SAVE    a0

# ============================================================================
# Bad words on a wrong path
# ============================================================================

# Each bad word follows a taken jump, in the jump's own line and at the start
# of the next line, so it is fetched on the sequential prediction and never
# executed. ERROR_STATUS bit 2 and error_flag must stay low, and the bus
# counts of these fills are not kept.
#! on 0x49 spi_write 0x05 0x00000004
#! on 0x4A corrupt 0x00003044 0x0000 0x0C
#! on 0x4B corrupt 0x00003052 0x0600 0x00
#! on 0x54 flag 0
    la      a0, fetch_handler
    csrw    mtvec, a0
    COMMAND 0x49
1:
    lw      a0, REG_IRQ_ENABLE(s0)
    beqz    a0, 1b
    COMMAND_SYNC 0x4A
    COMMAND_SYNC 0x4B
    la      a2, jump_over_word
    jalr    ra, 0(a2)
    la      a2, jump_over_line
    jalr    ra, 0(a2)
    li      a0, 60
1:
    addi    a0, a0, -1
    bnez    a0, 1b
    lw      a0, REG_ERROR_STATUS(s0)
    SAVE    a0
    COMMAND 0x54
    li      a0, 4
    sw      a0, REG_ERROR_STATUS(s0)

# ============================================================================
# Fetch error reported through the interrupt
# ============================================================================

# The bad word takes its instruction access fault first. The fault records
# the fetch error, and the interrupt for it follows the handler's mret once.
#! on 0x4C corrupt 0x00003002 0x0000 0x21
#! on 0x55 flag 0
    li      a0, 0x800
    csrw    mie, a0
    csrsi   mstatus, 8
    li      t2, 0
    COMMAND_SYNC 0x4C
    la      a2, fetch_bad
    jalr    ra, 0(a2)
    SAVE    t2
    li      a0, 200
1:
    lw      a1, fetch_log + 32
    bnez    a1, 2f
    addi    a0, a0, -1
    bnez    a0, 1b
2:
    csrci   mstatus, 8
    sw      zero, REG_IRQ_ENABLE(s0)
    lw      a0, REG_ERROR_STATUS(s0)
    SAVE    a0
    COMMAND 0x55
    sw      zero, REG_CORRECTED(s0)
    sw      zero, REG_UNCORRECTABLE(s0)
    FINISH

# ============================================================================
# Handler
# ============================================================================

    .balign 64
handler:
    csrr    t1, mcause
    sw      t1, 0(a4)
    csrr    t1, mepc
    sw      t1, 4(a4)
    csrr    t1, mtval
    sw      t1, 8(a4)
    addi    a4, a4, 12
    csrr    t1, mcause
    bltz    t1, 2f
    csrw    mepc, ra
    mret
2:
    li      t1, 1
    sw      t1, REG_ERROR_STATUS(s0)
    li      t2, 1
    mret

    .balign 4096
    .skip 0x1000
bad_line:
    li      a1, 0x66
    j       good_word
good_word:
    li      a1, 0x99
    ret

# ============================================================================
# Handler of the fetch-error cases
# ============================================================================

# An exception is logged and skips its instruction. The interrupt reads
# ERROR_STATUS, writes the value back and reads it again. Interrupts past
# the eighth end the program, because a fault that is never reached would
# otherwise repeat them without end.
    .balign 64
fetch_handler:
    csrw    mscratch, a0
    la      a0, fetch_log
    csrr    t1, mcause
    bltz    t1, 1f
    sw      t1, 0(a0)
    csrr    t1, mepc
    sw      t1, 4(a0)
    csrr    t1, mtval
    sw      t1, 8(a0)
    lw      t1, 12(a0)
    addi    t1, t1, 1
    sw      t1, 12(a0)
    csrr    t1, mepc
    addi    t1, t1, 4
    csrw    mepc, t1
    csrr    a0, mscratch
    mret
1:
    sw      t1, 16(a0)
    csrr    t1, mepc
    sw      t1, 20(a0)
    lw      t1, REG_ERROR_STATUS(s0)
    sw      t1, 24(a0)
    sw      t1, REG_ERROR_STATUS(s0)
    lw      t1, REG_ERROR_STATUS(s0)
    sw      t1, 28(a0)
    lw      t1, 32(a0)
    addi    t1, t1, 1
    sw      t1, 32(a0)
    addi    t1, t1, -8
    bgtz    t1, 2f
    csrr    a0, mscratch
    mret
2:
    FAIL    END_INTERRUPT_STORM

# ============================================================================
# Bad words
# ============================================================================

# None of these lines is fetched before its case, so each starts out of the
# I-cache.
    .balign 4096
fetch_bad:
    addi    t2, t2, 1
    ret

    .balign 64
jump_over_word:
    ret
    addi    t2, t2, 1
    .balign 8
    nop
jump_over_line:
    ret
    addi    t2, t2, 1

    .section .cold, "aw"
    .set index, 0
    .rept 256
    .word ((index * 0x01000001) ^ 0x00C0FFEE) & 0xFFFFFFFF
    .set index, index + 1
    .endr

    .section .signature, "aw"
signature_begin:
results:
    .fill 59, 4, 0xA5A5A5A5
trap_log:
    .fill 6, 4, 0xA5A5A5A5
fetch_log:
    .fill 9, 4, 0
signature_end:

# The interrupt may come at any instruction of the wait
#! mask trap_log+16 0x00000000

# So may the fetch-error interrupt after the fault's mret
#! mask fetch_log+20 0x00000000
