#!/usr/bin/env python3
"""Write the testbench's case files from the reference model.

The 1,100 MT/s cases go to tests/cases/*.hex and the DDR3-1333 cases to
tests/cases/ddr3_1333/*.hex. Each file is a list of 32-bit words that the testbench reads with $readmemh and
runs in order. The opcode is in bits 31:24 of the first word of each step.
"""

import argparse
import pathlib

import rhe_model as m

OP_REG = 0x01
OP_FLIP = 0x02
OP_THRESHOLD = 0x03
OP_START = 0x04
OP_RECORDS = 0x05
OP_EXPECT_REG = 0x06
OP_EXPECT_ACTS = 0x07
OP_CLEAR_ACTS = 0x08
OP_HOST = 0x09
OP_PAUSE = 0x0A
OP_ROUND_TRIP = 0x0B
OP_EXPECT_ROWS = 0x0C
OP_EXPECT_NONZERO = 0x0D
OP_FLIP_ROW = 0x0E
OP_HOST_RESET = 0x0F
OP_SKIP_BASE = 0x10
OP_EXPECT_SKIPS = 0x11
OP_NOTE_REG = 0x12
OP_EXPECT_RISE = 0x13
OP_END = 0xFF

ALL = 0xF

# flip log depth, and the level below which a row paused for a full log reopens
FLIP_LOG_ENTRIES = 256
RESUME_LEVEL = 128

# Register fields of the DRAM timings in nCK: (register, low bit, width)
TIMING_FIELDS = {
    "tRCD": (m.TIMING0, 0, 6), "tRP": (m.TIMING0, 8, 6), "tRAS": (m.TIMING0, 16, 6), "tRC": (m.TIMING0, 24, 6),
    "tRRD": (m.TIMING1, 0, 6), "tFAW": (m.TIMING1, 8, 6), "tWR": (m.TIMING1, 16, 6), "tRTP": (m.TIMING1, 24, 6),
    "tRFC": (m.TIMING2, 0, 9),
}


class Grade:
    """A speed grade: its dfi_clk period, case folder and DRAM timings in nCK.

    The 1,100 MT/s cases are the release 1.1 cases, written as they always were. At a faster
    grade a case starts by writing the grade's timings, where a case writes timings of its own
    each field is raised to at least the grade's value, and tREFI, a time, is scaled to the
    grade's period.
    """

    def __init__(self, name, period_ns, folder, minimums=None):
        self.name = name
        self.period_ns = period_ns
        self.folder = folder
        self.minimums = minimums or {}

    def timing(self, address, value):
        for field, (register, low, width) in TIMING_FIELDS.items():
            if register == address and field in self.minimums:
                mask = ((1 << width) - 1) << low
                if ((value & mask) >> low) < self.minimums[field]:
                    value = (value & ~mask) | (self.minimums[field] << low)
        return value

    def registers(self):
        values = {}
        for address in (m.TIMING0, m.TIMING1, m.TIMING2):
            value = m.RESET_VALUES[address]
            for field, (register, low, width) in TIMING_FIELDS.items():
                if register == address and field in self.minimums:
                    mask = ((1 << width) - 1) << low
                    value = (value & ~mask) | (self.minimums[field] << low)
            values[address] = value
        return values

    def refresh(self, value):
        if not self.minimums:
            return value
        cycles = round((value & 0xFFFF) * GRADE_1100.period_ns / self.period_ns)
        return (value & ~0xFFFF) | cycles


GRADE_1100 = Grade("1100", 7.272, "")

# DDR3-1333 x16, speed bin 9-9-9, 8 Gb device (JEDEC DDR3 SDRAM standard, speed bins and
# AC timing parameters): tWR 15 ns, tRTP the larger of 4 nCK and 7.5 ns, tRFC 350 ns.
GRADE_1333 = Grade("1333", 6.0, "ddr3_1333", {
    "tRCD": 9, "tRP": 9, "tRAS": 24, "tRC": 33, "tRRD": 5, "tFAW": 30, "tWR": 10, "tRTP": 5, "tRFC": 234,
})

GRADES = {grade.name: grade for grade in (GRADE_1100, GRADE_1333)}


def geometry(row_bits=16, blast_radius=1, bursts=128):
    return ((bursts - 1) << 16) | (blast_radius << 8) | row_bits


def swizzle_words(sources):
    value = 0
    for j, source in enumerate(sources):
        value |= source << (4 * j)
    return value & 0xFFFFFFFF, value >> 32


def channels_of(mask):
    return [ch for ch in range(4) if (mask >> ch) & 1]


class Case:
    def __init__(self, name, grade):
        self.name = name
        self.grade = grade
        self.words = []
        self.channels = [m.Channel(ch) for ch in range(4)]
        self.victims = [set() for _ in range(4)]
        if grade.minimums:
            for address, value in grade.registers().items():
                self.reg(ALL, address, value)

    def op(self, code, low=0, *extra):
        self.words.append((code << 24) | low)
        self.words.extend(extra)

    def reg(self, mask, address, value):
        if address in (m.TIMING0, m.TIMING1, m.TIMING2):
            value = self.grade.timing(address, value)
        elif address == m.REFRESH:
            value = self.grade.refresh(value)
        self.op(OP_REG, (mask << 20) | address, value)
        for ch in channels_of(mask):
            self.channels[ch].write(address, value)

    def swizzle(self, mask, sources):
        low, high = swizzle_words(sources)
        self.reg(mask, m.SWIZZLE_LO, low)
        self.reg(mask, m.SWIZZLE_HI, high)

    def override(self, mask, index, logical, physical):
        self.reg(mask, m.OVERRIDE_LOG + index, (1 << 31) | logical)
        self.reg(mask, m.OVERRIDE_PHY + index, physical)

    def hammer_list(self, mask, entries, repeat_shift=0, first=0):
        for index, (bank, row, repeat) in enumerate(entries):
            self.reg(mask, m.LIST_BASE + first + index, m.list_entry(bank, row, repeat))
        self.reg(mask, m.LIST, (repeat_shift << 16) | ((first + len(entries) - 1) << 8) | first)
        for ch in channels_of(mask):
            self.victims[ch] = {(bank, row) for bank, row, _ in entries}

    def threshold(self, value):
        self.op(OP_THRESHOLD, value)
        for channel in self.channels:
            channel.threshold = value

    def flip(self, ch, bank, row, column, bit):
        self.op(OP_FLIP, (ch << 20) | (bank << 16) | row, (column << 7) | bit)
        self.channels[ch].device_flips.setdefault((bank, row), []).append((column, bit))

    def flip_row(self, ch, bank, row):
        self.op(OP_FLIP_ROW, (ch << 20) | (bank << 16) | row)
        self.channels[ch].device_flips.setdefault((bank, row), [])
        self.channels[ch].device_whole_row.add((bank, row))

    def start(self, mask, kind, measure_acts=False, measure_writes=False, measure_reads=False):
        refused = 0
        records = []
        for ch in channels_of(mask):
            channel = self.channels[ch]
            before = len(channel.records)
            if not channel.start(kind):
                refused |= 1 << ch
            records.extend(channel.records[before:])
        if records:
            self.op(OP_RECORDS, len(records))
            for record in records:
                self.words.extend((record >> 32, record & 0xFFFFFFFF))
        flags = (refused << 12) | (measure_reads << 11) | (measure_writes << 10) | (measure_acts << 9)
        self.op(OP_START, (mask << 20) | flags | kind)
        return len(records)

    def expect_reg(self, ch, address, value, mask=0xFFFFFFFF):
        self.op(OP_EXPECT_REG, (ch << 20) | address, value, mask)

    def expect_error(self, ch):
        self.expect_reg(ch, m.ERROR, self.channels[ch].error, 0x3F)

    def clear_error(self, mask):
        self.reg(mask, m.ERROR, 0x3F)

    def expect_nonzero(self, ch, address, nonzero=True):
        self.op(OP_EXPECT_NONZERO, (ch << 20) | address, int(nonzero))

    # A case run after another one inherits its registers, so it writes them all again.
    def reset_registers(self, mask):
        values = dict(m.RESET_VALUES)
        if self.grade.minimums:
            values.update(self.grade.registers())
        for address in list(range(m.TIMING0, m.RAW_CMD)) + list(range(m.OVERRIDE_LOG, m.OVERRIDE_PHY + 16)):
            self.reg(mask, address, values.get(address, 0))

    # The skip counters run from reset, so the bench checks what a case adds to them.
    def skip_base(self):
        self.op(OP_SKIP_BASE)

    def expect_skip_counts(self, mask):
        for ch in channels_of(mask):
            channel = self.channels[ch]
            self.op(OP_EXPECT_SKIPS, ch << 20, channel.skip_edge, channel.skip_repaired)

    def expect_skips(self, mask):
        for ch in channels_of(mask):
            self.expect_nonzero(ch, m.SKIP_EDGE, self.channels[ch].skip_edge > 0)
            self.expect_nonzero(ch, m.SKIP_REPAIRED, self.channels[ch].skip_repaired > 0)

    # Counters that the model cannot predict exactly are checked for how much a phase adds.
    def note_reg(self, ch, address):
        self.op(OP_NOTE_REG, (ch << 20) | address)

    def expect_rise(self, ch, address, low, high):
        self.op(OP_EXPECT_RISE, (ch << 20) | address, low, high)

    def clear_acts(self):
        self.op(OP_CLEAR_ACTS)
        for channel in self.channels:
            channel.acts = {}

    # Victim rows can be reopened in the read phase, so only other rows get exact counts.
    def expect_acts(self, mask):
        for ch in channels_of(mask):
            channel = self.channels[ch]
            for (bank, row), count in sorted(channel.acts.items()):
                if (bank, row) not in self.victims[ch]:
                    self.op(OP_EXPECT_ACTS, (ch << 20) | (bank << 16) | row, count)
            self.op(OP_EXPECT_ROWS, ch << 20, len(channel.acts))

    def host(self, ready_percent, read_gap):
        self.op(OP_HOST, (read_gap << 8) | ready_percent)

    def pause(self, delay, length):
        self.op(OP_PAUSE, 0, delay, length)

    def round_trip(self, cycles):
        value = 0
        for ch, trip in enumerate(cycles):
            value |= trip << (4 * ch)
        self.op(OP_ROUND_TRIP, value)

    def host_reset_in_next_phase(self):
        self.op(OP_HOST_RESET)

    def write(self, folder):
        self.op(OP_END)
        path = folder / f"{self.name}.hex"
        label = self.name if not self.grade.minimums else f"{self.name}, DDR3-{self.grade.name} timings"
        lines = [f"// Generated by model/gen_cases.py (case {label}); do not edit."]
        lines += [f"{word:08x}" for word in self.words]
        path.write_text("\n".join(lines) + "\n")
        return path


def common(case, mask, row_bits=16, blast_radius=1, bursts=16, kind=3, seed=0):
    case.reg(mask, m.GEOMETRY, geometry(row_bits, blast_radius, bursts))
    case.reg(mask, m.PATTERN, kind)
    case.reg(mask, m.SEED, seed)


def rotate_sources(shift, bits=16):
    return [(j + shift) % bits for j in range(bits)]


def case_workload(grade):
    """Sustained hammer on all eight banks of all four channels, DDR3-1066 timing."""
    case = Case("workload", grade)
    case.round_trip([5, 6, 7, 8])
    case.host(100, 4)
    for ch in range(4):
        mask = 1 << ch
        common(case, mask, bursts=32, seed=0x9E3779B9 + ch)
        case.swizzle(mask, rotate_sources(3))
        case.reg(mask, m.REMAP_XOR, 0x5A5A)
        entries = [(bank, 0x1000 * bank + 0x123 + 7 * ch, 128) for bank in range(8)]
        case.hammer_list(mask, entries)
        for bank, row, _ in entries:
            case.flip(ch, bank, row, 8 * ((bank + ch) % 32), (37 * bank + ch) % 128)
    case.threshold(300)
    case.start(ALL, m.WRITE, measure_writes=True)
    case.start(ALL, m.HAMMER, measure_acts=True)
    case.start(ALL, m.READ, measure_reads=True)
    case.expect_acts(ALL)
    return case


