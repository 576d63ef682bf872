#!/usr/bin/env python3
"""Amrum-SPF reference model."""

MASK32 = 0xFFFFFFFF
ID_BASE = 0x53500100

ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_STATUS = 0x02
ADDR_FLOOD_LIMIT = 0x03
ADDR_UNIT_CANDIDATES = 0x04
ADDR_LAST_UNIT_CANDIDATES = 0x05
ADDR_MAX_UNIT_CANDIDATES = 0x06
ADDR_FLOOD_CONTEXT = 0x07
ADDR_ROW_CMD = 0x08
ADDR_ROW_DATA = 0x10
ADDR_ROW_RESULT = 0x18

OP_TABLE_WRITE = 0
OP_TABLE_READ = 1
OP_FRAGMENT_WRITE = 2
OP_FRAGMENT_READ = 3

STATUS_IDLE = 0x1
STATUS_FLOOD = 0x2
STATUS_PROTOCOL_ERROR = 0x4
STATUS_CMD_ERROR = 0x8


class Beat:
    def __init__(self, data, be=0xFF, sop=False, eop=False, ctx=0, repeat=1):
        self.repeat = repeat
        self.data = data & ((1 << 64) - 1)
        self.be = be & 0xFF
        self.sop = bool(sop)
        self.eop = bool(eop)
        self.ctx = ctx & 0xFFF

    @classmethod
    def from_bytes(cls, payload, sop=False, eop=False, ctx=0, be=None, repeat=1):
        data = 0
        for i, byte in enumerate(payload):
            data |= (byte & 0xFF) << (8 * i)
        if be is None:
            be = (1 << len(payload)) - 1
        return cls(data, be, sop, eop, ctx, repeat)

    def byte(self, lane):
        return (self.data >> (8 * lane)) & 0xFF

    def present(self, lane):
        return (self.be >> lane) & 1 == 1


class SubPattern:
    """Sub-pattern: bytes by window position (0 oldest, 7 last), mask bit i = position i."""

    def __init__(self, pattern_bytes, mask, index, group, member):
        assert len(pattern_bytes) == 8
        self.bytes = [b & 0xFF for b in pattern_bytes]
        self.mask = mask & 0xFF
        self.index = index & 0xFFFF
        self.group = group
        self.member = member

    @classmethod
    def ending(cls, text, index, group, member):
        """Short pattern aligned to the window end (last byte at position 7)."""
        text = list(text)
        assert 1 <= len(text) <= 8
        pad = 8 - len(text)
        mask = (0xFF << pad) & 0xFF
        return cls([0] * pad + text, mask, index, group, member)


def fragment_row(pattern):
    prefix = 0
    for i in range(8):
        if (pattern.mask >> i) & 1:
            prefix |= pattern.bytes[i] << (8 * i)
    return prefix | (pattern.mask << 64) | (pattern.index << 72) | (1 << 88)


def fragment_location(group, member):
    """Bank and row of a group member."""
    return member // 8, group * 8 + (member % 8)


def build_tables(patterns, groups=32):
    """Return (table, fragments): table[row][p] = vector (bit g), fragments[bank] = {row: value}."""
    table = [[0] * 8 for _ in range(256)]
    fragments = [dict(), dict()]
    for pattern in patterns:
        assert 0 <= pattern.group < groups
        bit = 1 << pattern.group
        for p in range(8):
            if (pattern.mask >> p) & 1:
                table[pattern.bytes[p]][p] |= bit
            else:
                for row in range(256):
                    table[row][p] |= bit
        bank, row = fragment_location(pattern.group, pattern.member)
        assert row not in fragments[bank], "member used twice"
        fragments[bank][row] = fragment_row(pattern)
    return table, fragments


def fragment_words(value):
    return [(value >> (32 * w)) & MASK32 for w in range(4)]


def words_to_fragment(words):
    value = 0
    for w in range(4):
        value |= (words[w] & MASK32) << (32 * w)
    return value


