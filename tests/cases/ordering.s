# ----------------------------------------------------------------------------
# ordering.s  Requests that meet on one address or resource
# ----------------------------------------------------------------------------

    .include "common.inc"

    .equ COLD,   0x00040000
    .equ WARM,   0x00050000
    .equ HOLE,   0x00000100

    PROGRAM_START
    j       main

# Data hole at 0x100 for the two-store merge
    .org HOLE
    .word   0, 0

main:
    la      s1, results
    li      s0, WARM

# Warm the first 1 KiB of WARM
    mv      a0, s0
    li      a1, 128
1:
    lw      a2, 0(a0)
    addi    a0, a0, 8
    addi    a1, a1, -1
    bnez    a1, 1b

# ============================================================================
# Load then store to one cold word, 0 to 2 instructions apart
# ============================================================================

    li      a4, COLD
    li      a1, 0x11112222
    lw      a0, 0(a4)
    sw      a1, 0(a4)
    lw      a2, 64(a4)
    nop
    sw      a1, 64(a4)
    lw      a3, 128(a4)
    nop
    nop
    sw      a1, 128(a4)
    SAVE    a0
    SAVE    a2
    SAVE    a3
    lw      a0, 0(a4)
    SAVE    a0
    lw      a0, 64(a4)
    SAVE    a0
    lw      a0, 128(a4)
    SAVE    a0

# ============================================================================
# Four loads to one cold line: one fill, then a store and a reload
# ============================================================================

#! on 0x10 bus_reads 0x00040200 4
    li      a4, COLD + 0x200
    COMMAND_SYNC 0x10
    lw      a0, 0(a4)
    lw      a1, 4(a4)
    lw      a2, 0(a4)
    lw      a3, 4(a4)
    SAVE    a0
    SAVE    a1
    SAVE    a2
    SAVE    a3
    li      a0, 0x0BADCAFE
    sw      a0, 0(a4)
    lw      a1, 0(a4)
    SAVE    a1
    lw      a1, 0(a4)
    SAVE    a1

# ============================================================================
# Forwarding against a full store buffer, bus phase 0 to 5
# ============================================================================

# The oldest entry may free while the load that matched it is in the
# pipeline, and the store behind it takes the slot.
.macro FORWARD_WORDS phase, stores, offset
    lw      t0, MARKER_END(gp)
    li      a0, 0x30000000 + \offset
    .rept \phase
    nop
    .endr
    .set slot, 0
    .rept \stores
    sw      a0, \offset + 8 * slot(s0)
    addi    a0, a0, 1
    .set slot, slot + 1
    .endr
    lw      a2, \offset(s0)
    sw      a0, \offset + 8 * \stores(s0)
    lw      a3, \offset + 8 * (\stores - 1)(s0)
    lw      a5, \offset + 8 * \stores(s0)
    SAVE    a2
    SAVE    a3
    SAVE    a5
.endm

.macro FORWARD_BYTES phase, offset
    lw      t0, MARKER_END(gp)
    li      a0, 0x40 + \offset
    .rept \phase
    nop
    .endr
    .set slot, 0
    .rept 8
    sb      a0, \offset + 8 * slot + 1(s0)
    addi    a0, a0, 1
    .set slot, slot + 1
    .endr
    lbu     a2, \offset + 1(s0)
    sb      a0, \offset + 65(s0)
    lhu     a3, \offset + 56(s0)
    lbu     a5, \offset + 65(s0)
    SAVE    a2
    SAVE    a3
    SAVE    a5
.endm

    .set phase, 0
    .rept 6
    FORWARD_WORDS phase, 8, 0
    FORWARD_WORDS phase, 9, 256
    FORWARD_BYTES phase, 512
    .set phase, phase + 1
    .endr

# ============================================================================
# One load from two buffered byte stores
# ============================================================================

    li      a4, HOLE
    li      a0, 0x11
    li      a1, 0x22
    sb      a0, 0(a4)
    sb      a1, 1(a4)
    lw      a2, 0(a4)
    SAVE    a2
    sw      zero, 0(a4)
    lw      a2, 0(a4)
    sb      a1, 0(a4)
    sb      a0, 1(a4)
    lw      a2, 0(a4)
    SAVE    a2

