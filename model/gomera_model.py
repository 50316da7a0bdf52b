#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gomera_model.py  RV32E and memory-system reference model
# ----------------------------------------------------------------------------

import struct
import sys

# ============================================================================
# Address map and marker port
# ============================================================================

MEMORY_BYTES   = 0x0010_0000
UNCACHED_BASE  = 0x8000_0000
STATUS_BASE    = 0xFFFF_F000
MARKER_BASE    = 0x800F_FF00

MARKER_END     = MARKER_BASE + 0x00
MARKER_COMMAND = MARKER_BASE + 0x02
MARKER_START   = MARKER_BASE + 0x04
MARKER_STOP    = MARKER_BASE + 0x06
MARKER_REPORT  = MARKER_BASE + 0x08

END_PASS       = 0x600D

CAUSE_FETCH_MISALIGNED = 0
CAUSE_FETCH_FAULT      = 1
CAUSE_ILLEGAL          = 2
CAUSE_BREAKPOINT       = 3
CAUSE_LOAD_MISALIGNED  = 4
CAUSE_LOAD_FAULT       = 5
CAUSE_STORE_MISALIGNED = 6
CAUSE_STORE_FAULT      = 7
CAUSE_ECALL            = 11
CAUSE_EXTERNAL_IRQ     = 0x8000_000B

ID_VALUE = 0x474D_4C53


def mask32(value):
    return value & 0xFFFF_FFFF


def signed32(value):
    value &= 0xFFFF_FFFF
    return value - (1 << 32) if value & 0x8000_0000 else value


def popcount(value):
    return bin(value).count("1")


class ModelError(Exception):
    pass


# ============================================================================
# External memory
# ============================================================================

class ExternalMemory:
    """Half-word memory of the bus, with the bit errors that the bench plants."""

    def __init__(self):
        self.data = bytearray(MEMORY_BYTES)
        self.damage = {}
        self.counters = None

    def corrupt(self, byte_address, data_mask, check_mask):
        index = (byte_address & (MEMORY_BYTES - 1)) >> 1
        old_data, old_check = self.damage.get(index, (0, 0))
        self.damage[index] = (old_data ^ data_mask, old_check ^ check_mask)

    def weight(self, index):
        data_mask, check_mask = self.damage.get(index, (0, 0))
        return popcount(data_mask) + popcount(check_mask)

    def read_half(self, byte_address):
        """One bus read. Returns (value, good)."""
        index = (byte_address & (MEMORY_BYTES - 1)) >> 1
        weight = self.weight(index)
        value = self.data[2 * index] | (self.data[2 * index + 1] << 8)
        if weight == 1:
            self.counters.bus_corrected()
        elif weight >= 2:
            self.counters.bus_uncorrectable()
            return 0, False
        return value, True

    def write_half(self, byte_address, value, lanes=0b11):
        index = (byte_address & (MEMORY_BYTES - 1)) >> 1
        if lanes & 1:
            self.data[2 * index] = value & 0xFF
        if lanes & 2:
            self.data[2 * index + 1] = (value >> 8) & 0xFF
        self.damage.pop(index, None)

    def peek_word(self, byte_address):
        base = byte_address & (MEMORY_BYTES - 1) & ~3
        return struct.unpack_from("<I", self.data, base)[0]


# ============================================================================
# Status registers
# ============================================================================

REG_ID               = 0x00
REG_CONTROL          = 0x01
REG_STATUS           = 0x02
REG_MBIST_RESULT     = 0x03
REG_ERROR_STATUS     = 0x04
REG_IRQ_ENABLE       = 0x05
REG_CORRECTED        = 0x06
REG_UNCORRECTABLE    = 0x07
REG_RESYNC_COUNT     = 0x08
REG_LOAD_ERROR_ADDR  = 0x09
REG_STORE_ERROR_ADDR = 0x0A
REG_FAULT_INJECT     = 0x0B
REG_CHECK_MASK       = 0x0C
REG_SCRUB_INTERVAL   = 0x0D
REG_SCRATCH          = 0x0E

ERROR_LOAD    = 1 << 0
ERROR_STORE   = 1 << 1
ERROR_FETCH   = 1 << 2
ERROR_LANES   = 0x700
ERROR_ENABLES = 0x70F

TARGET_DCACHE_DATA = 0
TARGET_DCACHE_TAG  = 1
TARGET_ICACHE_DATA = 2
TARGET_ICACHE_TAG  = 3


def saturate_add(field):
    return min(field + 1, 0xFFFF)


class StatusUnit:
    def __init__(self, mbist_result=0):
        self.mbist_result = mbist_result
        self.error_status = 0
        self.irq_enable = 0
        self.cache_corrected_count = 0
        self.bus_corrected_count = 0
        self.cache_uncorrectable_count = 0
        self.bus_uncorrectable_count = 0
        self.resync_count = 0
        self.load_error_address = 0
        self.store_error_address = 0
        self.fault_inject = 0
        self.check_mask = 0
        self.check_target = 0
        self.check_armed = False
        self.scrub_interval = 0x0100
        self.scratch = 0

    # Event inputs
    def cache_corrected(self):
        self.cache_corrected_count = saturate_add(self.cache_corrected_count)

    def cache_uncorrectable(self):
        self.cache_uncorrectable_count = saturate_add(self.cache_uncorrectable_count)

    def bus_corrected(self):
        self.bus_corrected_count = saturate_add(self.bus_corrected_count)

    def bus_uncorrectable(self):
        self.bus_uncorrectable_count = saturate_add(self.bus_uncorrectable_count)

    def load_error(self, address):
        self.error_status |= ERROR_LOAD
        self.load_error_address = address

    def store_error(self, address):
        self.error_status |= ERROR_STORE
        self.store_error_address = address

    def fetch_error(self):
        self.error_status |= ERROR_FETCH

    def resync(self, lane):
        self.error_status |= 1 << (8 + lane)
        self.resync_count = saturate_add(self.resync_count)

    def irq(self):
        return (self.error_status & self.irq_enable) != 0

    def error_flag(self):
        return (self.error_status & 0xF) != 0

    # Check-bit mask
    def take_check_mask(self, target):
        if self.check_armed and self.check_target == target:
            self.check_armed = False
            return popcount(self.check_mask)
        return 0

    # CPU port
    def read(self, index):
        if index == REG_ID:
            return ID_VALUE
        if index == REG_CONTROL:
            return 0
        if index == REG_STATUS:
            done = (self.mbist_result >> 8) & 1
            return (done << 2) | (int(self.error_flag()) << 4)
        if index == REG_MBIST_RESULT:
            return self.mbist_result
        if index == REG_ERROR_STATUS:
            return self.error_status
        if index == REG_IRQ_ENABLE:
            return self.irq_enable
        if index == REG_CORRECTED:
            return self.cache_corrected_count | (self.bus_corrected_count << 16)
        if index == REG_UNCORRECTABLE:
            return self.cache_uncorrectable_count | (self.bus_uncorrectable_count << 16)
        if index == REG_RESYNC_COUNT:
            return self.resync_count
        if index == REG_LOAD_ERROR_ADDR:
            return self.load_error_address
        if index == REG_STORE_ERROR_ADDR:
            return self.store_error_address
        if index == REG_FAULT_INJECT:
            return self.fault_inject
        if index == REG_CHECK_MASK:
            return self.check_mask | (self.check_target << 8) | (int(self.check_armed) << 31)
        if index == REG_SCRUB_INTERVAL:
            return self.scrub_interval
        if index == REG_SCRATCH:
            return self.scratch
        return 0

    def write(self, index, value):
        if index == REG_ERROR_STATUS:
            self.error_status &= ~(value & (ERROR_LOAD | ERROR_STORE | ERROR_FETCH | ERROR_LANES))
        elif index == REG_IRQ_ENABLE:
            self.irq_enable = value & ERROR_ENABLES
        elif index == REG_CORRECTED:
            self.cache_corrected_count = 0
            self.bus_corrected_count = 0
        elif index == REG_UNCORRECTABLE:
            self.cache_uncorrectable_count = 0
            self.bus_uncorrectable_count = 0
        elif index == REG_RESYNC_COUNT:
            self.resync_count = 0
        elif index == REG_FAULT_INJECT:
            self.fault_inject = value & 0xFFF
            lane = value & 3
            if lane < 3:
                self.resync(lane)
        elif index == REG_CHECK_MASK:
            self.check_mask = value & 0x7F
            self.check_target = (value >> 8) & 3
            self.check_armed = True
        elif index == REG_SCRUB_INTERVAL:
            self.scrub_interval = value & 0xFFFF
        elif index == REG_SCRATCH:
            self.scratch = mask32(value)


