# ----------------------------------------------------------------------------
# isa.s  RV32E instructions, CSRs, status reads and FENCE.I
# ----------------------------------------------------------------------------

    .include "common.inc"

.macro ALU3 operation, a, b
    li      a0, \a
    li      a1, \b
    \operation a2, a0, a1
    SAVE    a2
.endm

.macro ALUI operation, a, immediate
    li      a0, \a
    \operation a2, a0, \immediate
    SAVE    a2
.endm

    PROGRAM_START
    la      s1, results

# ============================================================================
# Upper immediates and register zero
# ============================================================================

    lui     a0, 0xABCDE
    SAVE    a0
here:
    auipc   a0, 0x12
    SAVE    a0
    addi    x0, x0, 5
    SAVE    x0
    li      a0, -1
    mv      x0, a0
    SAVE    x0

# ============================================================================
# Immediate arithmetic
# ============================================================================

    ALUI    addi,  0x7FFFFFFF, 1
    ALUI    addi,  0, -2048
    ALUI    addi,  0x12345678, 2047
    ALUI    slti,  -5, -4
    ALUI    slti,  5, -4
    ALUI    sltiu, 5, -4
    ALUI    sltiu, -3, -4
    ALUI    xori,  0x0F0F0F0F, -1
    ALUI    xori,  0x0F0F0F0F, 0x555
    ALUI    ori,   0x80000000, 0x7FF
    ALUI    andi,  0xFFFFFFFF, -2048
    ALUI    andi,  0x12345678, 0x0F0
    ALUI    slli,  0x80000001, 0
    ALUI    slli,  0x80000001, 1
    ALUI    slli,  0x00000001, 31
    ALUI    srli,  0x80000000, 31
    ALUI    srli,  0x80000001, 1
    ALUI    srai,  0x80000000, 31
    ALUI    srai,  0x40000000, 30
    ALUI    srai,  0x87654321, 4

# ============================================================================
# Register arithmetic
# ============================================================================

    ALU3    add,  0x7FFFFFFF, 1
    ALU3    add,  0xFFFFFFFF, 0xFFFFFFFF
    ALU3    sub,  0, 1
    ALU3    sub,  0x80000000, 1
    ALU3    sll,  0x12345678, 4
    ALU3    sll,  0x12345678, 0xFFFFFFE4
    ALU3    slt,  0x80000000, 0x7FFFFFFF
    ALU3    slt,  0x7FFFFFFF, 0x80000000
    ALU3    slt,  -1, -1
    ALU3    sltu, 0x80000000, 0x7FFFFFFF
    ALU3    sltu, 0, 1
    ALU3    xor,  0xFF00FF00, 0x0FF00FF0
    ALU3    srl,  0x80000000, 0xFFFFFFFF
    ALU3    srl,  0xF0000000, 36
    ALU3    sra,  0x80000000, 0xFFFFFFFF
    ALU3    sra,  0xF0000000, 4
    ALU3    or,   0xF0F0F0F0, 0x0000FFFF
    ALU3    and,  0xF0F0F0F0, 0x0000FFFF

# Back-to-back dependences through the bypasses
    li      a0, 1
    add     a0, a0, a0
    add     a0, a0, a0
    sub     a1, a0, a0
    add     a1, a1, a0
    xor     a2, a1, a0
    or      a2, a2, a1
    SAVE    a0
    SAVE    a1
    SAVE    a2

# ============================================================================
# Branches and jumps
# ============================================================================

# Bit k of a3 records whether branch k was taken
.macro BRANCH operation, a, b, bit
    li      a0, \a
    li      a1, \b
    \operation a0, a1, 1f
    j       2f
1:
    li      t2, 1 << \bit
    or      a3, a3, t2
2:
.endm

    li      a3, 0
    BRANCH  beq,  5, 5, 0
    BRANCH  beq,  5, 6, 1
    BRANCH  bne,  5, 6, 2
    BRANCH  bne,  5, 5, 3
    BRANCH  blt,  -1, 0, 4
    BRANCH  blt,  0, -1, 5
    BRANCH  bge,  0, -1, 6
    BRANCH  bge,  -1, 0, 7
    BRANCH  bge,  3, 3, 8
    BRANCH  bltu, 0, -1, 9
    BRANCH  bltu, -1, 0, 10
    BRANCH  bgeu, -1, 0, 11
    BRANCH  bgeu, 0, -1, 12
    BRANCH  bgeu, 7, 7, 13
    SAVE    a3

    jal     a0, 1f