class SpfModel:
    """Register-visible state and hit records of one block."""

    def __init__(self, groups=32):
        self.groups = groups
        self.group_mask = (1 << groups) - 1
        self.table = [[0] * 8 for _ in range(256)]
        self.fragments = [[0] * 256, [0] * 256]
        self.staging = [None] * 8
        self.result = [0] * 8
        self.records = []
        self.candidates = 0
        self.candidate_groups = set()
        self.core_reset()

    # reset of the core domain
    def core_reset(self):
        self.enable = 0
        self.flood = 0
        self.protocol_error = 0
        self.cmd_error = 0
        self.flood_limit = MASK32
        self.unit_count = 0
        self.last_count = 0
        self.max_count = 0
        self.flood_context = 0
        self.unit_flooded = False
        self.unit_open = False
        self.unit_ctx = 0
        self.unit_beat = 0
        self.previous = None
        self.carry_ones = False
        self.result_held = False

    # memories
    def table_write(self, row, vectors):
        self.table[row & 0xFF] = [v & self.group_mask for v in vectors]
        self.carry_ones = True

    def fragment_write(self, bank, row, value):
        self.fragments[bank][row & 0xFF] = value

    def load(self, table, fragments):
        for row in range(256):
            self.table_write(row, table[row])
        for bank in range(2):
            for row, value in fragments[bank].items():
                self.fragment_write(bank, row, value)

    # registers
    def status(self):
        return (STATUS_IDLE | (self.flood << 1) | (self.protocol_error << 2)
                | (self.cmd_error << 3))

    def reg_read(self, addr):
        """Value read at an idle block; None where the value is not defined."""
        if addr == ADDR_ID:
            return ID_BASE + self.groups
        if addr == ADDR_CTRL:
            return self.enable
        if addr == ADDR_STATUS:
            return self.status()
        if addr == ADDR_FLOOD_LIMIT:
            return self.flood_limit
        if addr == ADDR_UNIT_CANDIDATES:
            return self.unit_count if self.unit_open else 0
        if addr == ADDR_LAST_UNIT_CANDIDATES:
            return self.last_count
        if addr == ADDR_MAX_UNIT_CANDIDATES:
            return self.max_count
        if addr == ADDR_FLOOD_CONTEXT:
            return self.flood_context
        if addr == ADDR_ROW_CMD:
            return 0
        if ADDR_ROW_DATA <= addr < ADDR_ROW_DATA + 8:
            return self.staging[addr - ADDR_ROW_DATA]
        if ADDR_ROW_RESULT <= addr < ADDR_ROW_RESULT + 8:
            return self.result[addr - ADDR_ROW_RESULT] if self.result_held else 0
        return 0

    def reg_write(self, addr, value, idle=True):
        value &= MASK32
        if addr == ADDR_CTRL:
            self.enable = value & 1
            if self.enable:
                self.result_held = False
        elif addr == ADDR_STATUS:
            if value & STATUS_FLOOD:
                self.flood = 0
            if value & STATUS_PROTOCOL_ERROR:
                self.protocol_error = 0
            if value & STATUS_CMD_ERROR:
                self.cmd_error = 0
        elif addr == ADDR_FLOOD_LIMIT:
            self.flood_limit = value
        elif addr == ADDR_MAX_UNIT_CANDIDATES:
            self.max_count = value
        elif addr == ADDR_ROW_CMD:
            self.row_command(value, idle)
        elif ADDR_ROW_DATA <= addr < ADDR_ROW_DATA + 8:
            self.staging[addr - ADDR_ROW_DATA] = value

    def row_command(self, value, idle):
        row = value & 0xFF
        select = (value >> 8) & 0x7
        op = (value >> 12) & 0x3
        if self.enable or not idle:
            self.cmd_error = 1
            return
        if op in (OP_FRAGMENT_WRITE, OP_FRAGMENT_READ) and select > 1:
            self.cmd_error = 1
            return
        self.result_held = op in (OP_TABLE_READ, OP_FRAGMENT_READ)
        if op == OP_TABLE_WRITE:
            assert None not in self.staging, "staging not written"
            self.table_write(row, self.staging)
        elif op == OP_TABLE_READ:
            self.result = list(self.table[row])
        elif op == OP_FRAGMENT_WRITE:
            assert None not in self.staging[:4], "staging not written"
            self.fragment_write(select, row, words_to_fragment(self.staging[:4]))
        else:
            self.result = fragment_words(self.fragments[select][row]) + [0] * 4

    # stream
    def window(self, beat, lane):
        """Bytes, presence and earlier-beat flags of the window ending at lane."""
        window_bytes = []
        present = []
        earlier = []
        for p in range(8):
            position = lane - 7 + p
            if position >= 0:
                window_bytes.append(beat.byte(position))
                present.append(beat.present(position))
                earlier.append(False)
            elif self.previous is None:
                window_bytes.append(0)
                present.append(False)
                earlier.append(True)
            else:
                window_bytes.append(self.previous.byte(position + 8))
                present.append(self.previous.present(position + 8))
                earlier.append(True)
        return window_bytes, present, earlier

    def fragment_hit(self, value, window_bytes, present):
        if not (value >> 88) & 1:
            return False
        mask = (value >> 64) & 0xFF
        for i in range(8):
            if (mask >> i) & 1:
                if not present[i]:
                    return False
                if window_bytes[i] != (value >> (8 * i)) & 0xFF:
                    return False
        return True

    def beat(self, beat):
        """Accept one beat; return its hit records in order."""
        if not self.unit_open and not beat.sop:
            self.protocol_error = 1
            return []

        if beat.sop:
            if self.unit_open:
                self.last_count = self.unit_count
            self.unit_open = True
            self.unit_ctx = beat.ctx
            self.unit_beat = 0
            self.unit_count = 0
            self.unit_flooded = False
            self.previous = None

        records = []
        beat_candidates = 0
        for lane in range(8):
            if not beat.present(lane):
                continue
            window_bytes, present, earlier = self.window(beat, lane)
            vector = self.group_mask
            for p in range(8):
                if present[p] and not (earlier[p] and self.carry_ones):
                    vector &= self.table[window_bytes[p]][p]
            offset = (8 * self.unit_beat + lane) & MASK32
            for group in range(self.groups):
                if not (vector >> group) & 1:
                    continue
                beat_candidates += 1
                self.candidate_groups.add(group)
                for k in range(8):
                    for bank in range(2):
                        value = self.fragments[bank][group * 8 + k]
                        if self.fragment_hit(value, window_bytes, present):
                            index = (value >> 72) & 0xFFFF
                            records.append((self.unit_ctx << 52) | (index << 36) | offset)

        # update counters
        self.candidates += beat_candidates
        self.unit_count = min(self.unit_count + beat_candidates, MASK32)
        if self.unit_count > self.max_count:
            self.max_count = self.unit_count
        if not self.unit_flooded and self.unit_count > self.flood_limit:
            self.flood = 1
            self.flood_context = self.unit_ctx
            self.unit_flooded = True
        if beat.eop:
            self.last_count = self.unit_count
            self.unit_count = 0
            self.unit_open = False
            self.previous = None
        else:
            self.unit_beat += 1
            self.previous = beat

        self.carry_ones = False
        self.records.extend(records)
        return records

    def repeat(self, beat, count):
        """Accept count copies of a mid-unit beat that holds no candidate."""
        assert self.unit_open and not beat.sop and not beat.eop and count >= 2
        for _ in range(2):
            before = self.candidates
            assert self.beat(beat) == [] and self.candidates == before, "repeated beat holds a candidate"
        self.unit_beat = (self.unit_beat + count - 2) & MASK32

    def stream(self, beats):
        records = []
        for beat in beats:
            records.extend(self.beat(beat))
        return records