# ============================================================================
# Caches
# ============================================================================

class DataCache:
    """Two ways, 256 sets, 8-byte lines, write-through without allocation.

    Only the outcomes that a program can see are kept: hits and misses (bus
    reads and their counters) and the check-bit damage that CHECK_MASK plants.
    """

    def __init__(self, memory, status):
        self.memory = memory
        self.status = status
        self.tags = [[None, None] for _ in range(256)]
        self.not_last_filled = [0] * 256
        self.word_damage = {}
        self.tag_damage = {}

    @staticmethod
    def split(address):
        return (address >> 3) & 0xFF, address >> 11, (address >> 2) & 1

    def invalidate_line(self, set_index, way):
        self.tags[set_index][way] = None
        self.word_damage.pop((set_index, way, 0), None)
        self.word_damage.pop((set_index, way, 1), None)

    def read_tag(self, set_index):
        """Tag lookup. Returns False when the tag word was uncorrectable."""
        weight = self.tag_damage.get(set_index, 0)
        if weight == 1:
            self.status.cache_corrected()
        elif weight >= 2:
            self.status.cache_uncorrectable()
            self.invalidate_line(set_index, 0)
            self.invalidate_line(set_index, 1)
            self.write_tag(set_index)
            return False
        return True

    def write_tag(self, set_index):
        self.tag_damage.pop(set_index, None)
        weight = self.status.take_check_mask(TARGET_DCACHE_TAG)
        if weight:
            self.tag_damage[set_index] = weight

    def write_word(self, set_index, way, bank):
        self.word_damage.pop((set_index, way, bank), None)
        weight = self.status.take_check_mask(TARGET_DCACHE_DATA)
        if weight:
            self.word_damage[(set_index, way, bank)] = weight

    def find(self, address):
        set_index, tag, _ = self.split(address)
        if not self.read_tag(set_index):
            return None
        for way in (0, 1):
            if self.tags[set_index][way] == tag:
                return way
        return None

    def fill(self, address):
        """Line fill. Returns (way or None, good flag per word of the line)."""
        set_index, tag, _ = self.split(address)
        line = address & ~7
        good = []
        for word in (0, 1):
            low_ok = self.memory.read_half(line + 4 * word)[1]
            high_ok = self.memory.read_half(line + 4 * word + 2)[1]
            good.append(low_ok and high_ok)
        if not all(good):
            return None, good
        ways = self.tags[set_index]
        if ways[0] is None:
            way = 0
        elif ways[1] is None:
            way = 1
        else:
            way = self.not_last_filled[set_index]
        self.invalidate_line(set_index, way)
        ways[way] = tag
        self.not_last_filled[set_index] = 1 - way
        self.write_tag(set_index)
        self.write_word(set_index, way, 0)
        self.write_word(set_index, way, 1)
        return way, good

    def load(self, address):
        """Returns False when the word could not be served correctly."""
        set_index, _, bank = self.split(address)
        way = self.find(address)
        if way is not None:
            weight = self.word_damage.get((set_index, way, bank), 0)
            if weight == 1:
                self.status.cache_corrected()
                return True
            if weight == 0:
                return True
            self.status.cache_uncorrectable()
            self.invalidate_line(set_index, way)
        way, good = self.fill(address)
        return good[bank]

    def store(self, address, full_word):
        set_index, _, bank = self.split(address)
        way = self.find(address)
        if way is None:
            return
        if not full_word:
            weight = self.word_damage.get((set_index, way, bank), 0)
            if weight == 1:
                self.status.cache_corrected()
            elif weight >= 2:
                self.status.cache_uncorrectable()
                self.invalidate_line(set_index, way)
                return
        self.write_word(set_index, way, bank)

    def scrub(self):
        for set_index in range(256):
            weight = self.tag_damage.get(set_index, 0)
            if weight:
                self.read_tag(set_index)
                if weight == 1:
                    self.write_tag(set_index)
        for key, weight in sorted(self.word_damage.items()):
            set_index, way, bank = key
            if weight == 1:
                self.status.cache_corrected()
                self.write_word(set_index, way, bank)
            else:
                self.status.cache_uncorrectable()
                self.invalidate_line(set_index, way)


class InstructionCache:
    """Direct-mapped, 256 lines of 8 bytes, filled on demand only."""

    def __init__(self, memory, status):
        self.memory = memory
        self.status = status
        self.tags = [None] * 256
        self.word_damage = {}
        self.tag_damage = {}

    def invalidate_all(self):
        self.tags = [None] * 256
        self.word_damage = {}
        self.tag_damage = {}
        weight = self.status.take_check_mask(TARGET_ICACHE_TAG)
        if weight:
            self.tag_damage[0] = weight

    def fetch(self, address):
        """Returns False when the fetched word is uncorrectable on the bus."""
        set_index = (address >> 3) & 0xFF
        tag = address >> 11
        bank = (address >> 2) & 1
        weight = self.tag_damage.get(set_index, 0)
        if weight == 1:
            self.status.cache_corrected()
        elif weight >= 2:
            self.status.cache_uncorrectable()
            self.tags[set_index] = None
            self.tag_damage.pop(set_index, None)
        if self.tags[set_index] == tag:
            weight = self.word_damage.get((set_index, bank), 0)
            if weight == 1:
                self.status.cache_corrected()
                return True
            if weight == 0:
                return True
            self.status.cache_uncorrectable()
            self.tags[set_index] = None
        line = address & ~7
        good = []
        for word in (0, 1):
            low_ok = self.memory.read_half(line + 4 * word)[1]
            high_ok = self.memory.read_half(line + 4 * word + 2)[1]
            good.append(low_ok and high_ok)
        if all(good):
            self.tags[set_index] = tag
            self.tag_damage.pop(set_index, None)
            weight = self.status.take_check_mask(TARGET_ICACHE_TAG)
            if weight:
                self.tag_damage[set_index] = weight
            for word in (0, 1):
                self.word_damage.pop((set_index, word), None)
                weight = self.status.take_check_mask(TARGET_ICACHE_DATA)
                if weight:
                    self.word_damage[(set_index, word)] = weight
        return good[bank]

    def scrub(self):
        for set_index, weight in sorted(self.tag_damage.items()):
            if weight == 1:
                self.status.cache_corrected()
            else:
                self.status.cache_uncorrectable()
                self.tags[set_index] = None
        self.tag_damage = {}
        for key, weight in sorted(self.word_damage.items()):
            if weight == 1:
                self.status.cache_corrected()
            else:
                self.status.cache_uncorrectable()
                self.tags[key[0]] = None
        self.word_damage = {}


# ============================================================================
# Hart
# ============================================================================

class Trap(Exception):
    def __init__(self, cause, value=0):
        super().__init__(cause)
        self.cause = cause
        self.value = value


CSR_MSTATUS   = 0x300
CSR_MISA      = 0x301
CSR_MIE       = 0x304
CSR_MTVEC     = 0x305
CSR_MSCRATCH  = 0x340
CSR_MEPC      = 0x341
CSR_MCAUSE    = 0x342
CSR_MTVAL     = 0x343
CSR_MIP       = 0x344
CSR_MCYCLE    = 0xB00
CSR_MINSTRET  = 0xB02
CSR_MCYCLEH   = 0xB80
CSR_MINSTRETH = 0xB82
CSR_CYCLE     = 0xC00
CSR_INSTRET   = 0xC02
CSR_CYCLEH    = 0xC80
CSR_INSTRETH  = 0xC82
CSR_MVENDORID = 0xF11
CSR_MARCHID   = 0xF12
CSR_MIMPID    = 0xF13
CSR_MHARTID   = 0xF14

MISA_VALUE = 0x4000_0010
MSTATUS_MIE  = 1 << 3
MSTATUS_MPIE = 1 << 7
MSTATUS_MPP  = 3 << 11
MIE_MEIE     = 1 << 11


class Gomera:
    def __init__(self, image, actions=None, mbist_result=0):
        self.memory = ExternalMemory()
        self.status = StatusUnit(mbist_result)
        self.memory.counters = self.status
        self.dcache = DataCache(self.memory, self.status)
        self.icache = InstructionCache(self.memory, self.status)
        for address, payload in image:
            self.memory.data[address:address + len(payload)] = payload
        self.actions = actions or {}
        self.regs = [0] * 16
        self.pc = 0
        self.mstatus = 0
        self.mie = 0
        self.mtvec = 0
        self.mscratch = 0
        self.mepc = 0
        self.mcause = 0
        self.mtval = 0
        self.cycles = 0
        self.instret = 0
        self.finished = None
        self.markers = []
        self.traps = []

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def reg(self, index):
        if index >= 16:
            raise Trap(CAUSE_ILLEGAL, self.instruction)
        return self.regs[index]

    def set_reg(self, index, value):
        if index >= 16:
            raise Trap(CAUSE_ILLEGAL, self.instruction)
        if index:
            self.regs[index] = mask32(value)

    # ------------------------------------------------------------------------
    # CSRs
    # ------------------------------------------------------------------------

    def csr_read(self, number):
        if number == CSR_MSTATUS:
            return self.mstatus | MSTATUS_MPP
        if number == CSR_MISA:
            return MISA_VALUE
        if number == CSR_MIE:
            return self.mie
        if number == CSR_MTVEC:
            return self.mtvec
        if number == CSR_MSCRATCH:
            return self.mscratch
        if number == CSR_MEPC:
            return self.mepc
        if number == CSR_MCAUSE:
            return self.mcause
        if number == CSR_MTVAL:
            return self.mtval
        if number == CSR_MIP:
            return MIE_MEIE if self.status.irq() else 0
        if number in (CSR_MCYCLE, CSR_CYCLE):
            return self.cycles & 0xFFFF_FFFF
        if number in (CSR_MCYCLEH, CSR_CYCLEH):
            return self.cycles >> 32
        if number in (CSR_MINSTRET, CSR_INSTRET):
            return self.instret & 0xFFFF_FFFF
        if number in (CSR_MINSTRETH, CSR_INSTRETH):
            return self.instret >> 32
        if number in (CSR_MVENDORID, CSR_MARCHID, CSR_MIMPID, CSR_MHARTID):
            return 0
        raise Trap(CAUSE_ILLEGAL, self.instruction)

    def csr_write(self, number, value):
        value = mask32(value)
        if (number >> 10) == 3:
            raise Trap(CAUSE_ILLEGAL, self.instruction)
        if number == CSR_MSTATUS:
            self.mstatus = value & (MSTATUS_MIE | MSTATUS_MPIE)
        elif number == CSR_MISA:
            pass
        elif number == CSR_MIE:
            self.mie = value & MIE_MEIE
        elif number == CSR_MTVEC:
            self.mtvec = value & ~3
        elif number == CSR_MSCRATCH:
            self.mscratch = value
        elif number == CSR_MEPC:
            self.mepc = value & ~3
        elif number == CSR_MCAUSE:
            self.mcause = value
        elif number == CSR_MTVAL:
            self.mtval = value
        elif number == CSR_MIP:
            pass
        elif number == CSR_MCYCLE:
            self.cycles = (self.cycles & ~0xFFFF_FFFF) | value
        elif number == CSR_MCYCLEH:
            self.cycles = (self.cycles & 0xFFFF_FFFF) | (value << 32)
        elif number == CSR_MINSTRET:
            self.instret = (self.instret & ~0xFFFF_FFFF) | value
            self.instret_written = True
        elif number == CSR_MINSTRETH:
            self.instret = (self.instret & 0xFFFF_FFFF) | (value << 32)
            self.instret_written = True
        else:
            raise Trap(CAUSE_ILLEGAL, self.instruction)

    # ------------------------------------------------------------------------
    # Memory system
    # ------------------------------------------------------------------------

    @staticmethod
    def region(address):
        if address < MEMORY_BYTES:
            return "cached"
        if UNCACHED_BASE <= address < UNCACHED_BASE + MEMORY_BYTES:
            return "uncached"
        if address >= STATUS_BASE:
            return "status"
        return None

    def load(self, address, size, signed):
        if address % size:
            raise Trap(CAUSE_LOAD_MISALIGNED, address)
        region = self.region(address)
        if region is None:
            raise Trap(CAUSE_LOAD_FAULT, address)
        if region == "status":
            value = self.status.read((address >> 2) & 0x3FF)
            value = (value >> (8 * (address & 3))) & ((1 << (8 * size)) - 1)
        else:
            physical = address & (MEMORY_BYTES - 1)
            if region == "cached":
                good = self.dcache.load(physical)
            else:
                good = True
                for half in range(physical & ~1, physical + size, 2):
                    good &= self.memory.read_half(half)[1]
            if not good:
                self.status.load_error(address)
                return 0
            value = int.from_bytes(self.memory.data[physical:physical + size], "little")
        if signed and value & (1 << (8 * size - 1)):
            value -= 1 << (8 * size)
        return mask32(value)

    def store(self, address, size, value):
        if address % size:
            raise Trap(CAUSE_STORE_MISALIGNED, address)
        region = self.region(address)
        if region is None:
            raise Trap(CAUSE_STORE_FAULT, address)
        if region == "status":
            if size == 4:
                self.status.write((address >> 2) & 0x3FF, value)
            return
        physical = address & (MEMORY_BYTES - 1)
        self.dcache.store(physical, size == 4)
        if size == 1:
            half = physical & ~1
            if not self.memory.read_half(half)[1]:
                self.status.store_error(address)
                return
            shift = 8 * (physical & 1)
            self.memory.write_half(half, (value & 0xFF) << shift, 1 << (physical & 1))
        else:
            for offset in range(0, size, 2):
                self.memory.write_half(physical + offset, value >> (8 * offset))
        if region == "uncached":
            self.marker(address, size, value)

    def marker(self, address, size, value):
        if not (MARKER_BASE <= address < MARKER_BASE + 0x100):
            return
        self.markers.append((address, value))
        if address == MARKER_END:
            self.finished = value & 0xFFFF
        elif address in (MARKER_COMMAND, MARKER_START):
            for action in self.actions.get(value & 0xFFFF, []):
                self.perform(action)

    def perform(self, action):
        kind = action[0]
        if kind == "corrupt":
            self.memory.corrupt(action[1], action[2], action[3])
        elif kind == "inject":
            lane = action[1] & 3
            if lane < 3:
                self.status.resync(lane)
        elif kind == "scrub":
            self.dcache.scrub()
            self.icache.scrub()
        elif kind == "spi_write":
            self.status.write(action[1], action[2])
        elif kind in ("bus_writes", "bus_reads"):
            pass
        elif kind == "flag":
            if int(self.status.error_flag()) != action[1]:
                raise ModelError("error_flag is %d at the marker, the program expects %d"
                                 % (self.status.error_flag(), action[1]))
        else:
            raise ModelError("unknown action %r" % (kind,))

    def fetch(self, address):
        if address >= MEMORY_BYTES:
            raise Trap(CAUSE_FETCH_FAULT, address)
        if not self.icache.fetch(address):
            self.status.fetch_error()
            raise Trap(CAUSE_FETCH_FAULT, address)
        return struct.unpack_from("<I", self.memory.data, address)[0]

    # ------------------------------------------------------------------------
    # Traps
    # ------------------------------------------------------------------------

    def take_trap(self, cause, value):
        self.traps.append((self.pc, cause, value))
        self.mepc = self.pc
        self.mcause = cause
        self.mtval = mask32(value)
        if self.mstatus & MSTATUS_MIE:
            self.mstatus |= MSTATUS_MPIE
        else:
            self.mstatus &= ~MSTATUS_MPIE
        self.mstatus &= ~MSTATUS_MIE
        self.pc = self.mtvec

    # ------------------------------------------------------------------------
    # Execution
    # ------------------------------------------------------------------------

    def step(self):
        self.cycles += 1
        if self.mstatus & MSTATUS_MIE and self.mie & MIE_MEIE and self.status.irq():
            self.take_trap(CAUSE_EXTERNAL_IRQ, 0)
            return
        self.instruction = 0
        self.instret_written = False
        try:
            self.instruction = self.fetch(self.pc)
            next_pc = self.execute(self.instruction)
        except Trap as trap:
            self.take_trap(trap.cause, trap.value)
            return
        if next_pc & 3:
            self.take_trap(CAUSE_FETCH_MISALIGNED, next_pc)
            return
        self.pc = next_pc
        if not self.instret_written:
            self.instret += 1

    def execute(self, instruction):
        opcode = instruction & 0x7F
        rd = (instruction >> 7) & 0x1F
        funct3 = (instruction >> 12) & 7
        rs1 = (instruction >> 15) & 0x1F
        rs2 = (instruction >> 20) & 0x1F
        funct7 = instruction >> 25
        imm_i = signed32(instruction) >> 20
        imm_s = ((signed32(instruction) >> 25) << 5) | rd
        imm_b = (((signed32(instruction) >> 31) << 12) | ((instruction >> 7) & 1) << 11
                 | ((instruction >> 25) & 0x3F) << 5 | ((instruction >> 8) & 0xF) << 1)
        imm_u = instruction & 0xFFFF_F000
        imm_j = (((signed32(instruction) >> 31) << 20) | ((instruction >> 12) & 0xFF) << 12
                 | ((instruction >> 20) & 1) << 11 | ((instruction >> 21) & 0x3FF) << 1)
        pc = self.pc
        next_pc = mask32(pc + 4)
        illegal = Trap(CAUSE_ILLEGAL, instruction)

        if opcode == 0x37:
            self.set_reg(rd, imm_u)
        elif opcode == 0x17:
            self.set_reg(rd, pc + imm_u)
        elif opcode == 0x6F:
            target = mask32(pc + imm_j)
            self.reg(rd)
            if target & 3:
                raise Trap(CAUSE_FETCH_MISALIGNED, target)
            self.set_reg(rd, next_pc)
            next_pc = target
        elif opcode == 0x67:
            if funct3:
                raise illegal
            target = mask32(self.reg(rs1) + imm_i) & ~1
            self.reg(rd)
            if target & 3:
                raise Trap(CAUSE_FETCH_MISALIGNED, target)
            self.set_reg(rd, next_pc)
            next_pc = target
        elif opcode == 0x63:
            a, b = self.reg(rs1), self.reg(rs2)
            if funct3 == 0:
                taken = a == b
            elif funct3 == 1:
                taken = a != b
            elif funct3 == 4:
                taken = signed32(a) < signed32(b)
            elif funct3 == 5:
                taken = signed32(a) >= signed32(b)
            elif funct3 == 6:
                taken = a < b
            elif funct3 == 7:
                taken = a >= b
            else:
                raise illegal
            if taken:
                target = mask32(pc + imm_b)
                if target & 3:
                    raise Trap(CAUSE_FETCH_MISALIGNED, target)
                next_pc = target
        elif opcode == 0x03:
            sizes = {0: (1, True), 1: (2, True), 2: (4, True), 4: (1, False), 5: (2, False)}
            if funct3 not in sizes:
                raise illegal
            self.reg(rd)
            size, signed = sizes[funct3]
            address = mask32(self.reg(rs1) + imm_i)
            self.set_reg(rd, self.load(address, size, signed))
        elif opcode == 0x23:
            if funct3 > 2:
                raise illegal
            size = 1 << funct3
            address = mask32(self.reg(rs1) + imm_s)
            self.store(address, size, self.reg(rs2))
        elif opcode == 0x13:
            a = self.reg(rs1)
            self.reg(rd)
            shamt = rs2
            if funct3 == 0:
                result = a + imm_i
            elif funct3 == 2:
                result = int(signed32(a) < imm_i)
            elif funct3 == 3:
                result = int(a < mask32(imm_i))
            elif funct3 == 4:
                result = a ^ imm_i
            elif funct3 == 6:
                result = a | imm_i
            elif funct3 == 7:
                result = a & imm_i
            elif funct3 == 1:
                if funct7:
                    raise illegal
                result = a << shamt
            else:
                if funct7 == 0:
                    result = a >> shamt
                elif funct7 == 0x20:
                    result = signed32(a) >> shamt
                else:
                    raise illegal
            self.set_reg(rd, result)
        elif opcode == 0x33:
            a, b = self.reg(rs1), self.reg(rs2)
            self.reg(rd)
            key = (funct7, funct3)
            shamt = b & 31
            operations = {
                (0, 0): lambda: a + b,
                (0x20, 0): lambda: a - b,
                (0, 1): lambda: a << shamt,
                (0, 2): lambda: int(signed32(a) < signed32(b)),
                (0, 3): lambda: int(a < b),
                (0, 4): lambda: a ^ b,
                (0, 5): lambda: a >> shamt,
                (0x20, 5): lambda: signed32(a) >> shamt,
                (0, 6): lambda: a | b,
                (0, 7): lambda: a & b,
            }
            if key not in operations:
                raise illegal
            self.set_reg(rd, operations[key]())
        elif opcode == 0x0F:
            if funct3 == 1:
                self.icache.invalidate_all()
            elif funct3 != 0:
                raise illegal
        elif opcode == 0x73:
            if funct3 == 0:
                if instruction == 0x0000_0073:
                    raise Trap(CAUSE_ECALL, 0)
                if instruction == 0x0010_0073:
                    raise Trap(CAUSE_BREAKPOINT, 0)
                if instruction == 0x3020_0073:
                    if self.mstatus & MSTATUS_MPIE:
                        self.mstatus |= MSTATUS_MIE
                    else:
                        self.mstatus &= ~MSTATUS_MIE
                    self.mstatus |= MSTATUS_MPIE
                    return self.mepc
                if instruction == 0x1050_0073:
                    return next_pc
                raise illegal
            if funct3 == 4:
                raise illegal
            number = instruction >> 20
            immediate = funct3 & 4
            source = rs1 if immediate else self.reg(rs1)
            self.reg(rd)
            operation = funct3 & 3
            writes = operation == 1 or rs1 != 0
            old = self.csr_read(number)
            if operation == 1:
                new = source
            elif operation == 2:
                new = old | source
            else:
                new = old & ~source
            if writes:
                self.csr_write(number, new)
            self.set_reg(rd, old)
        else:
            raise illegal
        return next_pc

    def run(self, limit):
        while self.finished is None:
            if self.instret + len(self.traps) > limit:
                raise ModelError("no end marker after %d steps (pc 0x%08x)" % (limit, self.pc))
            self.step()
        return self.finished


# ============================================================================
# ELF input
# ============================================================================

def read_elf(path):
    """Loadable segments and symbols of a little-endian ELF32 file."""
    with open(path, "rb") as handle:
        blob = handle.read()
    if blob[:4] != b"\x7fELF" or blob[4] != 1 or blob[5] != 1:
        raise ModelError("%s is not a little-endian ELF32 file" % path)
    (_, _, _, _, phoff, shoff, _, _, phentsize, phnum,
     shentsize, shnum, _) = struct.unpack_from("<HHIIIIIHHHHHH", blob, 16)
    segments = []
    for number in range(phnum):
        kind, offset, _, paddr, filesz, memsz, _, _ = struct.unpack_from(
            "<IIIIIIII", blob, phoff + number * phentsize)
        if kind == 1 and memsz:
            payload = blob[offset:offset + filesz] + bytes(memsz - filesz)
            segments.append((paddr, payload))
    sections = [struct.unpack_from("<IIIIIIIIII", blob, shoff + number * shentsize)
                for number in range(shnum)]
    symbols = {}
    for section in sections:
        if section[1] != 2:
            continue
        strings = sections[section[6]]
        for entry in range(section[5] // 16):
            name_offset, value, _, _, _, section_index = struct.unpack_from(
                "<IIIBBH", blob, section[4] + 16 * entry)
            if section_index == 0xFFF1:
                continue
            end = blob.index(b"\0", strings[4] + name_offset)
            name = blob[strings[4] + name_offset:end].decode()
            if name:
                symbols[name] = value
    return segments, symbols


def main(argv):
    if len(argv) != 2:
        sys.stderr.write("usage: gomera_model.py PROGRAM.elf\n")
        return 2
    segments, symbols = read_elf(argv[1])
    model = Gomera(segments)
    code = model.run(2_000_000)
    print("end 0x%04x after %d instructions, %d traps" % (code, model.instret, len(model.traps)))
    begin = symbols.get("signature_begin")
    end = symbols.get("signature_end")
    if begin is not None and end is not None:
        for address in range(begin, end, 4):
            print("%08x %08x" % (address, model.memory.peek_word(address)))
    return 0 if code == END_PASS else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