1:
    SAVE    a0
    la      a1, 2f
    jalr    a2, 1(a1)
    li      a3, 0xBAD
2:
    SAVE    a2
    la      a1, 3f
    jalr    a1, 0(a1)
3:
    SAVE    a1

# ============================================================================
# Loads and stores, cached and uncached
# ============================================================================

    la      s0, buffer
    li      a0, 0x8899AABB
    sw      a0, 0(s0)
    li      a0, 0xC3
    sb      a0, 4(s0)
    li      a0, 0x5A
    sb      a0, 5(s0)
    li      a0, 0xF00D
    sh      a0, 6(s0)
    lw      a1, 0(s0)
    SAVE    a1
    lb      a1, 3(s0)
    SAVE    a1
    lbu     a1, 3(s0)
    SAVE    a1
    lh      a1, 2(s0)
    SAVE    a1
    lhu     a1, 2(s0)
    SAVE    a1
    lb      a1, 4(s0)
    SAVE    a1
    lbu     a1, 5(s0)
    SAVE    a1
    lh      a1, 6(s0)
    SAVE    a1
    lw      a1, 4(s0)
    SAVE    a1

# The same words through the uncached alias
    li      a4, UNCACHED
    add     a4, a4, s0
    lw      a1, 0(a4)
    SAVE    a1
    lh      a1, 6(a4)
    SAVE    a1
    lbu     a1, 4(a4)
    SAVE    a1

# Uncached stores to a line never cached, then cached loads of it
    li      a0, 0x01234567
    sw      a0, 64(a4)
    li      a0, 0x9ABC
    sh      a0, 68(a4)
    li      a0, 0xDE
    sb      a0, 71(a4)
    lw      a1, 64(s0)
    SAVE    a1
    lw      a1, 68(s0)
    SAVE    a1

# Load-use and a load feeding a store
    lw      a1, 0(s0)
    addi    a1, a1, 1
    sw      a1, 8(s0)
    lw      a2, 8(s0)
    SAVE    a2

# ============================================================================
# CSRs
# ============================================================================

    li      a0, 0x13579BDF
    csrw    mscratch, a0
    csrrs   a1, mscratch, zero
    SAVE    a1
    li      a0, 0xFF
    csrrc   a1, mscratch, a0
    SAVE    a1
    csrrs   a1, mscratch, a0
    SAVE    a1
    csrrwi  a1, mscratch, 0x15
    SAVE    a1
    csrrsi  a1, mscratch, 0x0A
    SAVE    a1
    csrrci  a1, mscratch, 0x01
    SAVE    a1
    csrr    a1, mscratch
    SAVE    a1
    csrr    a1, misa
    SAVE    a1
    csrr    a1, mhartid
    SAVE    a1
    li      a0, 0x00012340
    csrw    mtvec, a0
    csrr    a1, mtvec
    SAVE    a1
    li      a0, 0x00000103
    csrw    mepc, a0
    csrr    a1, mepc
    SAVE    a1
    li      a0, 0x8000000B
    csrw    mcause, a0
    csrr    a1, mcause
    SAVE    a1
    li      a0, 0xCAFEF00D
    csrw    mtval, a0
    csrr    a1, mtval
    SAVE    a1
    li      a0, 0x88
    csrw    mstatus, a0
    csrr    a1, mstatus
    SAVE    a1
    csrw    mstatus, zero
    csrr    a1, mstatus
    SAVE    a1
    li      a0, -1
    csrw    mie, a0
    csrr    a1, mie
    SAVE    a1
    csrw    mie, zero
    csrr    a1, mip
    SAVE    a1

# Counters: minstret counts retired instructions exactly
    csrr    a0, minstret
    nop
    nop
    nop
    csrr    a1, minstret
    sub     a1, a1, a0
    SAVE    a1
    csrr    a0, minstreth
    SAVE    a0
    csrr    a0, mcycleh
    SAVE    a0
    csrr    a0, mcycle
    nop
    csrr    a1, mcycle
    sub     a1, a1, a0
    la      a2, sig_cycles
    sw      a1, 0(a2)

# User counters alias mcycle and minstret. Each pair is read back to back,
# so the difference is one instruction. The loop runs twice so that the
# second, saved pass fetches from a warm I-cache without a bubble.
    li      a5, 2
1:
    csrr    a0, cycle
    csrr    a1, mcycle
    csrr    a2, mcycle
    csrr    a3, cycle
    csrr    a4, instret
    csrr    t1, minstret
    csrr    t2, minstret
    csrr    s0, instret
    sub     a1, a1, a0
    sub     a3, a3, a2
    sub     t1, t1, a4
    sub     s0, s0, t2
    addi    a5, a5, -1
    bnez    a5, 1b
    SAVE    a1
    SAVE    a3
    SAVE    t1
    SAVE    s0
    csrr    a0, cycleh
    csrr    a1, mcycleh
    sub     a1, a1, a0
    SAVE    a1
    csrr    a0, instreth
    SAVE    a0

# Identification registers read zero
    li      a0, -1
    csrr    a0, mvendorid
    SAVE    a0
    li      a0, -1
    csrr    a0, marchid
    SAVE    a0
    li      a0, -1
    csrr    a0, mimpid
    SAVE    a0

# WFI retires as a no-op
    csrr    a3, minstret
    wfi
    csrr    a4, minstret
    sub     a4, a4, a3
    SAVE    a4

# ============================================================================
# Counter halves and mtval written by the CPU
# ============================================================================

# mcycleh keeps the written value, also over a write to another CSR
    li      a0, 0x00A5C300
    csrw    mcycleh, a0
    csrr    a1, mcycleh
    SAVE    a1
    csrw    mscratch, zero
    csrr    a1, mcycleh
    SAVE    a1

# The high half is written first, so the low half wraps into it exactly once
    li      a0, 0x00A5C300
    csrw    mcycleh, a0
    li      a1, -16
    csrw    mcycle, a1
    li      a2, 16
1:
    addi    a2, a2, -1
    bnez    a2, 1b
    csrr    a1, mcycleh
    sub     a1, a1, a0
    SAVE    a1

    li      a0, 0x35010FF2
    csrw    mtval, a0
    csrr    a1, mtval
    SAVE    a1
    csrw    mtval, zero
    csrr    a1, mtval
    SAVE    a1

# ============================================================================
# FENCE and FENCE.I over patched code
# ============================================================================

    fence
    jal     ra, patch_site
    SAVE    a0
    la      a1, patch_site
    li      a2, 0x00200513
    sw      a2, 0(a1)
    .word   0x0000100F
    jal     ra, patch_site
    SAVE    a0

# FENCE.I ignores its rd field, so a5 keeps its value
    li      a5, 0x600DF00D
    .word   0x0000178F
    SAVE    a5
    mv      a1, a5
    SAVE    a1

# ============================================================================
# Status registers from the CPU
# ============================================================================

    li      s0, STATUS_BASE
    lw      a1, REG_ID(s0)
    SAVE    a1
    lw      a1, REG_SCRUB_INTERVAL(s0)
    SAVE    a1
    lw      a1, REG_CHECK_MASK(s0)
    SAVE    a1
    li      a0, 0x76543210
    sw      a0, REG_SCRATCH(s0)
    lw      a1, REG_SCRATCH(s0)
    SAVE    a1
    li      a0, -1
    sw      a0, REG_IRQ_ENABLE(s0)
    lw      a1, REG_IRQ_ENABLE(s0)
    SAVE    a1
    sw      zero, REG_IRQ_ENABLE(s0)
    sw      a0, REG_ID(s0)
    lw      a1, REG_ID(s0)
    SAVE    a1
    lw      a1, REG_STATUS(s0)
    SAVE    a1
    lw      a1, REG_ERROR_STATUS(s0)
    SAVE    a1
    lw      a1, REG_CORRECTED(s0)
    SAVE    a1
    lw      a1, REG_UNCORRECTABLE(s0)
    SAVE    a1
    lw      a1, REG_RESYNC_COUNT(s0)
    SAVE    a1
    lw      a1, 0x3C(s0)
    SAVE    a1

# CONTROL is read-only for the CPU: a write of CORE_HOLD must not hold it
    li      a0, 1
    sw      a0, REG_CONTROL(s0)
    lw      a1, REG_CONTROL(s0)
    SAVE    a1
    FINISH

    .balign 8
patch_site:
    li      a0, 1
    ret

    .data
    .balign 64
buffer:
    .fill 32, 4, 0

    .section .signature, "aw"
signature_begin:
results:
    .fill 160, 4, 0xA5A5A5A5
sig_cycles:
    .fill 1, 4, 0xA5A5A5A5
signature_end:

#! mask sig_cycles 0x00000000
