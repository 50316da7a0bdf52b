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

    .section .signature, "aw"
signature_begin:
results:
    .fill 24, 4, 0xA5A5A5A5
trap_log:
    .fill 112, 4, 0xA5A5A5A5
signature_end:

# The interrupted instruction lies anywhere in the wait loop
#! mask trap_log+0x1A4 0x00000000