def case_flips(grade):
    """Flip clusters that force go-back-N rewinds, and a host pause that backs up the flip logs."""
    case = Case("flips", grade)
    case.round_trip([8, 5, 6, 7])
    case.host(60, 8)

    common(case, 0x1, row_bits=16, blast_radius=1, kind=3, seed=0xC0FFEE00)
    case.swizzle(0x1, list(reversed(range(16))))
    case.reg(0x1, m.REMAP_XOR, 0x00FF)
    case.hammer_list(0x1, [(0, 0x0400, 40), (0, 0x3000, 40), (2, 0x0555, 20), (5, 0x7777, 40)])
    for burst in range(2, 6):
        for bit in range(0, 128, 21):
            case.flip(0, 0, 0x0400, 8 * burst, bit)
    case.flip(0, 0, 0x3000, 120, 0)
    case.flip(0, 0, 0x3000, 120, 127)
    case.flip(0, 2, 0x0555, 64, 77)
    for burst in range(16):
        for bit in range(burst % 3, 128, 2)[:48]:
            case.flip(0, 5, 0x7777, 8 * burst, bit)

    common(case, 0x2, row_bits=15, blast_radius=0, kind=1)
    case.reg(0x2, m.REMAP_XOR, 0x1234)
    case.hammer_list(0x2, [(1, 0x0101, 100), (7, 0x4000, 30)])
    for burst in range(8):
        for bit in range(burst, 128, 16):
            case.flip(1, 1, 0x0101, 8 * burst, bit)
    case.flip(1, 7, 0x4000, 0, 5)

    common(case, 0x4, row_bits=16, blast_radius=1, kind=2)
    case.hammer_list(0x4, [(3, 0x1111, 10), (6, 0x2468, 40)])
    case.flip(2, 3, 0x1111, 0, 1)
    for bit in range(0, 128, 9):
        case.flip(2, 6, 0x2468, 0, bit)

    common(case, 0x8, row_bits=16, blast_radius=1, kind=0, seed=0xA5A50F0F)
    case.hammer_list(0x8, [(4, 0xFFF0, 40)])
    for bit in range(10):
        case.flip(3, 4, 0xFFF0, 8 * (bit % 16), 12 * bit)

    case.threshold(150)
    case.start(ALL, m.WRITE)
    case.clear_acts()
    case.start(ALL, m.HAMMER)
    case.start(ALL, m.HAMMER)
    case.expect_acts(ALL)
    case.pause(50, 1500)
    case.start(ALL, m.READ)
    case.expect_nonzero(0, m.REWIND_COUNT)
    case.expect_nonzero(1, m.REWIND_COUNT)
    case.expect_nonzero(0, m.REOPEN_COUNT)
    return case


def case_invert(grade):
    """Every bit of a row read back inverted, with a short open-row limit and a slow host."""
    case = Case("invert", grade)
    case.round_trip([6, 7, 8, 5])
    case.host(50, 30)
    for ch in range(4):
        mask = 1 << ch
        common(case, mask, bursts=4, kind=(3 - ch), seed=0x13579BDF * (ch + 1) & 0xFFFFFFFF)
        case.reg(mask, m.OPEN_LIMIT, 40)
        case.hammer_list(mask, [(2 * ch, 0x0F0F + ch, 25)])
    case.start(ALL, m.WRITE)
    case.start(ALL, m.HAMMER)
    for ch in range(4):
        case.reg(1 << ch, m.PATTERN, (3 - ch) | 0x10)
    case.start(ALL, m.READ)
    for ch in range(4):
        case.expect_nonzero(ch, m.REOPEN_COUNT)
        case.expect_nonzero(ch, m.REWIND_COUNT)

    # Two one-beat rows in each bank of channel 0, every bit inverted. Each beat fills a
    # mismatch buffer entry, so a finished row's context stays held by its buffered beat while
    # banks with a row to read wait for a context.
    case.host(100, 4)
    case.reg(0x1, m.OPEN_LIMIT, 0)
    case.reg(0x1, m.GEOMETRY, geometry(bursts=1))
    case.reg(0x1, m.PATTERN, 2)
    rows = [(bank, 0x2C00 + 0x0101 * bank + 0x40 * slot, 1) for slot in range(2) for bank in range(8)]
    case.hammer_list(0x1, rows)
    case.start(0x1, m.WRITE)
    case.reg(0x1, m.PATTERN, 2 | 0x10)
    case.start(0x1, m.READ)

    # One inverted row of 1,024 records against a flip log of 256. Every close for a full log
    # after the first needs 129 new records, because the row reopens only below 128.
    case.reg(0x1, m.GEOMETRY, geometry(bursts=8))
    case.reg(0x1, m.PATTERN, 1)
    case.hammer_list(0x1, [(3, 0x4321, 1)])
    case.start(0x1, m.WRITE)
    case.reg(0x1, m.PATTERN, 1 | 0x10)
    case.note_reg(0, m.REOPEN_COUNT)
    records = case.start(0x1, m.READ)
    refills = (records - FLIP_LOG_ENTRIES) // (FLIP_LOG_ENTRIES - RESUME_LEVEL + 1)
    case.expect_rise(0, m.REOPEN_COUNT, 1, 1 + refills)
    return case


def case_remap(grade):
    """Victims at row 0, at the last row for row_bits 14 and 16, and beside overrides and spare rows."""
    case = Case("remap", grade)
    case.round_trip([7, 7, 6, 6])

    common(case, 0x1, row_bits=16, blast_radius=1, bursts=2)
    case.override(0x1, 0, 0x0100, 0x10000)
    case.override(0x1, 1, 0x0200, 0x10001)
    ch0 = [(0, 0x0000, 3), (1, 0xFFFF, 3), (2, 0x0100, 3), (3, 0x0101, 3), (4, 0x0001, 3)]
    case.hammer_list(0x1, ch0)

    common(case, 0x2, row_bits=14, blast_radius=1, bursts=2)
    case.swizzle(0x2, [(5 * j) % 14 for j in range(14)] + [14, 15])
    case.reg(0x2, m.REMAP_XOR, 0x2A5A)
    case.override(0x2, 0, 0x0100, 0x4001)
    case.override(0x2, 1, 0x0200, 0x4000)
    case.override(0x2, 2, 0x0300, 0x4002)
    remap = case.channels[1].remap()
    ch1 = [(0, 0x0100, 3), (1, remap.home_inverse(0), 3), (2, remap.home_inverse(0x3FFF), 3)]
    case.hammer_list(0x2, ch1)

    common(case, 0x4, row_bits=14, blast_radius=0, bursts=2)
    case.override(0x4, 0, 0x0005, 0x4000)
    case.override(0x4, 3, 0x0005, 0x4005)
    ch2 = [(0, 0x3FFF, 3), (1, 0x0006, 3), (2, 0x0005, 3)]
    case.hammer_list(0x4, ch2)

    # channel 3 starts with a swizzle that is not a permutation, then an XOR mask above row_bits
    common(case, 0x8, row_bits=14, blast_radius=1, bursts=2)
    bad = list(range(16))
    bad[13], bad[14] = 14, 13
    case.swizzle(0x8, bad)
    ch3 = [(7, 0x3FFE, 3), (6, 0x0000, 3)]
    case.hammer_list(0x8, ch3)

    for ch, entries in enumerate((ch0, ch1, ch2, ch3)):
        for bank, row, _ in entries:
            case.flip(ch, bank, row, 8, (bank * 29 + ch) % 128)
    case.threshold(1)

    case.start(ALL, m.WRITE)
    case.expect_error(3)
    case.clear_error(0x8)
    case.swizzle(0x8, list(range(16)))
    case.reg(0x8, m.REMAP_XOR, 0x4000)
    case.clear_acts()
    case.start(ALL, m.HAMMER)
    case.expect_error(3)
    case.clear_error(0x8)
    case.expect_acts(0x7)
    case.start(ALL, m.READ)
    case.expect_skips(0x7)

    case.reg(0x8, m.REMAP_XOR, 0x0000)
    case.start(0x8, m.WRITE)
    case.clear_acts()
    case.start(0x8, m.HAMMER)
    case.expect_acts(0x8)
    case.start(0x8, m.READ)
    case.expect_skips(0x8)
    for ch in range(4):
        case.expect_error(ch)
    return case


def case_refresh(grade):
    """REF spacing while the read phase waits for the host, and REF during full-rate hammer."""
    case = Case("refresh", grade)
    case.round_trip([5, 8, 6, 7])
    case.host(100, 4)
    spread = grade is not GRADE_1100
    for ch in range(4):
        mask = 1 << ch
        common(case, mask, bursts=64 if spread and ch == 0 else 8, seed=0x2468ACE0 + ch)
        case.reg(mask, m.REFRESH, (1 << 16 if ch < 2 else 0) | 300)
        entries = [(bank, 0x0800 * bank + 0x40 + ch, 40) for bank in range(8)]
        case.hammer_list(mask, entries)
        case.flip(ch, 3, entries[3][1], 16, 100 + ch)

    # The flip log of channel 0 fills while the host pauses, and REOPEN_COUNT counts the row's
    # close for the full log. A REF that closes the row first leaves its beats in flight to fill
    # the log, and that close does not count. With a whole row flipped, two buffered beats carry
    # 256 records, so whether a fill counts depends on where the REFs fall, which moves with the
    # clock ratio and with any change of latency. Sixteen flips a beat over two rows of 64 beats
    # leave at most 32 records behind a REF's close, and fill the log many times over.
    if spread:
        for bank in (0, 4):
            for burst in range(64):
                for k in range(16):
                    case.flip(0, bank, 0x0800 * bank + 0x40, 8 * burst, 8 * k + (7 * burst + bank) % 8)
    else:
        case.flip_row(0, 0, 0x0040)
    case.threshold(100)
    case.start(ALL, m.WRITE)
    case.start(ALL, m.HAMMER)
    case.pause(50, 5000)
    case.start(ALL, m.READ)
    case.expect_nonzero(0, m.REOPEN_COUNT)
    return case


def case_wrlat(grade):
    """Write latency 0 to 4: one WR per cycle, each beat exactly wrlat cycles after its WR."""
    case = Case("wrlat", grade)
    case.round_trip([6, 6, 6, 6])
    first = (0, 4, 1, 3)
    second = (4, 0, 2, 0)
    for ch in range(4):
        mask = 1 << ch
        common(case, mask, blast_radius=0, bursts=64, seed=0x0F1E2D3C + ch)
        case.reg(mask, m.TIMING2, (first[ch] << 24) | (7 << 16) | 193)
        case.hammer_list(mask, [(ch + 1, 0x1357 + ch, 50)])
        case.flip(ch, ch + 1, 0x1357 + ch, 8 * 63, 127)
        case.flip(ch, ch + 1, 0x1357 + ch, 0, 0)
    case.threshold(50)
    case.start(ALL, m.WRITE, measure_writes=True)
    for ch in range(4):
        case.reg(1 << ch, m.TIMING2, (second[ch] << 24) | (7 << 16) | 193)
    case.start(ALL, m.WRITE, measure_writes=True)
    case.start(ALL, m.HAMMER)
    case.start(ALL, m.READ)

    # One-beat rows with tRAS 35 and tRC 57 nCK: a written row's PRE waits for tRAS rather than
    # WR to PRE, and a bank's next ACT waits for tRC rather than tRAS + tRP. A tRC of 1 mod 4
    # moves each ACT of a bank one phase later than the last.
    for ch in range(4):
        mask = 1 << ch
        case.reg(mask, m.GEOMETRY, geometry(blast_radius=0, bursts=1))
        case.reg(mask, m.TIMING0, (57 << 24) | (35 << 16) | (6 << 8) | 5)
        entries = [(1, 0x0A00 + 0x40 * slot + ch, 25) for slot in range(3)]
        case.hammer_list(mask, entries)
        for bank, row, _ in entries:
            case.flip(ch, bank, row, 0, (19 * row) % 128)
    case.start(ALL, m.WRITE)
    case.start(ALL, m.HAMMER)
    case.start(ALL, m.READ)
    return case


def case_slots(grade):
    """All four victim slots of every bank, exact skip counts, and read contexts held at the open limit."""
    case = Case("slots", grade)
    case.round_trip([6, 8, 5, 7])
    case.host(80, 4)
    case.reset_registers(ALL)
    case.clear_error(ALL)
    case.skip_base()

    # Slot 0 of each bank is an edge victim, the other slots sit in the middle of the bank.
    # Channels 2 and 3 repair a row and put a victim beside its retired home in bank 5.
    for ch in range(4):
        mask = 1 << ch
        common(case, mask, bursts=2, seed=(0x6B43A9B5 + 0x1111 * ch) & 0xFFFFFFFF)
        if ch == 1:
            case.reg(mask, m.REMAP_XOR, 0x00F0)
        if ch == 3:
            case.swizzle(mask, rotate_sources(5))
        repaired = 0x7100 + ch
        if ch >= 2:
            case.override(mask, 0, repaired, 0x10000 + ch)
        remap = case.channels[ch].remap()
        edges = (0, 1, remap.last_row, remap.last_row - 1)
        entries = []
        for bank in range(8):
            for slot in range(4):
                if slot == 0:
                    row = remap.home_inverse(edges[bank % 4])
                elif slot == 3 and bank == 5 and ch >= 2:
                    row = remap.home_inverse(remap.home(repaired) + 1)
                else:
                    row = 0x0400 * (bank + 1) + 0x0060 * slot + 5 * ch + bank
                repeat = 0 if (ch, bank, slot) == (0, 7, 0) else 1 + (bank + slot + ch) % 4
                entries.append((bank, row, repeat))
                case.flip(ch, bank, row, 8 * ((bank + slot) % 2), (17 * bank + 5 * slot + ch) % 128)
        case.hammer_list(mask, entries)
    case.threshold(1)
    case.start(ALL, m.WRITE)
    case.expect_skip_counts(ALL)
    case.start(ALL, m.HAMMER)
    case.expect_skip_counts(ALL)
    case.start(ALL, m.READ)
    case.expect_skip_counts(ALL)

    # Long rows in all eight banks with a 40-cycle open limit, from a new list window: the
    # contexts are closed and reopened at their own limits. Then one row read alone.
    for ch in range(4):
        mask = 1 << ch
        case.reg(mask, m.GEOMETRY, geometry(bursts=64))
        case.reg(mask, m.OPEN_LIMIT, 40)
        entries = [(bank, 0x5000 + 0x0300 * bank + 3 * ch, 3) for bank in range(8)]
        case.hammer_list(mask, entries, first=32)
        for bank, row, _ in entries:
            for burst in (0, 17, 33, 50, 63):
                case.flip(ch, bank, row, 8 * burst, (11 * burst + bank + ch) % 128)
    case.start(ALL, m.WRITE)
    case.start(ALL, m.HAMMER)
    case.start(ALL, m.READ)
    for ch in range(4):
        case.expect_nonzero(ch, m.REOPEN_COUNT)
    case.reg(ALL, m.LIST, (32 << 8) | 32)
    case.start(ALL, m.READ)
    case.expect_skip_counts(ALL)
    for ch in range(4):
        case.expect_error(ch)
    return case


def case_repair(grade):
    """Hammer at tRP 3 and tRC 8 nCK, and an override onto a physical row inside the ordinary range."""
    case = Case("repair", grade)
    case.round_trip([5, 6, 8, 7])
    case.host(100, 4)
    case.reset_registers(ALL)
    case.clear_error(ALL)
    case.skip_base()
    for ch in range(4):
        mask = 1 << ch
        common(case, mask, row_bits=15, blast_radius=1, bursts=2, seed=0x0BADCAFE ^ ch)
        case.reg(mask, m.TIMING0, (8 << 24) | (4 << 16) | (3 << 8) | 3)
        case.reg(mask, m.TIMING1, (5 << 24) | (9 << 16) | (16 << 8) | 4)

        # The repaired row takes the physical row of an ordinary row, which stays in use.
        repaired = 0x0300 + 0x20 * ch
        shared = 0x0800 + 0x10 * ch
        case.override(mask, 0, repaired, shared)
        remap = case.channels[ch].remap()
        ordinary = remap.home_inverse(shared)
        entries = [
            (1, repaired, 20),
            (1, ordinary, 10),
            (2, remap.home_inverse(shared + 1), 20),
            (3, remap.home_inverse(remap.home(repaired) + 1), 20),
        ]
        entries += [(bank, 0x1000 * bank + 0x40 + ch, 60) for bank in range(4, 8)]
        case.hammer_list(mask, entries)
        for bank, row, _ in entries:
            case.flip(ch, bank, row, 8, (13 * bank + 3 * ch + row) % 128)
    case.threshold(1)
    case.start(ALL, m.WRITE)
    case.clear_acts()
    case.start(ALL, m.HAMMER)
    case.expect_acts(ALL)
    case.start(ALL, m.READ)
    case.expect_skip_counts(ALL)
    for ch in range(4):
        case.expect_error(ch)
    return case


def case_saturation(grade):
    """One victim hammered past an exposure of 2**20 - 1, then a flip read out at the saturated count."""
    case = Case("saturation", grade)
    case.round_trip([5, 5, 5, 5])
    case.host(100, 2000)
    common(case, 0x1, row_bits=16, blast_radius=0, bursts=1, kind=1)

    # The bank's own loop through the neighbor finder, one ACT per six cycles, sets the pace at these timings.
    case.reg(0x1, m.TIMING0, (8 << 24) | (4 << 16) | (3 << 8) | 3)
    case.reg(0x1, m.TIMING1, (5 << 24) | (9 << 16) | (16 << 8) | 4)
    victim = (5, 0x2468)

    # 4097 << 7 rounds of two ACTs is 2**20 + 256 ACTs, so the count sits at the maximum for the last 257.
    case.hammer_list(0x1, [(*victim, 4097)], repeat_shift=7)
    case.flip(0, *victim, 0, 77)
    case.threshold(1000)
    case.start(0x1, m.WRITE)
    case.start(0x1, m.HAMMER)

    # A short second phase keeps the listed victim's count, which must stay at the maximum.
    case.reg(0x1, m.LIST, 0)
    case.start(0x1, m.HAMMER)
    case.start(0x1, m.READ)
    exposures = {(record >> 5) & m.EXPOSURE_MAX for record in case.channels[0].records}
    assert exposures == {m.EXPOSURE_MAX}, exposures
    return case


def small(grade, name, host_reset=False, whole_rows=False):
    case = Case(name, grade)
    case.round_trip([5, 6, 7, 8])
    case.host(70, 6)
    for ch in range(4):
        mask = 1 << ch
        common(case, mask, bursts=8, seed=0x12345678 + ch)
        victim = (ch, 0x1000 + 3 * ch)
        case.hammer_list(mask, [(victim[0], victim[1], 30), (3 if ch != 3 else 4, 0x2222, 30), (6, 0x7FF0, 10)])
        case.flip(ch, victim[0], victim[1], 8, 3)
        case.flip(ch, victim[0], victim[1], 8, 64)
        case.flip(ch, victim[0], victim[1], 16, 127)
        case.flip(ch, 6, 0x7FF0, 0, 9)
        if whole_rows and ch < 2:
            case.flip_row(ch, 3, 0x2222)
        else:
            case.flip(ch, 3 if ch != 3 else 4, 0x2222, 0, 31)
    case.threshold(100)
    case.start(ALL, m.WRITE)
    case.clear_acts()
    case.start(ALL, m.HAMMER)
    case.expect_acts(ALL)
    if host_reset:
        case.host(40, 20)
        case.host_reset_in_next_phase()
    case.start(ALL, m.READ)
    return case


CASES = {
    "workload": case_workload,
    "flips": case_flips,
    "invert": case_invert,
    "remap": case_remap,
    "refresh": case_refresh,
    "wrlat": case_wrlat,
    "slots": case_slots,
    "repair": case_repair,
    "saturation": case_saturation,
    "small": lambda grade: small(grade, "small"),
    "hostreset": lambda grade: small(grade, "hostreset", host_reset=True, whole_rows=True),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--grade", choices=sorted(GRADES), action="append",
                        help="speed grade to write (default: every grade)")
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for grade in (GRADES[name] for name in (args.grade or GRADES)):
        folder = pathlib.Path(args.out) / grade.folder
        folder.mkdir(parents=True, exist_ok=True)
        for name in args.names:
            case = CASES[name](grade)
            path = case.write(folder)
            records = sum(len(channel.records) for channel in case.channels)
            print(f"{path}: {len(case.words)} words, {records} records")


if __name__ == "__main__":
    main()
