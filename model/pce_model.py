"""Hackmanite-PCE reference model"""

import re
from pathlib import Path

NUM_ENGINES = 4
ENGINE_NAMES = ("nw", "ne", "sw", "se")

KEY_WIDTH = 104
ROW_WIDTH = 256
ROW_WORDS = 8
BOUNDARY_SLOTS = 15

TABLE_ROOT = 0
TABLE_LEVEL1 = 1
TABLE_LEVEL2 = 2
TABLE_RULE0 = 8

# rows held by each node table, and the depth that child rows wrap at
NODE_TABLE_ROWS = {TABLE_ROOT: 1, TABLE_LEVEL1: 16, TABLE_LEVEL2: 64}
RULE_TABLE_ROWS = 256
CHILD_DEPTH = {TABLE_ROOT: 16, TABLE_LEVEL1: 64, TABLE_LEVEL2: 256}

RESERVED = 0xFFFF

OKAY = 0
SLVERR = 2

ADDRESS_STAGE = 0x00000
ADDRESS_COMMAND = 0x00020
ADDRESS_STATUS = 0x00024
ADDRESS_ROW_WINDOW = 0x80000
ADDRESS_MASK = 0xFFFFF

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK104 = (1 << KEY_WIDTH) - 1
MASK128 = (1 << 128) - 1


def package_rule_banks(path=None):
    """NUM_RULE_BANKS as the build package sets it"""
    if path is None:
        path = Path(__file__).resolve().parent.parent / "rtl" / "pce_pkg.sv"
    text = Path(path).read_text()
    match = re.search(r"NUM_RULE_BANKS\s*=\s*(\d+)", text)
    if not match:
        raise ValueError(f"NUM_RULE_BANKS not found in {path}")
    return int(match.group(1))


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def even_parity(value):
    return bin(value).count("1") & 1


# Key fields and slices

def make_key(protocol=0, source=0, destination=0, source_port=0, destination_port=0):
    return ((protocol & 0xFF) << 96) | ((source & MASK32) << 64) | ((destination & MASK32) << 32) \
        | ((source_port & MASK16) << 16) | (destination_port & MASK16)


def key_slice(key, select):
    if select < 6:
        return bits(key, 16 * select + 15, 16 * select)
    if select == 6:
        return bits(key, 103, 96)
    return 0


# Node rows

def node_row(boundaries=(), select=0, count=None, base=0, spare=0):
    """Pack a node row; count defaults to the number of boundaries given"""
    boundaries = list(boundaries)
    if len(boundaries) > BOUNDARY_SLOTS:
        raise ValueError("a node holds at most 15 boundaries")
    if count is None:
        count = len(boundaries)
    row = 0
    for index, boundary in enumerate(boundaries):
        row |= (boundary & MASK16) << (16 * index)
    row |= (select & 0x7) << 240
    row |= (spare & 0x1) << 243
    row |= (count & 0xF) << 244
    row |= (base & 0xFF) << 248
    return row


def decode_node(row):
    return {
        "boundaries": [bits(row, 16 * i + 15, 16 * i) for i in range(BOUNDARY_SLOTS)],
        "select": bits(row, 242, 240),
        "spare": bits(row, 243, 243),
        "count": bits(row, 247, 244),
        "base": bits(row, 255, 248),
    }


def child_index(row, key):
    """Number of valid boundaries at or below the selected slice"""
    node = decode_node(row)
    value = key_slice(key, node["select"])
    return sum(1 for boundary in node["boundaries"][:node["count"]] if boundary <= value)


def child_row(row, key, table):
    node = decode_node(row)
    return (node["base"] + child_index(row, key)) % CHILD_DEPTH[table]


# Rule rows

def rule_row(value=0, mask=0, priority=0, action=0, valid=1, spare_low=0, spare_high=0, parity=True):
    """Pack a rule row; both halves get the even parity that software writes"""
    low = (value & MASK104) | ((priority & MASK16) << 104) | ((spare_low & 0x7F) << 120)
    high = (mask & MASK104) | ((action & MASK16) << 104) | ((valid & 1) << 120) | ((spare_high & 0x3F) << 121)
    if parity:
        low |= even_parity(low) << 127
        high |= even_parity(high) << 127
    return (high << 128) | low


