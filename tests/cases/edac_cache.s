# ----------------------------------------------------------------------------
# edac_cache.s  Check-bit masks on cache data and tags, and the scrubber
# ----------------------------------------------------------------------------

# The CPU arms CHECK_MASK itself, so every masked write is in program order.
# The scrubber is stopped except in its own case, so that every count is
# fixed. Results stay in signature sets 0 to 0x3F, away from the sets under
# test.

    .include "common.inc"

    .equ LINES,   0x00050400
    .equ TAGS_A,  0x00058600
    .equ TAGS_B,  0x00059700

# Arm the mask, then sync so that the next cache write comes after it
.macro ARM target, mask
    li      a0, \target | \mask
    sw      a0, REG_CHECK_MASK(s0)
    lw      a0, REG_CHECK_MASK(s0)
.endm

.macro COUNTS
    lw      a0, REG_CORRECTED(s0)
    SAVE    a0
    lw      a0, REG_UNCORRECTABLE(s0)
    SAVE    a0
    sw      zero, REG_CORRECTED(s0)
    sw      zero, REG_UNCORRECTABLE(s0)
.endm

# Waits until every older store has reached the bus
.macro DRAIN
    lw      a0, MARKER_END(gp)
.endm

    PROGRAM_START
    la      s1, results
    li      s0, STATUS_BASE
    sw      zero, REG_SCRUB_INTERVAL(s0)
    li      a5, LINES
    lw      a0, 0(a5)
    lw      a0, 64(a5)
    lw      a0, 128(a5)
    lw      a0, 192(a5)
    lw      a0, 256(a5)
    lw      a0, 320(a5)
    COUNTS

# ============================================================================
# D-cache data, one bit: corrected in line on every load
# ============================================================================

    ARM     TARGET_DCACHE_DATA, 0x01
    li      a1, 0x13572468
    sw      a1, 0(a5)
    DRAIN
    lw      a0, REG_CHECK_MASK(s0)
    SAVE    a0
    lw      a2, 0(a5)
    lw      a3, 0(a5)
    SAVE    a2
    SAVE    a3
    COUNTS

# ============================================================================
# D-cache data, two bits: the line is dropped and filled again
# ============================================================================

    ARM     TARGET_DCACHE_DATA, 0x42
    li      a1, 0x2468ACE0
    sw      a1, 64(a5)
    DRAIN
    lw      a2, 64(a5)
    lw      a3, 64(a5)
    SAVE    a2
    SAVE    a3
    COUNTS
    lw      a0, REG_ERROR_STATUS(s0)
    SAVE    a0

# ============================================================================
# One-word error under a load, a store and a scrub on one set
# ============================================================================

# A queued write-back of the corrected old word would bring it back after
# the store.
    ARM     TARGET_DCACHE_DATA, 0x04
    li      a1, 0x11111111
    sw      a1, 128(a5)
    DRAIN
    lw      a2, 128(a5)
    li      a1, 0x22222222
    sw      a1, 128(a5)
    lw      a3, 128(a5)
    SAVE    a2
    SAVE    a3
    DRAIN
    li      a0, 1
    sw      a0, REG_SCRUB_INTERVAL(s0)
    li      a0, 3000
1:
    addi    a0, a0, -1
    bnez    a0, 1b
    sw      zero, REG_SCRUB_INTERVAL(s0)
    COMMAND 0x31
    lw      a2, 128(a5)
    SAVE    a2
    COUNTS

# Byte stores into a word with a one-bit error while the scrubber runs. A
# scrub write of the old word after a store drained would bring back old
# bytes. Whether the scrubber or the first store corrects the word first is
# not fixed, so the counts of this case are not compared.
    ARM     TARGET_DCACHE_DATA, 0x02
    li      a1, 0x66666666
    sw      a1, 320(a5)
    DRAIN
    li      a0, 1
    sw      a0, REG_SCRUB_INTERVAL(s0)
    li      a1, 0x11
    .set slot, 0
    .rept 12
    sb      a1, 320 + (slot % 4)(a5)
    addi    a1, a1, 0x11
    lw      a2, 320(a5)
    .set slot, slot + 1
    .endr
    li      a0, 3000
4:
    addi    a0, a0, -1
    bnez    a0, 4b
    sw      zero, REG_SCRUB_INTERVAL(s0)
    COMMAND 0x32
    lw      a2, 320(a5)
    SAVE    a2
    sw      zero, REG_CORRECTED(s0)
    sw      zero, REG_UNCORRECTABLE(s0)

# A byte store into a word with a one-bit error corrects, merges and writes
    ARM     TARGET_DCACHE_DATA, 0x10
    li      a1, 0x33333333
    sw      a1, 192(a5)
    DRAIN
    li      a1, 0x5A
    sb      a1, 193(a5)
    lw      a2, 192(a5)
    lw      a3, 192(a5)
    SAVE    a2
    SAVE    a3
    COUNTS

# ============================================================================
# D-cache tag, one bit and two bits
# ============================================================================

# The mask lands on the tag word written by the fill of the first load.
    li      a4, TAGS_A
    ARM     TARGET_DCACHE_TAG, 0x08
    lw      a2, 0(a4)
    lw      a3, 4(a4)
    SAVE    a2
    SAVE    a3
    lw      a3, 0(a4)
    SAVE    a3
    COUNTS
    li      a0, 0x800
    add     a0, a0, a4
    lw      a0, 0(a0)
    COUNTS

    li      a4, TAGS_B
    ARM     TARGET_DCACHE_TAG, 0x21
    lw      a2, 0(a4)
    lw      a3, 4(a4)
    SAVE    a2
    SAVE    a3
    lw      a3, 0(a4)
    SAVE    a3
    COUNTS
    lw      a0, REG_ERROR_STATUS(s0)
    SAVE    a0

# ============================================================================
# Scrubber
# ============================================================================

# A one-bit error that no load touches is corrected once by the scrubber,
# and a later load finds the word clean.
    ARM     TARGET_DCACHE_DATA, 0x40
    li      a1, 0x44444444
    sw      a1, 256(a5)
    DRAIN
    li      a0, 1
    sw      a0, REG_SCRUB_INTERVAL(s0)
    li      a0, 3000
2:
    addi    a0, a0, -1
    bnez    a0, 2b
    li      a0, 0x100
    sw      a0, REG_SCRUB_INTERVAL(s0)
    COMMAND 0x30
    lw      a0, REG_SCRUB_INTERVAL(s0)
    SAVE    a0
    sw      zero, REG_SCRUB_INTERVAL(s0)
    COUNTS
    lw      a2, 256(a5)
    SAVE    a2
    COUNTS

# ============================================================================
# I-cache data and tag
# ============================================================================

# The code of a case runs twice. The first pass arms a zero mask and skips
# FENCE.I, so that in the second pass every line around the arming store is
# in the I-cache and no fill is in flight when the mask is armed. FENCE.I
# then drains the store and invalidates the I-cache, and the refetch of the
# next line (data) or the invalidation (tag) takes the mask. Which word or
# set takes it is not fixed, so only a nonzero count and the program's own
# results are checked.
.macro ICACHE_CASE target, mask, label
    li      a4, 2
6:
    li      a0, \target
    addi    t2, a4, -1
    bnez    t2, 7f
    li      a0, \target | \mask
7:
    li      a3, 2
    li      a2, 0
    .balign 8
    sw      a0, REG_CHECK_MASK(s0)
    nop
    bnez    t2, \label
    .word   0x0000100F
\label:
    addi    a2, a2, 3
    addi    a2, a2, 5
    addi    a3, a3, -1
    bnez    a3, \label
    addi    a4, a4, -1
    bnez    a4, 6b
    SAVE    a2
    jal     ra, tag_probe
    SAVE    a1
    lw      a0, REG_CORRECTED(s0)
    lw      a1, REG_UNCORRECTABLE(s0)
    or      a0, a0, a1
    snez    a0, a0
    SAVE    a0
    sw      zero, REG_CORRECTED(s0)
    sw      zero, REG_UNCORRECTABLE(s0)
.endm

    ICACHE_CASE TARGET_ICACHE_DATA, 0x01, icache_data_single
    ICACHE_CASE TARGET_ICACHE_DATA, 0x05, icache_data_double
    ICACHE_CASE TARGET_ICACHE_TAG, 0x02, icache_tag_single
    ICACHE_CASE TARGET_ICACHE_TAG, 0x06, icache_tag_double
    lw      a0, REG_ERROR_STATUS(s0)
    SAVE    a0
    li      a0, 0x100
    sw      a0, REG_SCRUB_INTERVAL(s0)
    FINISH

# In I-cache set 0, the first set that an invalidation writes
    .balign 4096
tag_probe:
    li      a1, 0x7A6
    ret

#! on 0x30 scrub
#! on 0x31 scrub
#! on 0x32 scrub

    .section .warm, "aw"
    .set index, 0
    .rept 0x2800
    .word ((index * 0x00030005) ^ 0x0F1E2D3C) & 0xFFFFFFFF
    .set index, index + 1
    .endr

    .section .signature, "aw"
signature_begin:
results:
    .fill 64, 4, 0xA5A5A5A5
signature_end:
