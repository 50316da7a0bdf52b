# ----------------------------------------------------------------------------
# traps.s  Synchronous traps, mret and the external interrupt
# ----------------------------------------------------------------------------

# The handler logs mcause, mepc and mtval for every trap. Synchronous traps
# resume after the trapping instruction, fetch faults at the address in ra.

    .include "common.inc"

.macro EXPECT_TRAP
    SAVE    zero
.endm

    PROGRAM_START
    la      s1, results
    la      a0, handler
    csrw    mtvec, a0
    la      s0, trap_log

# ============================================================================
# Synchronous traps
# ============================================================================

    ecall
    ebreak
    .word   0x00000000
    .word   0x00100813
    csrr    a0, 0x7C0
    csrw    mhartid, a0
    csrw    cycle, a0
    csrs    instreth, a0

# x16 as the second source of an add, a store and a branch
    la      a1, results
    .word   0x01058533
    .word   0x0105A023
    .word   0x01058463

# Misaligned and faulting data accesses leave their destination unchanged
    li      a1, 0x10002
    li      a2, 0x11111111
    lw      a2, 0(a1)
    SAVE    a2
    lh      a2, 1(a1)
    lhu     a2, 3(a1)
    sw      a2, 0(a1)
    sh      a2, 1(a1)
    li      a1, 0x40000000
    lw      a2, 0(a1)
    SAVE    a2
    sw      a2, 0(a1)
    li      a1, 0x80100000
    lb      a2, 0(a1)
    sb      a2, 0(a1)
    li      a1, 0xFFFEFFFC
    lw      a2, 0(a1)

# Region checks where the offset carries into or borrows from bit 12: faults
# above the 1 MiB window, below the uncached window and in the page under
# the status page, and status loads reached through a carry and a borrow
    li      a1, 0x000FFFFC
    lw      a2, 4(a1)
    li      a1, 0x80000000
    lw      a2, -4(a1)
    li      a1, 0xFFF00FFC
    lw      a2, 4(a1)
    sw      a2, 4(a1)
    li      a1, 0xFFFFEFFC
    lw      a2, 4(a1)
    SAVE    a2
    li      a2, 0x11111111
    lw      a2, -4(zero)
    SAVE    a2

# Fetch outside the cached range: the uncached alias, and above 1 MiB
    li      a1, 0x80000100
    jalr    ra, 0(a1)
    li      a1, 0x00100000
    jalr    ra, 0(a1)

# Sequential fetch into the next 16 KiB block, and off the top of the cached
# range, where the fault has the first address above it
    jal     ra, block_edge
    SAVE    a0
    li      a1, 0x000FFFF8
    jalr    ra, 0(a1)

# Jump to an address that is not a multiple of 4
    la      a1, 1f
    jalr    ra, 2(a1)
1:
    nop

# Nothing retires from a trapping instruction
    csrr    a3, minstret
    ecall
    csrr    a4, minstret
    sub     a4, a4, a3
    SAVE    a4

# mstatus after the traps: MIE clear, MPIE set by the last mret
    csrr    a0, mstatus
    SAVE    a0

# ============================================================================
# External interrupt
# ============================================================================

# The CPU itself flips lane 0's fetch PC. The resync sets ERROR_STATUS bit 8,
# which is enabled in IRQ_ENABLE. With MIE clear the interrupt only shows
# in mip, and it is taken once MIE is set.
    li      a4, STATUS_BASE
    li      a0, 0x100
    sw      a0, REG_IRQ_ENABLE(a4)
    li      a0, 0x800
    csrw    mie, a0
    li      a0, (2 << 7) | (0 << 2) | 0
    sw      a0, REG_FAULT_INJECT(a4)
    li      a1, 200
2:
    addi    a1, a1, -1
    bnez    a1, 2b
    csrr    a0, mip
    SAVE    a0
    lw      a0, REG_ERROR_STATUS(a4)
    SAVE    a0
    li      a5, 0
    csrsi   mstatus, 8
3:
    beqz    a5, 3b
    csrr    a0, mip
    SAVE    a0
    csrr    a0, mstatus
    SAVE    a0
    lw      a0, REG_ERROR_STATUS(a4)
    SAVE    a0
    lw      a0, REG_RESYNC_COUNT(a4)
    SAVE    a0
    csrci   mstatus, 8
    sw      zero, REG_IRQ_ENABLE(a4)

# mret to a chosen address, with MPIE set
    la      a0, 4f
    csrw    mepc, a0
    li      a0, 0x80
    csrs    mstatus, a0
    mret
    li      a5, 0xBAD
4:
    csrr    a0, mstatus
    SAVE    a0
    csrci   mstatus, 8
    SAVE    a5

# ============================================================================
# Carry out of the low 12 address bits
# ============================================================================

# Base bits [11:0] and the offset sum across every carry-tree node near the
# top of the cached range, where the carry decides whether the load faults.
# A positive offset starts from page 0x000FF and a negative one from page
# 0x00100. A lane that decides otherwise forces a resync, so the count is
# saved behind the cases.
.macro LOW_CARRY low, offset
    .if (\offset) & 0x800
    li      a1, 0x00100000 + (\low)
    lb      a2, (\offset) - 0x1000(a1)
    .else
    li      a1, 0x000FF000 + (\low)
    lb      a2, \offset(a1)
    .endif
.endm

    li      a4, STATUS_BASE
    sw      zero, REG_RESYNC_COUNT(a4)
    li      a0, 0x700
    sw      a0, REG_ERROR_STATUS(a4)

# Every bit propagates and none generates
    LOW_CARRY 0xFFF, 0x000
    LOW_CARRY 0x7FF, 0x800

# Generated at bit i and propagated to the top: a fault
    .irp position, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11
    LOW_CARRY (0xFFF << \position) & 0xFFF, 1 << \position
    .endr
    .irp position, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10
    LOW_CARRY (0x7FF << \position) & 0x7FF, 0x800 | (1 << \position)
    .endr

# Generated at bit j - 1 and stopped at bit j: no fault
    .irp position, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11
    LOW_CARRY 0xFFF & ~(1 << \position), 1 << (\position - 1)
    .endr
    .irp position, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10
    LOW_CARRY 0x7FF & ~(1 << \position), 0x800 | (1 << (\position - 1))
    .endr

# ============================================================================
# Link across a PC increment block
# ============================================================================

# The lane forms the sequential PC in 6-bit blocks of the word address. The
# jal of increment_edge sits at offset 0x1FC of a 512-byte block, so its
# link carries out of PC bits 7:2 and through bit 8. The resync count below
# covers this case too.
    jal     ra, increment_edge
    SAVE    a0

    lw      a0, REG_RESYNC_COUNT(a4)
    SAVE    a0
    lw      a0, REG_ERROR_STATUS(a4)
    SAVE    a0

    sub     a0, s0, zero
    la      a1, trap_log
    sub     a0, a0, a1
    SAVE    a0
    FINISH

# ============================================================================
# Handler
# ============================================================================

    .balign 64
handler:
    csrr    t1, mcause
    sw      t1, 0(s0)
    csrr    t1, mepc
    sw      t1, 4(s0)
    csrr    t1, mtval
    sw      t1, 8(s0)
    csrr    t1, mstatus
    sw      t1, 12(s0)
    addi    s0, s0, 16
    csrr    t1, mcause
    bltz    t1, 6f
    li      t2, 1
    beq     t1, t2, 5f
    csrr    t1, mepc
    addi    t1, t1, 4
    csrw    mepc, t1
    mret
5:
    csrw    mepc, ra
    mret
6:
    li      t1, STATUS_BASE
    li      t2, 0x100
    sw      t2, REG_ERROR_STATUS(t1)
    li      a5, 1
    mret

# ============================================================================
# Code at block edges
# ============================================================================

# Link across a PC increment block
    .balign 512
    .skip   0x1F8
increment_edge:
    nop
    jal     a0, 1f
1:
    ret

    .section .block_edge, "ax"
    nop
    nop
block_edge:
    auipc   a0, 0
    ret

    .section .range_top, "ax"
    nop
    nop

    .section .signature, "aw"
signature_begin:
results:
    .fill 32, 4, 0xA5A5A5A5
trap_log:
    .fill 240, 4, 0xA5A5A5A5
signature_end:

# The interrupted instruction lies anywhere in the wait loop
#! mask trap_log+0x1E4 0x00000000