def run(table, fragments, beats, groups=32):
    """Records and idle register values for a stream on freshly loaded memories."""
    model = SpfModel(groups)
    model.load(table, fragments)
    model.enable = 1
    records = model.stream(beats)
    counts = {
        "UNIT_CANDIDATES": model.reg_read(ADDR_UNIT_CANDIDATES),
        "LAST_UNIT_CANDIDATES": model.last_count,
        "MAX_UNIT_CANDIDATES": model.max_count,
        "FLOOD": model.flood,
        "FLOOD_CONTEXT": model.flood_context,
        "PROTOCOL_ERROR": model.protocol_error,
    }
    return records, counts


def record_fields(record):
    return {
        "context": (record >> 52) & 0xFFF,
        "index": (record >> 36) & 0xFFFF,
        "offset": record & MASK32,
    }


if __name__ == "__main__":
    # Check a short example: "abc" at the end of a window, mid-unit and at unit start
    patterns = [SubPattern.ending(b"abc", 0x0123, 3, 9)]
    table, fragments = build_tables(patterns)
    beats = [
        Beat.from_bytes(b"abcxxxxx", sop=True, ctx=0x7),
        Beat.from_bytes(b"xxxxxabc", eop=True),
    ]
    records, counts = run(table, fragments, beats)
    for record in records:
        print("record", hex(record), record_fields(record))
    print(counts)