def decode_rule(row):
    return {
        "value": bits(row, 103, 0),
        "priority": bits(row, 119, 104),
        "spare_low": bits(row, 126, 120),
        "parity_low": bits(row, 127, 127),
        "mask": bits(row, 231, 128),
        "action": bits(row, 247, 232),
        "valid": bits(row, 248, 248),
        "spare_high": bits(row, 254, 249),
        "parity_high": bits(row, 255, 255),
    }


def parity_good(row):
    return even_parity(row & MASK128) == 0 and even_parity(row >> 128) == 0


def rule_matches(row, key):
    rule = decode_rule(row)
    return rule["valid"] == 1 and ((key ^ rule["value"]) & rule["mask"]) == 0


# Lookup

class Result:
    def __init__(self, hit=0, priority=0, action=0, engine=None, bank=None, bucket=None):
        self.hit = hit
        self.priority = priority
        self.action = action
        self.engine = engine
        self.bank = bank
        self.bucket = bucket

    def word(self):
        """Packed as the bench reads it: hit, priority, action"""
        return (self.hit << 32) | (self.priority << 16) | self.action

    def __eq__(self, other):
        return (self.hit, self.priority, self.action) == (other.hit, other.priority, other.action)

    def __repr__(self):
        if not self.hit:
            return "miss"
        return f"hit p={self.priority:04x} a={self.action:04x} e={self.engine} b={self.bank}"


class Engine:
    def __init__(self, index, num_banks):
        self.index = index
        self.num_banks = num_banks
        self.rows = {}

    def holds(self, table, row):
        if table in NODE_TABLE_ROWS:
            return 0 <= row < NODE_TABLE_ROWS[table]
        return TABLE_RULE0 <= table < TABLE_RULE0 + self.num_banks and 0 <= row < RULE_TABLE_ROWS

    def read_row(self, table, row):
        return self.rows.get((table, row), 0)

    def write_row(self, table, row, value):
        if not self.holds(table, row):
            raise ValueError(f"engine {self.index} holds no table {table} row {row}")
        if value:
            self.rows[(table, row)] = value
        else:
            self.rows.pop((table, row), None)

    def clear(self):
        self.rows = {}

    def path(self, key):
        """Rows visited: level-1 row, level-2 row, bucket row"""
        level1 = child_row(self.read_row(TABLE_ROOT, 0), key, TABLE_ROOT)
        level2 = child_row(self.read_row(TABLE_LEVEL1, level1), key, TABLE_LEVEL1)
        bucket = child_row(self.read_row(TABLE_LEVEL2, level2), key, TABLE_LEVEL2)
        return level1, level2, bucket

    def lookup(self, key):
        bucket = self.path(key)[2]
        best = Result(bucket=bucket)
        for bank in range(self.num_banks):
            row = self.read_row(TABLE_RULE0 + bank, bucket)
            if not rule_matches(row, key):
                continue
            rule = decode_rule(row)
            # strictly greater, so the lower bank keeps a tie
            if not best.hit or rule["priority"] > best.priority:
                best = Result(1, rule["priority"], rule["action"], self.index, bank, bucket)
        return best


class Classifier:
    def __init__(self, num_banks):
        if not 3 <= num_banks <= 6:
            raise ValueError("NUM_RULE_BANKS must be within 3 to 6")
        self.num_banks = num_banks
        self.engines = [Engine(index, num_banks) for index in range(NUM_ENGINES)]

    def clear(self):
        for engine in self.engines:
            engine.clear()

    def lookup(self, key):
        best = Result()
        for engine in self.engines:
            result = engine.lookup(key)
            # strictly greater, so the lower engine keeps a tie
            if result.hit and (not best.hit or result.priority > best.priority):
                best = result
        return best

    def read_word(self, engine, table, row, word):
        if not self.engines[engine].holds(table, row):
            return 0
        return bits(self.engines[engine].read_row(table, row), 32 * word + 31, 32 * word)


# Register map

def row_window_address(engine, table, row, word):
    return ADDRESS_ROW_WINDOW | ((engine & 3) << 17) | ((table & 0xF) << 13) | ((row & 0xFF) << 5) | ((word & 7) << 2)