# The same load with three independent hits right behind it. Those in A and
# R and the one accepted in its C cycle join it in the replay queue, which
# then holds four requests when it pops. Only the second pass has no fetch
# miss between the loads, and the uncached load first empties the buffer.
    li      a5, COLD + 0x780
    li      ra, 2
1:
    lw      a0, 0(a5)
    lw      a1, 8(a5)
    lw      a3, 16(a5)
    add     a0, a0, a1
    add     a0, a0, a3
    lw      t0, MARKER_END(gp)
    li      a0, 0x33
    li      a1, 0x44
    sb      a0, 0(a4)
    sb      a1, 1(a4)
    lw      a2, 0(a4)
    lw      a3, 0(a5)
    lw      t1, 8(a5)
    lw      t2, 16(a5)
    SAVE    a2
    SAVE    a3
    SAVE    t1
    SAVE    t2
    addi    ra, ra, -1
    bnez    ra, 1b

# A half-word store merged with the cached word
    li      a0, 0xAABBCCDD
    sw      a0, 768(s0)
    lbu     a2, 769(s0)
    SAVE    a2
    lh      a2, 770(s0)
    SAVE    a2
    li      a1, 0x1234
    sh      a1, 768(s0)
    lw      a2, 768(s0)
    SAVE    a2

# ============================================================================
# A load replayed behind a miss must not see the younger store
# ============================================================================

#! on 0x11 bus_writes 0x00050340 2
#! on 0x12 bus_writes 0x00040408 2
    li      a4, COLD
    li      a0, 0x5555AAAA
    COMMAND_SYNC 0x11
    lw      a1, 0x300(a4)
    lw      a2, 0x340(s0)
    sw      a0, 0x340(s0)
    SAVE    a2
    lw      a2, 0x340(s0)
    SAVE    a2
    COMMAND_SYNC 0x12
    lw      a1, 0x380(a4)
    lw      a2, 0x408(a4)
    sw      a0, 0x408(a4)
    SAVE    a2
    lw      a2, 0x408(a4)
    SAVE    a2

# ============================================================================
# Uncached accesses against buffered stores and cached copies
# ============================================================================

    li      a3, UNCACHED
    add     a3, a3, s0
    li      a0, 0x600DF00D
    sw      a0, 0x360(s0)
    lw      a2, 0x360(a3)
    SAVE    a2
    lw      a2, 0x368(s0)
    li      a0, 0xFEEDBEEF
    sw      a0, 0x368(a3)
    lw      a2, 0x368(s0)
    SAVE    a2
    li      a0, 0x77
    sb      a0, 0x36B(a3)
    lw      a2, 0x368(s0)
    SAVE    a2

# ============================================================================
# Cases from the LSU protocol models
# ============================================================================

# Replay forwarding from a younger store: L1 misses, L2 is replayed and must
# not take S's byte
    li      a4, COLD + 0x480
    li      a0, 1
    sb      a0, 0(a4)
    lw      a1, 0(a4)
    lw      a2, 0(a4)
    sb      zero, 0(a4)
    SAVE    a1
    SAVE    a2
    lw      a2, 0(a4)
    SAVE    a2

# A store held behind an uncached load is written once
#! on 0x13 bus_writes 0x000404C0 2
    li      a4, UNCACHED + COLD + 0x4C0
    li      a0, 0x5C
    COMMAND_SYNC 0x13
    sb      a0, 1(a4)
    lw      a1, 0x100(a4)
    sb      a0, 3(a4)
    lw      a2, 0(a4)
    SAVE    a1
    SAVE    a2

# A queued uncached load is not overtaken by a younger store
    li      a4, COLD + 0x500
    li      a3, UNCACHED
    add     a3, a3, a4
    li      a0, 0x0D0C0B0A
    sw      a0, 0(a4)
    .word   0x0000100F
    lw      a1, 0(a3)
    sb      zero, 0(a4)
    SAVE    a1
    lw      a1, 0(a4)
    SAVE    a1

# Two stores, an uncached load and a store: no deadlock
    li      a0, 0x31
    sw      a0, 0x520 - 0x500(a4)
    sw      a0, 0x528 - 0x500(a4)
    lw      a1, 0x530 - 0x500(a3)
    sw      a0, 0x538 - 0x500(a4)
    SAVE    a1
    lw      a1, 0x538 - 0x500(a4)
    SAVE    a1

# Code patched in the lines right after FENCE.I, which the fetch may already
# be filling when the invalidation comes
    la      a4, patched
    li      a0, 0x00200593
    li      a1, 0x00300613
    sw      a0, 0(a4)
    sw      a1, 4(a4)
    .word   0x0000100F
patched:
    li      a1, 1
    li      a2, 1
    SAVE    a1
    SAVE    a2

# ============================================================================
# A fill and a store to the same line
# ============================================================================

    li      a4, COLD + 0x600
    li      a0, 0x12121212
    lw      a1, 0(a4)
    sw      a0, 4(a4)
    lw      a2, 4(a4)
    SAVE    a1
    SAVE    a2
    li      a3, UNCACHED
    add     a3, a3, a4
    lw      a2, 4(a3)
    SAVE    a2

# ============================================================================
# Loads at every offset of a line, cached and uncached
# ============================================================================

# Eight loads back to back, then their results
.macro LINE_LOADS base
    lw      a0, 0(\base)
    lw      a1, 4(\base)
    lh      a2, 0(\base)
    lh      a5, 2(\base)
    lh      t1, 4(\base)
    lh      t2, 6(\base)
    lhu     s0, 2(\base)
    lhu     ra, 6(\base)
    SAVE_LOADED
    .irp kind, lb, lbu
    \kind   a0, 0(\base)
    \kind   a1, 1(\base)
    \kind   a2, 2(\base)
    \kind   a5, 3(\base)
    \kind   t1, 4(\base)
    \kind   t2, 5(\base)
    \kind   s0, 6(\base)
    \kind   ra, 7(\base)
    SAVE_LOADED
    .endr
.endm

.macro SAVE_LOADED
    SAVE    a0
    SAVE    a1
    SAVE    a2
    SAVE    a5
    SAVE    t1
    SAVE    t2
    SAVE    s0
    SAVE    ra
.endm

# The first table line is read uncached before any fill, then through a
# fill, then uncached again while cached
    la      a4, line_table
    li      a3, UNCACHED
    add     a3, a3, a4
    LINE_LOADS a3
    LINE_LOADS a4
    LINE_LOADS a3

# Stores of each size to the cached line, each reloaded at once both ways
    li      a0, 0xE1F20314
    sw      a0, 4(a4)
    lw      a1, 4(a3)
    lh      a2, 6(a3)
    SAVE    a1
    SAVE    a2
    li      a0, 0x8F7E
    sh      a0, 6(a3)
    lhu     a1, 6(a3)
    lw      a2, 4(a4)
    SAVE    a1
    SAVE    a2
    li      a0, 0x96
    sb      a0, 5(a3)
    lb      a1, 5(a3)
    lw      a2, 4(a4)
    SAVE    a1
    SAVE    a2
    li      a0, 0x4C3D
    sh      a0, 2(a3)
    lw      a1, 0(a3)
    lhu     a2, 2(a4)
    SAVE    a1
    SAVE    a2
    li      a0, 0x07
    sb      a0, 7(a4)
    lbu     a1, 7(a3)
    lw      a2, 4(a4)
    SAVE    a1
    SAVE    a2
    LINE_LOADS a3
    LINE_LOADS a4

# Uncached stores to the second line, which is not cached, then uncached
# reloads and the first fill
    addi    a3, a3, 8
    addi    a4, a4, 8
    li      a0, 0x6B5A4938
    sw      a0, 4(a3)
    li      a0, 0xC1D2
    sh      a0, 2(a3)
    li      a0, 0xF0
    sb      a0, 7(a3)
    LINE_LOADS a3
    LINE_LOADS a4
    FINISH

# Cold lines hold a pattern, so that a stale or zero value shows
    .section .cold, "aw"
    .set index, 0
    .rept 512
    .word ((index * 0x01010101) ^ 0xC3C3C3C3) & 0xFFFFFFFF
    .set index, index + 1
    .endr

# Every byte differs and the sign bits alternate, so a load that takes the
# wrong half-word or word of the line shows
    .balign 8
line_table:
    .word   0x34A39211, 0x7867D6C5
    .word   0x8C7BE95A, 0xBD2C4F9E

    .section .signature, "aw"
signature_begin:
results:
    .fill 320, 4, 0xA5A5A5A5
signature_end:
