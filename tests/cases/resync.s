# ----------------------------------------------------------------------------
# resync.s  Lane faults injected over SPI at swept cycles
# ----------------------------------------------------------------------------

# Each scenario runs once without a fault (code 0x100 * kind) and then once
# per injection (codes 0x100 * kind + 1 onwards). The bench places the
# FAULT_INJECT write at a swept delay after the start marker and compares
# each window with the scenario's baseline.

    .include "common.inc"

    .equ WARM,        0x00050000
    .equ COLD,        0x00040000
    .equ RESULT_SIZE, 24

    PROGRAM_START
    la      s1, results
    li      s0, WARM

# Warm the first 2 KiB of WARM
    mv      a0, s0
    li      a1, 256
1:
    lw      a2, 0(a0)
    addi    a0, a0, 8
    addi    a1, a1, -1
    bnez    a1, 1b
    j       scenarios

# ============================================================================
# Scenarios
# ============================================================================

# kind 1: eight word stores, then an uncached load
# kind 2: eight word stores, then a load that misses
# kind 3: eight byte stores, then an uncached load
# kind 4: eight byte stores, then a load that misses
# kind 5: a load that misses, and its result used at once
# kind 6: a loop whose taken branch is in execute every other cycle
# kind 7: a load that misses, a hit replayed behind it, and independent work
# kind 10: 48 hitting loads, then a store of a4
.macro SCENARIO kind, code
    li      a1, 0x01000000 + \code
    li      a4, UNCACHED
    add     a4, a4, s0
    li      a5, COLD + 8 * (\code)
    WINDOW_START \code, s0
    .if \kind <= 4
    .set slot, 0
    .rept 8
    .if \kind <= 2
    sw      a1, 64 * slot(s0)
    .else
    sb      a1, 64 * slot + 1(s0)
    .endif
    .set slot, slot + 1
    .endr
    .if (\kind == 1) || (\kind == 3)
    lw      a2, 0x7F0(a4)
    .else
    lw      a2, 0(a5)
    .endif
    add     a3, a2, a1
    .elseif \kind == 5
    lw      a2, 0(a5)
    add     a3, a2, a2
    sw      a3, 8(s0)
    xor     a3, a3, a1
    .elseif \kind == 6
    li      a2, 6
2:
    addi    a2, a2, -1
    bnez    a2, 2b
    addi    a3, a2, 5
    .elseif \kind == 7
    lw      a2, 0(a5)
    lw      a3, 16(s0)
    addi    a1, a1, 1
    addi    a1, a1, 2
    addi    a1, a1, 3
    addi    a1, a1, 4
    addi    a1, a1, 5
    addi    a1, a1, 6
    add     a3, a3, a2
    .else
    .rept 16
    lw      a1, 0(s0)
    lw      a2, 8(s0)
    lw      a3, 16(s0)
    .endr
    sw      a4, 32(s0)
    .endif
    WINDOW_STOP_RECORD s0

# Results, then the resync count and status after the fault settled
    li      t0, 60
3:
    addi    t0, t0, -1
    bnez    t0, 3b
    SAVE    a1
    SAVE    a2
    SAVE    a3
    li      a4, STATUS_BASE
    lw      a0, REG_RESYNC_COUNT(a4)
    SAVE    a0
    sw      zero, REG_RESYNC_COUNT(a4)
    lw      a0, REG_ERROR_STATUS(a4)
    SAVE    a0
    li      a0, 0x700
    sw      a0, REG_ERROR_STATUS(a4)
    lw      a0, 0(s0)
    SAVE    a0
.endm

# The first run of each scenario only brings it to a steady start and is not
# compared, because it follows a different scenario.
.macro RUN kind, count
    .balign 64
    HOST_DELAY
    SCENARIO \kind, 0x100 * \kind + 0xF0
    .set index, 0
    .rept \count
    .balign 64
    HOST_DELAY
    SCENARIO \kind, 0x100 * \kind + index
    .set index, index + 1
    .endr
.endm

# kind 8: the CPU itself flips bit 5 of a1 in lane 1. A load (a miss, or a
# hit from code 0x810 onwards) is followed after a given number of
# instructions by a load from a1, which disagrees while the first load is
# pending, so that load returns during the flush or the state copy. The
# window holds no store, so its mcycle difference is checked as well. The
# code runs twice and only the second, warm pass flips a lane, so that no
# I-cache miss falls between the mcycle reads and the markers.
.macro COPY_RACE code, distance, missing, lane
    li      t2, 2
    li      a5, COLD + 8 * ((\code) & 0xFF)
5:
    addi    a1, s0, 0x100
    li      a4, STATUS_BASE
    .if \lane == 3
    li      a0, (5 << 7) | (11 << 2) | 3
    .else
    addi    a0, t2, -1
    slli    a0, a0, 1
    addi    a0, a0, (5 << 7) | (11 << 2) | 1
    .endif
    sw      a0, REG_FAULT_INJECT(a4)
    lw      a0, REG_ID(a4)
    nop
    nop
    nop
    nop
    WINDOW_START \code, s0
    .if \missing
    lw      a2, 0(a5)
    .else
    lw      a2, 24(s0)
    .endif
    .rept \distance
    nop
    .endr
    lw      a3, 0(a1)
    add     a3, a3, a2
    WINDOW_STOP s0
    addi    a5, a5, 0x400
    addi    t2, t2, -1
    bnez    t2, 5b
    SAVE    a1
    SAVE    a2
    SAVE    a3
    lw      a0, REG_RESYNC_COUNT(a4)
    SAVE    a0
    sw      zero, REG_RESYNC_COUNT(a4)
    li      a0, 0x700
    sw      a0, REG_ERROR_STATUS(a4)
.endm

# Each distance runs first with lane 3, which flips nothing, as its baseline
.macro COPY_RACES first, count, missing
    .balign 64
    COPY_RACE 0x800 + \first + 0x40, 0, \missing, 3
    .set distance, 0
    .rept \count
    .balign 64
    COPY_RACE 0x900 + \first + distance, distance, \missing, 3
    .balign 64
    COPY_RACE 0x800 + \first + distance, distance, \missing, 1
    .set distance, distance + 1
    .endr
.endm

scenarios:
    RUN     1, 7
    RUN     2, 7
    RUN     3, 7
    RUN     4, 7
    RUN     5, 13
    RUN     6, 9
    RUN     7, 11
    COPY_RACES 0x00, 12, 1
    COPY_RACES 0x10, 6, 0
    RUN     10, 12
    DUMP_REGS registers
    FINISH

# ============================================================================
# Injections
# ============================================================================

# FAULT_INJECT value: lane | target << 2 | bit << 7, target 0 the fetch PC
#! sweep 0x101 6 inject 0x00000180 0 10 0x100
#! sweep 0x201 6 inject 0x00000181 0 10 0x200
#! sweep 0x301 6 inject 0x00000182 0 10 0x300
#! sweep 0x401 6 inject 0x00000180 0 10 0x400
#! sweep 0x501 6 inject 0x00000181 0 5 0x500
#! sweep 0x507 6 inject 0x00000231 0 5 0x500
#! sweep 0x601 8 inject 0x00000182 0 3 0x600
#! sweep 0x701 10 inject 0x00000180 0 3 0x700

# a4 (x14) of lane 0 flipped while the loads return into other registers
#! sweep 0xA01 11 inject 0x000001B8 0 2 0xA00

# Registers at the end: tp holds an mcycle value and t0 a difference of two
#! mask registers+16 0x00000000
#! mask registers+20 0x00000000

# Windows of kind 8 against their baselines
#! sweep_compare 0x800 12 0x900
#! sweep_compare 0x810 6 0x910

# A flip of a2 (x12) while its load is pending is overwritten by the return
# and never disagrees, so those counts are not fixed.
#! mask results+972 0x00000000 2
#! mask results+996 0x00000000 2
#! mask results+1020 0x00000000 2
#! mask results+1044 0x00000000 2
#! mask results+1068 0x00000000 2
#! mask results+1092 0x00000000 2

# Patterns in the warm and the cold lines
    .section .warm, "aw"
    .set index, 0
    .rept 512
    .word ((index * 0x00010001) ^ 0x7E5A0000) & 0xFFFFFFFF
    .set index, index + 1
    .endr

    .section .cold, "aw"
    .set index, 0
    .rept 4096
    .word ((index * 0x01000001) ^ 0x00C0FFEE) & 0xFFFFFFFF
    .set index, index + 1
    .endr

    .section .signature, "aw"
signature_begin:
results:
    .fill 68 * RESULT_SIZE / 4, 4, 0xA5A5A5A5
copy_races:
    .fill 38 * 16 / 4, 4, 0xA5A5A5A5
load_train:
    .fill 13 * RESULT_SIZE / 4, 4, 0xA5A5A5A5
registers:
    .fill 16, 4, 0xA5A5A5A5
signature_end:
