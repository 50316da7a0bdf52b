# ----------------------------------------------------------------------------
# lane_faults.s  CPU-written flips of every register in every lane
# ----------------------------------------------------------------------------

# The CPU writes FAULT_INJECT itself and then stores the flipped register.
# The status load after the write waits until the write has drained, and
# the nops keep the store's operand read behind the flip.

    .include "common.inc"

# Every register holds a value that differs from every other one in at least
# four bits, so that a flip written to the wrong register always disagrees.
.macro SET_VALUE register
    li      x\register, ((\register * 0x01010101) ^ 0x5A3C0000) & 0xFFFFFFFF
.endm

.macro FLIP_BIT lane, register, bit, address, value
    li      \address, STATUS_BASE
    li      \value, ((\bit) << 7) | (\register << 2) | \lane
    sw      \value, REG_FAULT_INJECT(\address)
    lw      \value, REG_ID(\address)
    .rept 4
    nop
    .endr
.endm

.macro FLIP lane, register, address, value
    FLIP_BIT \lane, \register, (((\register*7)+(\lane*11))&31), \address, \value
.endm

# A request right behind a flagged one is accepted and not executed again,
# and a second lane's late flag there is fatal. The nops keep the second
# store out of that cycle, so it runs after the resync.
.macro STORE_APART first, second, pointer
    sw      \first, 0(\pointer)
    .rept 4
    nop
    .endr
    sw      \second, 4(\pointer)
.endm

# Three helpers that are neither the stored register nor its partner
.macro FLIP_CASE case, lane, register, partner
    .if (\register >= 12) || (\partner >= 13)
    \case   \lane, \register, \partner, x5, x6, x7
    .else
    \case   \lane, \register, \partner, x13, x14, x15
    .endif
.endm

# ============================================================================
# One flip, stored twice
# ============================================================================

# The first store disagrees in one lane and the copy repairs it, so the
# second store agrees. The count must be exactly 1 and the lane bit set.
.macro FLIP_ONE lane, register, partner, address, value, pointer
    SET_VALUE \register
    FLIP    \lane, \register, \address, \value
    la      \pointer, single + 16 * (15 * \lane + \register - 1)
    STORE_APART x\register, x\register, \pointer
    lw      \value, REG_RESYNC_COUNT(\address)
    sw      \value, 8(\pointer)
    sw      zero, REG_RESYNC_COUNT(\address)
    lw      \value, REG_ERROR_STATUS(\address)
    sw      \value, 12(\pointer)
    li      \value, 0x700
    sw      \value, REG_ERROR_STATUS(\address)
.endm

# ============================================================================
# A latent flip and a flip in the next lane
# ============================================================================

# The partner register is flipped in one lane and left unused. The stored
# register is then flipped in the next lane, so that its store disagrees in
# that lane alone, and the copy repairs both. A flip that also reached the
# stored register of the first lane makes two lanes disagree in one vote,
# and lockstep is lost. The status counts are not saved here, because the latent flip is repaired
# without a resync of its own.
.macro FLIP_TWO lane, register, partner, address, value, pointer
    SET_VALUE \register
    SET_VALUE \partner
    FLIP    \lane, \partner, \address, \value
    FLIP    ((\lane+1)%3), \register, \address, \value
    la      \pointer, double + 8 * (15 * \lane + \register - 1)
    STORE_APART x\register, x\partner, \pointer
.endm

# The resync count goes to 4(x5), and the count and lane bits are cleared
.macro SAVE_COUNT
    li      x14, STATUS_BASE
    lw      x15, REG_RESYNC_COUNT(x14)
    sw      x15, 4(x5)
    sw      zero, REG_RESYNC_COUNT(x14)
    li      x15, 0x700
    sw      x15, REG_ERROR_STATUS(x14)
.endm

# ============================================================================
# A branch on a flipped register
# ============================================================================

# x13 is flipped in lane 0 only, so lane 0 alone goes the other way at the
# branch and runs into the other path before its fetch is flagged. Lane 0
# has then retired other instructions than the voted lanes, and it must
# resume from the voted resume PC.
.macro BRANCH_APART taken
    li      x13, 0
    li      x12, 0
    FLIP    0, 13, x14, x15
    .if \taken
    beqz    x13, 1f
    .else
    bnez    x13, 1f
    .endif
    .rept 6
    addi    x12, x12, 1
    .endr
1:
    la      x5, branches + 12 * branch_index
    sw      x12, 0(x5)
    li      x14, STATUS_BASE
    lw      x15, REG_RESYNC_COUNT(x14)
    sw      x15, 4(x5)
    sw      zero, REG_RESYNC_COUNT(x14)
    lw      x15, REG_ERROR_STATUS(x14)
    sw      x15, 8(x5)
    li      x15, 0x700
    sw      x15, REG_ERROR_STATUS(x14)
    .set branch_index, branch_index + 1
.endm

    .set branch_index, 0

# The same with a load whose base register is flipped out of the address
# map in lane 0, which alone retires a load fault
.macro FAULT_APART
    la      x13, branches
    li      x12, 0
    FLIP    0, 13, x14, x15
    lw      x12, 0(x13)
    la      x5, faults
    sw      x12, 0(x5)
    SAVE_COUNT
.endm

# ============================================================================
# mcycle across a copy
# ============================================================================

# mcycle is set so that the copy reads it a given number of cycles before
# the low half wraps, one cycle closer in each case. The lane owes the
# cycles from the read to the write of the copy, and the high half must
# still take exactly one carry. The case that matters is a read of
# 0xFFFF_FFFB, and the 32 cases find it for a read from 160 to 191 cycles
# after the write (176 at present). The loop lets the low half wrap in the
# model too, which counts one cycle per instruction.
    .equ CYCLE_HIGH, 0x00C0FFEE

.macro CYCLE_COPY distance
    SET_VALUE 13
    li      x11, CYCLE_HIGH
    csrw    mcycleh, x11
    li      x12, 0xFFFFFF4B + 16 - \distance
    csrw    mcycle, x12
    FLIP    0, 13, x14, x15
    la      x5, cycle_copies + 8 * \distance
    sw      x13, 0(x5)
    li      x12, 120
1:
    addi    x12, x12, -1
    bnez    x12, 1b
    csrr    x12, mcycleh
    sub     x12, x12, x11
    sw      x12, 0(x5)
    SAVE_COUNT
.endm

# ============================================================================
# A FENCE.I on one lane alone
# ============================================================================

# x12 decides whether the FENCE.I runs. A flip of its bit 0 in one lane makes
# that lane alone skip the fence (x12 = 0) or run it (x12 = 1), a given
# number of instructions after the flip has landed. The rebuild must leave
# the fence's wait equal in the three lanes, so that exactly one resync ends
# the disagreement. Each case runs first with lane 3, which flips nothing, as
# the baseline of its window. The assembler takes FENCE.I only with
# Zifencei, so it is written as a word.
.macro FENCE_PASS code, lane, value, gap
    .balign 64
    li      x12, \value
    WINDOW_START \code, s0
    FLIP_BIT \lane, 12, 0, x14, x15
    .rept \gap
    addi    x10, x10, 1
    .endr
    bnez    x12, 1f
    .word   0x0000100F
1:
    .rept 4
    addi    x10, x10, 1
    .endr
    sw      x10, 0(x2)
    WINDOW_STOP_RECORD s0
.endm

.macro FENCE_APART code, lane, value, gap
    la      x2, fences + 12 * fence_index
    FENCE_PASS \code + 0x100, 3, \value, \gap
    FENCE_PASS \code, \lane, \value, \gap
    lw      x15, REG_RESYNC_COUNT(x14)
    sw      x15, 4(x2)
    sw      zero, REG_RESYNC_COUNT(x14)
    lw      x15, REG_ERROR_STATUS(x14)
    sw      x15, 8(x2)
    li      x15, 0x700
    sw      x15, REG_ERROR_STATUS(x14)
    .set fence_index, fence_index + 1
.endm

    .set fence_index, 0

# Window codes 0x1000 * (1 + 3 * case + lane) + gap index, baselines 0x100 above
.macro FENCE_CASES value, case
    .irp lane, 0, 1, 2
    .set gap_index, 0
    .irp gap, 0, 1, 2, 3, 4, 6, 8, 12, 20, 40
    FENCE_APART 0x1000 * (1 + 3 * \case + \lane) + gap_index, \lane, \value, \gap
    .set gap_index, gap_index + 1
    .endr
    .endr
.endm

# ============================================================================
# A load to x0 on one lane alone
# ============================================================================

# The same flip of x12 makes one lane alone skip a load to x0 (x12 = 0) or
# run one (x12 = 1). A load to x0 holds a pending-load slot like any other
# load, so the rebuild must leave that slot equal in the three lanes, or the
# loads behind it take the wrong return. The load to x0 reads a warm line
# (x13 cached) or goes to the bus (x13 uncached), so that its return can come
# after the copy. Each case has a baseline pass with lane 3, as above.
.macro ZERO_LOAD_PASS code, lane, value, gap
    .balign 64
    li      x12, \value
    WINDOW_START \code, s0
    FLIP_BIT \lane, 12, 0, x14, x15
    .rept \gap
    addi    x10, x10, 1
    .endr
    bnez    x12, 1f
    lw      x0, 8(x13)
1:
    lw      x11, 0(x7)
    lw      x9, 4(x7)
    add     x1, x11, x9
    sw      x11, 0(x2)
    sw      x9, 4(x2)
    sw      x1, 8(x2)
    WINDOW_STOP_RECORD s0
.endm

.macro ZERO_LOAD_APART code, lane, value, gap
    la      x2, zero_loads + 20 * zero_load_index
    ZERO_LOAD_PASS \code + 0x100, 3, \value, \gap
    ZERO_LOAD_PASS \code, \lane, \value, \gap
    lw      x15, REG_RESYNC_COUNT(x14)
    sw      x15, 12(x2)
    sw      zero, REG_RESYNC_COUNT(x14)
    lw      x15, REG_ERROR_STATUS(x14)
    sw      x15, 16(x2)
    li      x15, 0x700
    sw      x15, REG_ERROR_STATUS(x14)
    .set zero_load_index, zero_load_index + 1
.endm

    .set zero_load_index, 0

# Window codes 0x1000 * (7 + 3 * case + lane) + 0x10 * uncached + gap index,
# baselines 0x100 above
.macro ZERO_LOAD_CASES value, case, uncached
    .irp lane, 0, 1, 2
    .set gap_index, 0
    .irp gap, 0, 2, 8
    ZERO_LOAD_APART 0x1000 * (7 + 3 * \case + \lane) + 0x10 * \uncached + gap_index, \lane, \value, \gap
    .set gap_index, gap_index + 1
    .endr
    .endr
.endm

# ============================================================================
# Another entry in the same vote
# ============================================================================

# The flip of x12 steers one lane alone around a FENCE.I that a load follows,
# or onto the other of two loads to different registers (x11 and x9). The
# rebuild must leave the lone lane's pending entries as voted, so that each
# return writes the register the other lanes wrote. A taken branch on one
# side leaves a bubble in the vote where the other side sends its request,
# so the lone lane reaches the copy one entry short or one entry over. x11
# and x9 are set before each pass, because a return that lands in the wrong
# register only shows against an older value. The loads read a warm line
# (x13 cached) or the uncached window (x13 uncached). Each case has a
# baseline pass with lane 3, as above.
.macro FENCE_LOAD_PASS code, lane, value, gap
    .balign 64
    li      x12, \value
    SET_VALUE 11
    SET_VALUE 9
    WINDOW_START \code, s0
    FLIP_BIT \lane, 12, 0, x14, x15
    .rept \gap
    addi    x10, x10, 1
    .endr
    bnez    x12, 1f
    .word   0x0000100F
1:
    lw      x11, 8(x13)
    lw      x9, 4(x7)
    add     x1, x11, x9
    sw      x11, 0(x2)
    sw      x9, 4(x2)
    sw      x1, 8(x2)
    WINDOW_STOP_RECORD s0
.endm

.macro LOAD_PAIR_PASS code, lane, value, gap
    .balign 64
    li      x12, \value
    SET_VALUE 11
    SET_VALUE 9
    WINDOW_START \code, s0
    FLIP_BIT \lane, 12, 0, x14, x15
    .rept \gap
    addi    x10, x10, 1
    .endr
    bnez    x12, 1f
    lw      x11, 8(x13)
    j       2f
1:
    lw      x9, 12(x13)
2:
    lw      x1, 4(x7)
    add     x1, x1, x11
    add     x1, x1, x9
    sw      x11, 0(x2)
    sw      x9, 4(x2)
    sw      x1, 8(x2)
    WINDOW_STOP_RECORD s0
.endm

.macro ENTRY_APART pass, code, lane, value, gap
    la      x2, entries + 20 * entry_index
    \pass   \code + 0x100, 3, \value, \gap
    \pass   \code, \lane, \value, \gap
    lw      x15, REG_RESYNC_COUNT(x14)
    sw      x15, 12(x2)
    sw      zero, REG_RESYNC_COUNT(x14)
    lw      x15, REG_ERROR_STATUS(x14)
    sw      x15, 16(x2)
    li      x15, 0x700
    sw      x15, REG_ERROR_STATUS(x14)
    .set entry_index, entry_index + 1
.endm

    .set entry_index, 0

# Window codes 0x1000 * kind + 0x200 * lane + 6 * value + 3 * uncached + gap
# index, baselines 0x100 above
.macro ENTRY_CASES pass, kind, value, uncached
    .irp lane, 0, 1, 2
    .set gap_index, 0
    .irp gap, 0, 2, 8
    ENTRY_APART \pass, 0x1000 * \kind + 0x200 * \lane + 6 * \value + 3 * \uncached + gap_index, \lane, \value, \gap
    .set gap_index, gap_index + 1
    .endr
    .endr
.endm

# ============================================================================
# Program
# ============================================================================

    PROGRAM_START

    .irp lane, 0, 1, 2
    .irp register, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15
    FLIP_CASE FLIP_ONE, \lane, \register, 0
    .endr
    .endr

    .irp lane, 0, 1, 2
    .irp pair, "1, 2", "2, 3", "3, 4", "4, 5", "5, 6", "6, 7", "7, 8", "8, 9", "9, 10", "10, 11", "11, 12", "12, 13", "13, 14", "14, 15", "15, 1"
    FLIP_CASE FLIP_TWO, \lane, \pair
    .endr
    .endr

    li      x14, STATUS_BASE
    sw      zero, REG_RESYNC_COUNT(x14)
    li      x15, 0x700
    sw      x15, REG_ERROR_STATUS(x14)
    .irp taken, 1, 0
    BRANCH_APART \taken
    .endr
    FAULT_APART

    .set distance, 0
    .rept 32
    CYCLE_COPY distance
    .set distance, distance + 1
    .endr

# Window base, then one lane skipping the fence and one lane running it
    li      gp, MARKER_BASE
    la      s0, fence_base
    lw      x15, 0(s0)
    li      x14, STATUS_BASE
    sw      zero, REG_RESYNC_COUNT(x14)
    li      x15, 0x700
    sw      x15, REG_ERROR_STATUS(x14)
    li      x10, 0
    FENCE_CASES 0, 0
    FENCE_CASES 1, 1

# Window base and a warm table, then loads to x0 from the cache and the bus
    la      s0, zero_load_base
    lw      x15, 0(s0)
    la      x7, load_table
    lw      x15, 0(x7)
    li      x14, STATUS_BASE
    sw      zero, REG_RESYNC_COUNT(x14)
    li      x15, 0x700
    sw      x15, REG_ERROR_STATUS(x14)
    mv      x13, x7
    ZERO_LOAD_CASES 0, 0, 0
    ZERO_LOAD_CASES 1, 1, 0
    li      x13, UNCACHED
    add     x13, x13, x7
    ZERO_LOAD_CASES 0, 0, 1
    ZERO_LOAD_CASES 1, 1, 1

# Window base and both lines of the table warm, then another entry in the
# same vote, from the cache and the bus
    la      s0, entry_base
    lw      x15, 0(s0)
    lw      x15, 0(x7)
    lw      x15, 8(x7)
    li      x14, STATUS_BASE
    sw      zero, REG_RESYNC_COUNT(x14)
    li      x15, 0x700
    sw      x15, REG_ERROR_STATUS(x14)
    mv      x13, x7
    .irp value, 0, 1
    ENTRY_CASES FENCE_LOAD_PASS, 0xD, \value, 0
    ENTRY_CASES LOAD_PAIR_PASS, 0xE, \value, 0
    .endr
    li      x13, UNCACHED
    add     x13, x13, x7
    .irp value, 0, 1
    ENTRY_CASES FENCE_LOAD_PASS, 0xD, \value, 1
    ENTRY_CASES LOAD_PAIR_PASS, 0xE, \value, 1
    .endr

    li      a4, STATUS_BASE
    sw      zero, REG_RESYNC_COUNT(a4)
    li      a0, 0x700
    sw      a0, REG_ERROR_STATUS(a4)
    la      s1, final
    lw      a0, REG_RESYNC_COUNT(a4)
    SAVE    a0
    lw      a0, REG_ERROR_STATUS(a4)
    SAVE    a0
    FINISH

# Placed above the program, which runs past 0x10000
    .section .warm, "aw"
    .balign 16
load_table:
    .word   0x3C5A9612, 0x96C3A5E1, 0x5AF00FA5, 0x0FF0A55A

    .section .signature, "aw"
signature_begin:
single:
    .fill 45 * 4, 4, 0xA5A5A5A5
double:
    .fill 45 * 2, 4, 0xA5A5A5A5
branches:
    .fill 2 * 3, 4, 0xA5A5A5A5
faults:
    .fill 2, 4, 0xA5A5A5A5
cycle_copies:
    .fill 32 * 2, 4, 0xA5A5A5A5
fences:
    .fill 3 * 2 * 3 * 10, 4, 0xA5A5A5A5
fence_base:
    .fill 2, 4, 0xA5A5A5A5
zero_loads:
    .fill 2 * 2 * 3 * 3 * 5, 4, 0xA5A5A5A5
zero_load_base:
    .fill 2, 4, 0xA5A5A5A5
entries:
    .fill 2 * 2 * 2 * 3 * 3 * 5, 4, 0xA5A5A5A5
entry_base:
    .fill 2, 4, 0xA5A5A5A5
final:
    .fill 2, 4, 0xA5A5A5A5
signature_end:

# Windows with a fence on one lane against their baselines
#! sweep_compare 0x1000 10 0x1100
#! sweep_compare 0x2000 10 0x2100
#! sweep_compare 0x3000 10 0x3100
#! sweep_compare 0x4000 10 0x4100
#! sweep_compare 0x5000 10 0x5100
#! sweep_compare 0x6000 10 0x6100

# Windows with a load to x0 on one lane against their baselines
#! sweep_compare 0x7000 3 0x7100
#! sweep_compare 0x8000 3 0x8100
#! sweep_compare 0x9000 3 0x9100
#! sweep_compare 0xA000 3 0xA100
#! sweep_compare 0xB000 3 0xB100
#! sweep_compare 0xC000 3 0xC100
#! sweep_compare 0x7010 3 0x7110
#! sweep_compare 0x8010 3 0x8110
#! sweep_compare 0x9010 3 0x9110
#! sweep_compare 0xA010 3 0xA110
#! sweep_compare 0xB010 3 0xB110
#! sweep_compare 0xC010 3 0xC110

# Windows with another entry in one lane against their baselines
#! sweep_compare 0xD000 12 0xD100
#! sweep_compare 0xD200 12 0xD300
#! sweep_compare 0xD400 12 0xD500
#! sweep_compare 0xE000 12 0xE100
#! sweep_compare 0xE200 12 0xE300
#! sweep_compare 0xE400 12 0xE500