def decode_row_window(address):
    return bits(address, 18, 17), bits(address, 16, 13), bits(address, 12, 5), bits(address, 4, 2)


def command_word(engine, table, row, write=1, reserved=0):
    return ((write & 1) << 31) | ((reserved & 0x1FFFF) << 14) | ((engine & 3) << 12) | ((table & 0xF) << 8) | (row & 0xFF)


def decode_command(value):
    return {
        "row": bits(value, 7, 0),
        "table": bits(value, 11, 8),
        "engine": bits(value, 13, 12),
        "reserved": bits(value, 30, 14),
        "write": bits(value, 31, 31),
    }


def strobe_mask(strobe):
    return sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)


class Access:
    """One AXI4-Lite transfer with the response the slave must give"""

    def __init__(self, write, address, data=0, strobe=0xF, response=OKAY, read_data=0, slot=False):
        self.write = write
        self.address = address & ADDRESS_MASK
        self.data = data & MASK32
        self.strobe = strobe & 0xF
        self.response = response
        self.read_data = read_data & MASK32
        self.slot = slot


class RegisterFile:
    """The slave's register map over the classifier's tables, one request at a time"""

    def __init__(self, num_banks):
        self.classifier = Classifier(num_banks)
        self.num_banks = num_banks
        self.stage = [0] * ROW_WORDS
        self.command = 0
        self.cleared = True

    def core_reset(self):
        """rst_n: staging, COMMAND and every table row are cleared"""
        self.stage = [0] * ROW_WORDS
        self.command = 0
        self.classifier.clear()

    def staged_row(self):
        return sum(word << (32 * index) for index, word in enumerate(self.stage))

    def status(self):
        return (self.num_banks << 4) | (1 if self.cleared else 0)

    def mapped(self, engine, table, row):
        return self.classifier.engines[engine].holds(table, row)

    def command_valid(self, value, strobe):
        fields = decode_command(value)
        return strobe == 0xF and fields["write"] == 1 and fields["reserved"] == 0 \
            and self.mapped(fields["engine"], fields["table"], fields["row"])

    def write(self, address, data, strobe=0xF):
        address &= ADDRESS_MASK & ~3
        data &= MASK32
        if address < ADDRESS_COMMAND:
            word = address >> 2
            mask = strobe_mask(strobe)
            self.stage[word] = (self.stage[word] & ~mask) | (data & mask)
            return Access(True, address, data, strobe, OKAY)
        if address == ADDRESS_COMMAND:
            if not self.command_valid(data, strobe):
                return Access(True, address, data, strobe, SLVERR)
            fields = decode_command(data)
            self.command = data
            self.classifier.engines[fields["engine"]].write_row(fields["table"], fields["row"], self.staged_row())
            return Access(True, address, data, strobe, OKAY, slot=True)
        return Access(True, address, data, strobe, SLVERR)

    def read(self, address):
        address &= ADDRESS_MASK & ~3
        if address < ADDRESS_COMMAND:
            return Access(False, address, response=OKAY, read_data=self.stage[address >> 2])
        if address == ADDRESS_COMMAND:
            return Access(False, address, response=OKAY, read_data=self.command)
        if address == ADDRESS_STATUS:
            return Access(False, address, response=OKAY, read_data=self.status())
        if address & ADDRESS_ROW_WINDOW:
            engine, table, row, word = decode_row_window(address)
            if not self.mapped(engine, table, row):
                return Access(False, address, response=SLVERR, read_data=0)
            data = self.classifier.read_word(engine, table, row, word)
            return Access(False, address, response=OKAY, read_data=data, slot=True)
        return Access(False, address, response=SLVERR, read_data=0)

    def load_row(self, engine, table, row, value):
        """The accesses software makes for one row write, skipping staging words already in place"""
        accesses = []
        for word in range(ROW_WORDS):
            data = bits(value, 32 * word + 31, 32 * word)
            if self.stage[word] != data:
                accesses.append(self.write(ADDRESS_STAGE + 4 * word, data))
        accesses.append(self.write(ADDRESS_COMMAND, command_word(engine, table, row)))
        return accesses
