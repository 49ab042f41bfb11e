"""Reference model of one Turriff-RHE channel and of the host packet format."""

ROW_LIMIT = 1 << 17
EXPOSURE_MAX = (1 << 20) - 1
COUNTER_MAX = 0xFFFF
RESYNC_WORD = 0x5A5A5A5A
SYNC_BYTE = 0xA5

# register addresses
TIMING0 = 0x00
TIMING1 = 0x01
TIMING2 = 0x02
REFRESH = 0x03
OPEN_LIMIT = 0x04
GEOMETRY = 0x05
PATTERN = 0x06
SEED = 0x07
LIST = 0x08
REMAP_XOR = 0x09
SWIZZLE_LO = 0x0A
SWIZZLE_HI = 0x0B
RAW_CMD = 0x0C
INIT = 0x0D
OVERRIDE_LOG = 0x10
OVERRIDE_PHY = 0x20
STATUS = 0x40
ERROR = 0x41
ACT_COUNT = 0x42
FLIP_COUNT = 0x43
SKIP_EDGE = 0x44
SKIP_REPAIRED = 0x45
REWIND_COUNT = 0x46
REOPEN_COUNT = 0x47
REF_COUNT = 0x48
PARAMS = 0x49
LIST_BASE = 0x100

RESET_VALUES = {
    TIMING0: (29 << 24) | (21 << 16) | (8 << 8) | 8,
    TIMING1: (5 << 24) | (9 << 16) | (28 << 8) | 6,
    TIMING2: (2 << 24) | (7 << 16) | 193,
    OPEN_LIMIT: 9000,
    GEOMETRY: (127 << 16) | (1 << 8) | 16,
    SWIZZLE_LO: 0x76543210,
    SWIZZLE_HI: 0xFEDCBA98,
}

# phase kinds
WRITE = 0
HAMMER = 1
READ = 2

# ERROR bits
TOO_MANY_VICTIMS = 1 << 0
BAD_SWIZZLE = 1 << 1
BAD_KIND = 1 << 3

# packet opcodes
REG_WRITE = 0
REG_READ = 1
LIST_WRITE = 2
START = 3
STATUS_OP = 4
READ_RESULTS = 5


def header_check(word):
    check = 0
    for j in range(3, 24):
        if (word >> j) & 1:
            check ^= 1 << (j % 3)
    return check


def header(opcode, mask, length, address):
    word = (SYNC_BYTE << 24) | (opcode << 21) | (mask << 17) | (length << 11) | (address << 3)
    return word | header_check(word)


def list_entry(bank, row, repeat):
    return (bank << 29) | (row << 13) | repeat


def xorshift(x):
    for _ in range(3):
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
    return x


def pattern_beat(kind, seed, row, column):
    """128-bit beat of a logical row and burst column."""
    beat = 0
    for k in range(4):
        if kind == 0:
            word = seed
        elif kind == 1:
            word = 0xAAAAAAAA if row & 1 else 0x55555555
        elif kind == 2:
            word = 0 if row & 1 else 0xFFFFFFFF
        else:
            word = xorshift(seed ^ ((row & 0xFFFF) << 16) ^ ((column & 0x3FF) << 2) ^ k)
        beat |= word << (32 * k)
    return beat


def flip_record(channel, bank, row, column, bit, expected, exposure, flags):
    return ((channel << 62) | (bank << 59) | (row << 43) | (column << 33) | (bit << 26)
            | (expected << 25) | (exposure << 5) | flags)


class Remap:
    """Logical to physical row mapping of one channel, from its registers."""

    def __init__(self, regs):
        swizzle = regs[SWIZZLE_LO] | (regs[SWIZZLE_HI] << 32)
        self.source = [(swizzle >> (4 * j)) & 0xF for j in range(16)]
        self.xor = regs[REMAP_XOR] & 0xFFFF
        self.row_bits = regs[GEOMETRY] & 0x1F
        self.last_row = (1 << self.row_bits) - 1
        self.overrides = []
        for k in range(16):
            logical = regs[OVERRIDE_LOG + k]
            if logical >> 31:
                self.overrides.append((logical & 0xFFFF, regs[OVERRIDE_PHY + k] & 0x1FFFF))

    def valid(self):
        bits = self.row_bits
        if bits < 10 or bits > 16:
            return False
        if sorted(self.source[:bits]) != list(range(bits)):
            return False
        if any(self.source[j] != j for j in range(bits, 16)):
            return False
        return self.xor >> bits == 0

    def home(self, logical):
        physical = 0
        for j in range(16):
            physical |= ((logical >> self.source[j]) & 1) << j
        return physical ^ self.xor

    def home_inverse(self, physical):
        value = physical ^ self.xor
        logical = 0
        for j in range(16):
            logical |= ((value >> j) & 1) << self.source[j]
        return logical

    def physical(self, logical):
        for override_logical, override_physical in self.overrides:
            if override_logical == logical:
                return override_physical
        return self.home(logical)

    def retired_homes(self):
        return {self.home(logical) for logical, _ in self.overrides}

    def override_target(self, physical):
        for override_logical, override_physical in self.overrides:
            if override_physical == physical:
                return override_logical
        return None

    def neighbors(self, victim_physical, blast_radius):
        """Aggressor logical rows, nearest first, and the edge and repaired skip counts."""
        rows = []
        skip_edge = 0
        skip_repaired = 0
        distances = (1, 2) if blast_radius else (1,)
        retired = self.retired_homes()
        for distance in distances:
            for physical in (victim_physical - distance, victim_physical + distance):
                target = self.override_target(physical)
                if physical < 0 or (physical > self.last_row and target is None):
                    skip_edge += 1
                elif physical in retired:
                    skip_repaired += 1
                elif target is not None:
                    rows.append(target)
                else:
                    rows.append(self.home_inverse(physical))
        return rows, skip_edge, skip_repaired


class Channel:
    """Channel state as the engine and the bench's DDR3 device model see it."""

    def __init__(self, number):
        self.number = number
        self.regs = {addr: 0 for addr in range(0x80)}
        self.regs.update(RESET_VALUES)
        self.hammer_list = [0] * 256
        self.victims = {}
        self.memory = {}
        self.device_count = {}
        self.device_flips = {}
        self.device_flipped = set()
        self.device_whole_row = set()
        self.threshold = 1 << 20
        self.acts = {}
        self.error = 0
        self.skip_edge = 0
        self.skip_repaired = 0
        self.records = []

    def write(self, addr, value):
        if addr >= LIST_BASE:
            self.hammer_list[addr - LIST_BASE] = value
        elif addr == ERROR:
            self.error &= ~value
        else:
            self.regs[addr] = value

    # device side
    def remap(self):
        return Remap(self.regs)

    def blast_radius(self):
        return (self.regs[GEOMETRY] >> 8) & 1

    def bursts(self):
        return ((self.regs[GEOMETRY] >> 16) & 0x7F) + 1

    def activate(self, bank, logical):
        remap = self.remap()
        physical = remap.physical(logical)
        radius = 2 if self.blast_radius() else 1
        self.acts[(bank, logical)] = self.acts.get((bank, logical), 0) + 1

        for key in self.victims:
            victim_bank, victim_physical = key
            if victim_bank != bank:
                continue
            distance = abs(physical - victim_physical)
            if distance == 0:
                self.victims[key] = 0
            elif distance <= radius:
                self.victims[key] = min(self.victims[key] + 1, EXPOSURE_MAX)

        for key, flips in self.device_flips.items():
            victim_bank, victim_logical = key
            if victim_bank != bank:
                continue
            distance = abs(physical - remap.physical(victim_logical))
            if distance == 0:
                self.device_count[key] = 0
            elif distance <= radius:
                self.device_count[key] = self.device_count.get(key, 0) + 1
                if self.device_count[key] >= self.threshold and key not in self.device_flipped:
                    self.device_flipped.add(key)
                    if key in self.device_whole_row:
                        for burst in range(self.bursts()):
                            address = (bank, victim_logical, burst * 8)
                            self.memory[address] = self.memory.get(address, 0) ^ ((1 << 128) - 1)
                    for column, bit in flips:
                        address = (bank, victim_logical, column)
                        self.memory[address] = self.memory.get(address, 0) ^ (1 << bit)

    def write_row(self, bank, logical):
        self.activate(bank, logical)
        kind = self.regs[PATTERN] & 3
        seed = self.regs[SEED]
        for burst in range(self.bursts()):
            column = burst * 8
            self.memory[(bank, logical, column)] = pattern_beat(kind, seed, logical, column)
        self.device_flipped.discard((bank, logical))

    # phases
    def entries(self):
        first = self.regs[LIST] & 0xFF
        last = (self.regs[LIST] >> 8) & 0xFF
        result = []
        for index in range(first, last + 1):
            entry = self.hammer_list[index]
            result.append((entry >> 29, (entry >> 13) & 0xFFFF, entry & 0x1FFF))
        return result

    def start(self, kind, victims_per_bank=4):
        """Run one phase; return False when the start is refused."""
        remap = self.remap()
        if kind == 3:
            self.error |= BAD_KIND
            return False
        if not remap.valid():
            self.error |= BAD_SWIZZLE
            return False

        entries = self.entries()
        table = {}
        for bank, logical, _ in entries:
            key = (bank, remap.physical(logical))
            if key not in table:
                table[key] = self.victims.get(key, 0)
        per_bank = [0] * 8
        for bank, _ in table:
            per_bank[bank] += 1
        if max(per_bank) > victims_per_bank:
            self.error |= TOO_MANY_VICTIMS
            return False
        self.victims = table

        radius = self.blast_radius()
        repeat_shift = (self.regs[LIST] >> 16) & 0xF
        for bank in range(8):
            for entry_bank, logical, repeat in entries:
                if entry_bank != bank:
                    continue
                victim_physical = remap.physical(logical)
                aggressors, skip_edge, skip_repaired = remap.neighbors(victim_physical, radius)
                rounds = repeat << repeat_shift
                if kind == WRITE or (kind == HAMMER and rounds > 0):
                    self.skip_edge = min(self.skip_edge + skip_edge, COUNTER_MAX)
                    self.skip_repaired = min(self.skip_repaired + skip_repaired, COUNTER_MAX)
                if kind == WRITE:
                    for row in aggressors:
                        self.write_row(bank, row)
                    self.write_row(bank, logical)
                elif kind == HAMMER:
                    for _ in range(rounds):
                        for row in aggressors:
                            self.activate(bank, row)
                else:
                    key = (bank, victim_physical)
                    exposure = self.victims.get(key, 0)
                    self.activate(bank, logical)
                    self.read_row(bank, logical, exposure)
        return True

    def read_row(self, bank, logical, exposure):
        kind = self.regs[PATTERN] & 3
        invert = (self.regs[PATTERN] >> 4) & 1
        seed = self.regs[SEED]
        flags = 1 if exposure == EXPOSURE_MAX else 0
        mask = (1 << 128) - 1
        for burst in range(self.bursts()):
            column = burst * 8
            expected = pattern_beat(kind, seed, logical, column)
            if invert:
                expected ^= mask
            stored = self.memory.get((bank, logical, column), 0)
            difference = stored ^ expected
            for bit in range(128):
                if (difference >> bit) & 1:
                    self.records.append(flip_record(self.number, bank, logical, column, bit,
                                                    (expected >> bit) & 1, exposure, flags))
