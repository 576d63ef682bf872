#!/usr/bin/env python3
"""Amrum-SPF bench vectors."""

import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from spf_model import (  # noqa: E402
    ADDR_CTRL, ADDR_FLOOD_CONTEXT, ADDR_FLOOD_LIMIT, ADDR_ID, ADDR_LAST_UNIT_CANDIDATES,
    ADDR_MAX_UNIT_CANDIDATES, ADDR_ROW_CMD, ADDR_ROW_DATA, ADDR_ROW_RESULT, ADDR_STATUS,
    ADDR_UNIT_CANDIDATES, MASK32, OP_FRAGMENT_READ, OP_FRAGMENT_WRITE, OP_TABLE_READ,
    OP_TABLE_WRITE, STATUS_CMD_ERROR, STATUS_FLOOD, STATUS_IDLE, STATUS_PROTOCOL_ERROR, Beat, SpfModel,
    SubPattern, build_tables, fragment_location, fragment_words,
)

COMMAND = "python3 model/gen_cases.py"
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

OP_END = 0x00
OP_HEADER = 0x01
OP_PHASE = 0x02
OP_WRITE = 0x10
OP_READ = 0x11
OP_WRITE_BACKGROUND = 0x12
OP_READ_BACKGROUND = 0x13
OP_WAIT_REGISTER = 0x14
OP_POLL = 0x15
OP_SEND = 0x20
OP_WAIT_SENT = 0x21
OP_WAIT_BEATS = 0x22
OP_GAPS = 0x23
OP_HIT_READY = 0x24
OP_CHECK_HITS = 0x26
OP_WAIT_CYCLES = 0x27
OP_WAIT_HIT_VALID = 0x28
OP_CLEAR_STALLS = 0x29
OP_EXPECT_STALLS = 0x2A
OP_MEASURE = 0x2B
OP_WAIT_TRAFFIC = 0x2C
OP_CHECK_BEATS = 0x2D
OP_SCAN_MODE = 0x2E
OP_CORE_RESET = 0x30
OP_REG_RESET = 0x31
OP_RESET_PIN = 0x32
OP_REG_RESET_AT_ACK = 0x33
OP_CORE_RESET_READY = 0x34

HIT_READY_HIGH = 0
HIT_READY_LOW = 1
HIT_READY_RANDOM = 2
HIT_READY_BURSTS = 3

# rough cost of one register access and one beat, for the watchdog
ACCESS_NS = 45.0
CYCLE_NS = 0.909

# clock periods and the shortest reset pulse
CORE_PERIOD_PS = 909
REG_PERIOD_PS = 5000
RESET_MIN_PS = 15000


def row_command(op, row, select=0):
    return (op << 12) | ((select & 0x7) << 8) | (row & 0xFF)


# Lengthen short reset holds, because the Amrum-SPF interface, section Resets, asks for a pin low for 15 ns or more.
def reset_hold(hold, assert_ps, release_ps, period_ps):
    return max(hold, -(-(RESET_MIN_PS + assert_ps - release_ps) // period_ps))


def filler(rng, length, alphabet):
    return [rng.choice(alphabet) for _ in range(length)]


def split_beats(payload, ctx, rng=None, ctx_noise=False, holes=None):
    """Cut a unit's bytes into beats; holes maps beat number to a be mask."""
    beats = []
    count = max(1, (len(payload) + 7) // 8)
    for n in range(count):
        chunk = payload[8 * n:8 * n + 8]
        be = (1 << len(chunk)) - 1
        chunk = chunk + [0] * (8 - len(chunk))
        if holes and n in holes:
            be = holes[n]
        beat_ctx = ctx if n == 0 or not ctx_noise else rng.randrange(4096)
        beats.append(Beat.from_bytes(chunk, sop=(n == 0), eop=(n == count - 1), ctx=beat_ctx, be=be))
    return beats


def place(payload, pattern, end):
    """Write a pattern's masked bytes so that its last byte sits at offset end."""
    for p in range(8):
        if (pattern.mask >> p) & 1:
            position = end - 7 + p
            if 0 <= position < len(payload):
                payload[position] = pattern.bytes[p]


class Case:
    def __init__(self, name, seed=None, groups=32):
        self.name = name
        self.seed = seed
        self.file = name if seed is None else "%s_%d" % (name, seed)
        self.rng = random.Random("%s:%s" % (name, seed))
        self.model = SpfModel(groups)
        self.words = []
        self.beats = []
        self.hits = []
        self.busy = False
        self.accesses = 0
        self.cycles = 0
        self.fragment_groups = set()

    # program words
    def op(self, code, a=0, b=0, c=0, d=0):
        self.words.append((code << 120) | ((a & 0xFFFFFF) << 96) | ((b & MASK32) << 64)
                          | ((c & MASK32) << 32) | (d & MASK32))

    def phase(self, text):
        data = text.encode("ascii")
        assert len(data) <= 15, text
        value = int.from_bytes(data, "big")
        self.words.append((OP_PHASE << 120) | value)

    def write(self, addr, value):
        self.op(OP_WRITE, addr, value)
        self.model.reg_write(addr, value, idle=not self.busy)
        self.accesses += 1

    def read(self, addr, expect=None, mask=MASK32):
        if expect is None:
            expect = self.model.reg_read(addr)
            assert expect is not None, "undefined read of 0x%02x" % addr
        self.op(OP_READ, addr, expect & mask, mask)
        self.accesses += 1

    def write_background(self, addr, value):
        self.op(OP_WRITE_BACKGROUND, addr, value)
        self.model.reg_write(addr, value, idle=not self.busy)
        self.accesses += 1

    def read_background(self, addr):
        self.op(OP_READ_BACKGROUND, addr, self.model.reg_read(addr), MASK32, 1)
        self.accesses += 1

    def poll(self, addr, expect, mask):
        self.op(OP_POLL, addr, expect, mask)
        self.accesses += 4

    def hit_ready(self, mode, low=0, burst=0):
        """low is a percentage in the random mode and a count of cycles in the burst mode."""
        self.op(OP_HIT_READY, mode, low, burst)

    def gaps(self, percent, spacing=0):
        """Random gaps in percent, or with spacing a beat taken every spacing cycles."""
        self.op(OP_GAPS, percent, spacing)

    # memories
    def stage(self, words):
        for index, value in enumerate(words):
            if self.model.staging[index] != value:
                self.write(ADDR_ROW_DATA + index, value)

    def load_table(self, table, rows=range(256)):
        order = sorted(rows, key=lambda row: (tuple(table[row]), row))
        for row in order:
            self.stage(table[row])
            self.write(ADDR_ROW_CMD, row_command(OP_TABLE_WRITE, row))

    def load_fragments(self, fragments, groups):
        rows = []
        self.fragment_groups.update(groups)
        for group in groups:
            for bank in range(2):
                for k in range(8):
                    row = group * 8 + k
                    rows.append((fragments[bank].get(row, 0), bank, row))
        rows.sort()
        for value, bank, row in rows:
            self.stage(fragment_words(value))
            self.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_WRITE, row, bank))

    def load(self, patterns, extra_groups=(), table_only=()):
        """Load tables and the fragments of every group with a sub-pattern; table_only adds table bits alone."""
        table, fragments = build_tables(list(patterns) + list(table_only), self.model.groups)
        for pattern in table_only:
            bank, row = fragment_location(pattern.group, pattern.member)
            del fragments[bank][row]
        used = set(extra_groups) | set(pattern.group for pattern in patterns)
        self.phase("load tables")
        self.load_table(table)
        self.phase("load fragments")
        self.load_fragments(fragments, sorted(used))
        return table, fragments

    # stream
    def send(self, beats, wait=True):
        for beat in beats:
            if beat.repeat > 1:
                self.model.repeat(beat, beat.repeat)
            else:
                self.hits.extend(self.model.beat(beat))
            self.cycles += beat.repeat
        self.beats.extend(beats)
        self.busy = True
        self.op(OP_SEND, len(self.beats))
        if wait:
            self.op(OP_WAIT_SENT)

    def flood_limit_for(self, beats, after_core_reset=False):
        """Limit that exactly one unit of the beats exceeds, so FLOOD_CONTEXT names one unit."""
        trial = copy.deepcopy(self.model)
        if after_core_reset:
            trial.core_reset()
        trial.flood_limit = MASK32
        peaks = []
        for beat in beats:
            if beat.sop or not trial.unit_open:
                peaks.append(0)
            trial.beat(beat)
            peaks[-1] = max(peaks[-1], trial.unit_count if trial.unit_open else trial.last_count)
        ordered = sorted(peaks)
        if len(ordered) > 1 and ordered[-1] > ordered[-2]:
            return ordered[-2]
        return MASK32

    def idle_check(self):
        self.poll(ADDR_STATUS, 1, 1)
        self.busy = False
        self.op(OP_CHECK_HITS, len(self.hits))
        self.read(ADDR_STATUS, mask=0xF)
        self.read(ADDR_UNIT_CANDIDATES)
        self.read(ADDR_LAST_UNIT_CANDIDATES)
        self.read(ADDR_MAX_UNIT_CANDIDATES)
        self.read(ADDR_FLOOD_CONTEXT, mask=0xFFF)

    def reset_values(self):
        self.phase("reset values")
        self.read(ADDR_ID)
        self.read(ADDR_CTRL)
        self.read(ADDR_STATUS, mask=0xF)
        self.read(ADDR_FLOOD_LIMIT)
        self.read(ADDR_UNIT_CANDIDATES)
        self.read(ADDR_LAST_UNIT_CANDIDATES)
        self.read(ADDR_MAX_UNIT_CANDIDATES)
        self.read(ADDR_FLOOD_CONTEXT, mask=0xFFF)

    def core_reset(self, next_beats, assert_ps, release_ps, hold_cycles, after_writes=(),
                   staging_check=True, ready=False):
        """Reset the core mid-stream; next_beats follow the release; ready raises hit_ready with the pin."""
        hold_cycles = reset_hold(hold_cycles, assert_ps, release_ps, CORE_PERIOD_PS)
        post_index = len(self.beats)
        post_hit = len(self.hits)
        self.op(OP_CORE_RESET_READY if ready else OP_CORE_RESET, post_index, post_hit, post_index + len(next_beats),
                (hold_cycles << 24) | (release_ps << 12) | assert_ps)
        self.op(OP_WAIT_REGISTER)
        self.model.core_reset()
        self.busy = False
        self.read(ADDR_CTRL)
        self.read(ADDR_STATUS, mask=0xF)
        self.read(ADDR_FLOOD_LIMIT)
        self.read(ADDR_UNIT_CANDIDATES)
        self.read(ADDR_LAST_UNIT_CANDIDATES)
        self.read(ADDR_MAX_UNIT_CANDIDATES)
        self.read(ADDR_FLOOD_CONTEXT, mask=0xFFF)
        if staging_check:
            self.read(ADDR_ROW_DATA + 3)
        self.op(OP_CHECK_BEATS, post_index)
        for addr, value in after_writes:
            self.write(addr, value)
        self.write(ADDR_CTRL, 1)
        for beat in next_beats:
            self.hits.extend(self.model.beat(beat))
        self.beats.extend(next_beats)
        self.cycles += len(next_beats) + hold_cycles
        self.busy = True

    def finish(self):
        unloaded = self.model.candidate_groups - self.fragment_groups
        assert not unloaded, "candidates in groups without fragments: %s" % sorted(unloaded)
        self.op(OP_END)
        watchdog_us = int((self.accesses * ACCESS_NS + self.cycles * CYCLE_NS * 4) * 3 / 1000) + 40
        header = (OP_HEADER << 120) | (len(self.beats) << 96) | (len(self.hits) << 64) | (watchdog_us << 32)
        words = [header] + self.words
        os.makedirs(OUTPUT, exist_ok=True)
        title = [
            "// Generated by model/gen_cases.py from the reference model (model/spf_model.py)",
            "// Command: %s" % COMMAND,
            "// Run: +test=%s%s" % (self.name, "" if self.seed is None else " +seed=%d" % self.seed),
        ]
        with open(os.path.join(OUTPUT, self.file + ".prog.hex"), "w") as out:
            out.write("\n".join(title) + "\n")
            out.write("// Program words: op[127:120] a[119:96] b[95:64] c[63:32] d[31:0]\n")
            for word in words:
                out.write("%032x\n" % word)
        with open(os.path.join(OUTPUT, self.file + ".beats.hex"), "w") as out:
            out.write("\n".join(title) + "\n")
            out.write("// Beats: repeat flag[95], ctx[87:76] or repeat count[94:76], eop[73] sop[72] be[71:64] data[63:0]\n")
            for beat in self.beats:
                value = beat.data | (beat.be << 64) | (int(beat.sop) << 72) | (int(beat.eop) << 73)
                if beat.repeat > 1:
                    value |= (1 << 95) | (beat.repeat << 76)
                else:
                    value |= beat.ctx << 76
                out.write("%024x\n" % value)
            if not self.beats:
                out.write("%024x\n" % 0)
        with open(os.path.join(OUTPUT, self.file + ".hits.hex"), "w") as out:
            out.write("\n".join(title) + "\n")
            out.write("// Records in order: context[63:52] index[51:36] offset[31:0]\n")
            for record in self.hits:
                out.write("%016x\n" % record)
            if not self.hits:
                out.write("%016x\n" % 0)
        assert len(words) <= 16384 and len(self.beats) <= 8192 and len(self.hits) <= 8192
        print("%-16s %5d words %5d beats %5d records %6d candidates, watchdog %d us"
              % (self.file, len(words), len(self.beats), len(self.hits), self.model.candidates, watchdog_us))


# payload alphabets
LOW_BYTES = list(range(0x00, 0x80))


def coded_pattern(rng, mask, index, group, member):
    """Pattern whose byte at position p lies in 0x80 + 16p .. 0x8F + 16p."""
    pattern_bytes = [0x80 + 16 * p + rng.randrange(16) for p in range(8)]
    return SubPattern(pattern_bytes, mask, index, group, member)


def workload():
    case = Case("workload")
    rng = case.rng
    case.reset_values()

    # two sub-patterns in each of groups 0..3, a shared one in groups 10 and 11, short ones in 8 and 9
    singles = []
    patterns = []
    for number in range(8):
        group = number // 2
        main = coded_pattern(rng, 0xFF, 0x1000 + number, group, number % 2 + 4 * (number // 2 % 2))
        patterns.append(main)
        singles.append(main)
    tail = SubPattern(singles[0].bytes, 0xC0, 0x1100, 0, 14)
    patterns.append(tail)
    shared = coded_pattern(rng, 0xFF, 0x1010, 10, 2)
    patterns.append(shared)
    patterns.append(SubPattern(shared.bytes, 0xFF, 0x1011, 11, 12))
    short_a = coded_pattern(rng, 0xF0, 0x1008, 8, 0)
    short_b = coded_pattern(rng, 0xF0, 0x1009, 9, 9)
    patterns += [short_a, short_b]
    case.load(patterns)

    def unit(beats, instances):
        payload = filler(rng, 8 * beats, LOW_BYTES)
        for pattern, end in instances:
            place(payload, pattern, end)
        return split_beats(payload, rng.randrange(4096))

    # build blocks of eight beats per candidate
    stream = []
    while len(stream) < 2200:
        kind = rng.randrange(4)
        if kind == 0:
            stream += unit(8, [(rng.choice(singles), rng.randrange(7, 64))])
        elif kind == 1:
            stream += unit(16, [(shared, rng.randrange(7, 128))])
        elif kind == 2:
            beat = rng.randrange(16)
            stream += unit(16, [(short_a, 8 * beat + 3), (short_b, 8 * beat + 7)])
        else:
            stream += unit(1, [])
            stream += unit(3, [])
            stream += unit(4, [(rng.choice([short_a, short_b]), rng.randrange(3, 8))])

    case.write(ADDR_CTRL, 1)
    case.hit_ready(HIT_READY_HIGH)
    case.gaps(0)
    case.phase("workload")
    start = 96
    stop = len(stream) - 40
    case.op(OP_MEASURE, start, stop)
    before = case.model.candidates
    case.send(stream)
    candidates = case.model.candidates - before
    assert candidates * 8 == len(stream), (candidates, len(stream))
    case.idle_check()
    case.finish()


def random_library(rng, groups, members_per_group, alphabet):
    """Random sub-patterns; the first of each group has a sibling with a narrower mask in the other bank."""
    masks = [0xFF, 0xFE, 0xFC, 0xF8, 0xF0, 0xE0, 0xC0, 0xBD, 0xF6, 0xDB, 0x80]
    patterns = []
    index = 0x2000
    for group in groups:
        members = rng.sample(range(16), members_per_group)
        for member in members:
            pattern_bytes = [rng.choice(alphabet) for _ in range(8)]
            mask = rng.choice(masks) | 0x80
            patterns.append(SubPattern(pattern_bytes, mask, index, group, member))
            index += 1
            sibling = member ^ 8
            if member == members[0] and sibling not in members:
                narrow = mask & rng.choice([0xC0, 0xE0, 0xF0, 0x80])
                patterns.append(SubPattern(pattern_bytes, narrow, index, group, sibling))
                index += 1
    return patterns


def random_units(case, library, count, max_beats, holes=0.0, empty=0.0, alphabet=None, density=2):
    """Units of random length with sub-patterns placed anywhere, partly before the unit start too."""
    rng = case.rng
    beats = []
    for _ in range(count):
        length = rng.randrange(1, 8 * max_beats + 1)
        payload = filler(rng, length, alphabet)
        for _ in range(rng.randrange(density + 1)):
            place(payload, rng.choice(library), rng.randrange(length + 2) - 1)
        beat_holes = {}
        for n in range((length + 7) // 8):
            if rng.random() < holes:
                beat_holes[n] = rng.randrange(256)
            elif rng.random() < empty:
                beat_holes[n] = 0
        beats += split_beats(payload, rng.randrange(4096), rng, ctx_noise=True, holes=beat_holes)
    return beats


def gaps(seed):
    case = Case("gaps", seed)
    rng = case.rng
    case.reset_values()
    alphabet = list(range(0x00, 0xA0))
    library = random_library(rng, rng.sample(range(32), 10), 3, list(range(0x80, 0x100)))
    case.load(library)
    case.write(ADDR_CTRL, 1)
    case.gaps(30)
    case.hit_ready(HIT_READY_RANDOM, 35)
    for part in range(3):
        case.phase("units %d" % part)
        if seed == 1:
            beats = random_units(case, library, 30, 12, alphabet=alphabet, density=5)
        else:
            beats = random_units(case, library, 70, 3, holes=0.1, empty=0.02, alphabet=alphabet, density=3)
        case.write(ADDR_FLOOD_LIMIT, case.flood_limit_for(beats))
        case.send(beats)
        case.hit_ready(HIT_READY_HIGH)
        case.idle_check()
        case.write(ADDR_STATUS, STATUS_FLOOD)
        case.hit_ready(HIT_READY_RANDOM, 35 + 20 * part)
    case.write(ADDR_STATUS, STATUS_FLOOD | STATUS_PROTOCOL_ERROR | STATUS_CMD_ERROR)
    case.read(ADDR_STATUS, mask=0xF)
    case.finish()


def flood():
    case = Case("flood")
    rng = case.rng
    case.reset_values()

    # group 30 passes bytes 0xC0..0xDF everywhere and all its members hit
    patterns = []
    for member in range(16):
        patterns.append(SubPattern([0] * 8, 0x00, 0x3000 + member, 30, member))
    table, fragments = build_tables([], case.model.groups)
    for row in range(0xC0, 0xE0):
        for p in range(8):
            table[row][p] |= 1 << 30
    for pattern in patterns:
        bank = pattern.member // 8
        fragments[bank][30 * 8 + pattern.member % 8] = (pattern.index << 72) | (1 << 88)

    # group 31 passes bytes 0xE0..0xFF everywhere and has no valid member
    for row in range(0xE0, 0x100):
        for p in range(8):
            table[row][p] |= 1 << 31

    # group 5 holds an ordinary pattern
    ordinary = SubPattern(list(b"FLOODING"), 0xFF, 0x3100, 5, 4)
    extra_table, extra_fragments = build_tables([ordinary], case.model.groups)
    for row in range(256):
        for p in range(8):
            table[row][p] |= extra_table[row][p]
    fragments[0].update(extra_fragments[0])
    case.phase("load tables")
    case.load_table(table)
    case.phase("load fragments")
    case.load_fragments(fragments, [5, 30, 31])

    def unit(chunks, ctx, eop=True):
        payload = []
        for kind, length in chunks:
            if kind == "low":
                payload += filler(rng, length, LOW_BYTES)
            elif kind == "hit16":
                payload += [rng.randrange(0xC0, 0xE0) for _ in range(length)]
            elif kind == "flood":
                payload += [rng.randrange(0xE0, 0x100) for _ in range(length)]
            else:
                payload += list(kind)
        beats = split_beats(payload, ctx)
        if not eop:
            beats[-1].eop = False
        return beats

    # hold hit_ready low while candidates with sixteen hits pile up
    case.write(ADDR_CTRL, 1)
    case.phase("hit ready low")
    case.hit_ready(HIT_READY_LOW)
    case.op(OP_CLEAR_STALLS)
    beats = unit([("hit16", 3), ("low", 13), (b"FLOODING", 8), ("hit16", 12), ("low", 4), ("flood", 160),
                  ("low", 8)], 0x5A1)
    case.send(beats, wait=False)
    case.op(OP_WAIT_CYCLES, 600)
    case.op(OP_WAIT_HIT_VALID)
    case.op(OP_EXPECT_STALLS, 50)
    case.hit_ready(HIT_READY_HIGH)
    case.op(OP_WAIT_SENT)
    case.idle_check()

    # flood units with a limit of 40
    case.phase("flood limit")
    case.write(ADDR_FLOOD_LIMIT, 40)
    case.read(ADDR_FLOOD_LIMIT)
    case.hit_ready(HIT_READY_RANDOM, 20)
    case.op(OP_CLEAR_STALLS)
    case.send(unit([("low", 5), ("flood", 200), ("low", 11)], 0x111))
    case.op(OP_EXPECT_STALLS, 20)
    case.hit_ready(HIT_READY_HIGH)
    case.idle_check()
    case.write(ADDR_STATUS, STATUS_FLOOD)
    case.read(ADDR_STATUS, mask=0xF)
    case.read(ADDR_FLOOD_CONTEXT, mask=0xFFF)

    # one unit just under the limit, one just over
    case.phase("limit edge")
    case.send(unit([("flood", 40), ("low", 8)], 0x222))
    case.idle_check()
    case.send(unit([("flood", 41), ("low", 3)], 0x333))
    case.hit_ready(HIT_READY_RANDOM, 50)
    case.send(unit([("low", 3), ("flood", 40), ("hit16", 1), ("low", 4)], 0x444))
    case.send(unit([("flood", 30), (b"FLOODING", 8)], 0x555, eop=False))
    case.hit_ready(HIT_READY_HIGH)
    case.idle_check()

    # clear the maximum while a unit is open, then grow it
    case.phase("max written")
    case.write(ADDR_MAX_UNIT_CANDIDATES, 0)
    case.read(ADDR_MAX_UNIT_CANDIDATES)
    more = unit([("low", 4), ("flood", 9)], 0x666)
    more[0].sop = False
    case.send(more)
    case.idle_check()
    case.write(ADDR_MAX_UNIT_CANDIDATES, 1000)
    case.send(unit([("flood", 24)], 0x777))
    case.idle_check()
    case.write(ADDR_STATUS, STATUS_FLOOD)
    case.write(ADDR_FLOOD_LIMIT, MASK32)
    case.send(unit([("flood", 64)], 0x888))
    case.idle_check()

    # let a few records out between long stalls, so that the hit queue is full at every slot in turn
    case.phase("hit bursts")
    case.hit_ready(HIT_READY_BURSTS, 30, 7)
    case.send(unit([("hit16", 60), ("low", 8)], 0x9A5))
    case.op(OP_WAIT_CYCLES, 6000)
    case.cycles += 8000
    case.hit_ready(HIT_READY_HIGH)
    case.idle_check()

    # count units whose first and last beats hold no candidate
    case.phase("quiet edges")

    # place eight group 31 bytes up to each end offset, which gives one candidate there
    def quiet_unit(beats, ends):
        payload = [ord(".")] * (8 * beats)
        for end in ends:
            payload[end - 7:end + 1] = [0xE5] * 8
        return split_beats(payload, 5)

    case.write(ADDR_STATUS, STATUS_FLOOD)
    case.write(ADDR_FLOOD_LIMIT, 2)
    case.write(ADDR_MAX_UNIT_CANDIDATES, 0)
    before = case.model.candidates
    case.send(quiet_unit(42, [24, 320]) + quiet_unit(64, [480]))
    assert case.model.candidates - before == 3
    assert (case.model.flood, case.model.last_count, case.model.max_count) == (0, 1, 2)
    case.idle_check()
    case.send(quiet_unit(3, []))
    assert case.model.last_count == 0
    case.idle_check()

    # count windows in which many groups pass together
    # Each unit is one beat of a single byte value whose row holds the same vector at every position, so each of its
    # eight windows is a candidate in every group of the vector. The other groups get empty fragments to keep the
    # records known.
    case.phase("group counts")
    case.write(ADDR_CTRL, 0)
    case.write(ADDR_FLOOD_LIMIT, MASK32)
    case.write(ADDR_STATUS, STATUS_FLOOD)
    case.load_fragments(fragments, [group for group in range(32) if group not in (5, 30, 31)])
    vectors = [0xFFFFFFFF, 0x03030303, 0x55555555, 0xAAAAAAAA, 0x0F0F0F0F, 0xF0F0F0F0, 0xBF7FFEFD, 0x80402010]
    vectors += [rng.getrandbits(32) & ~(1 << 30) for _ in range(8)]
    rows = range(0x01, 0x01 + len(vectors))
    for row, vector in zip(rows, vectors):
        table[row] = [vector] * 8
    case.load_table(table, rows)
    case.write(ADDR_CTRL, 1)
    for row in rows:
        before = case.model.candidates
        case.send(split_beats([row] * 8, 0xC00 + row))
        assert case.model.candidates - before == 8 * bin(table[row][0]).count("1")
        case.idle_check()
    case.finish()


def reset_library(case):
    rng = case.rng
    library = random_library(rng, rng.sample(range(32), 8), 4, list(range(0x80, 0x100)))
    case.load(library)
    return library


def core_reset(seed):
    case = Case("core_reset", seed)
    rng = case.rng
    case.reset_values()
    library = reset_library(case)
    alphabet = list(range(0x00, 0xA0))
    case.write(ADDR_FLOOD_LIMIT, 25)
    case.write(ADDR_CTRL, 1)
    case.gaps(10)
    case.hit_ready(HIT_READY_RANDOM, 40)

    # assert and release offsets, hold, access in flight, records stalled until the pin falls
    if seed == 1:
        resets = [(37, 400, 4, "read", False), (455, 120, 20, "read", True), (871, 700, 1, "write", False)]
    else:
        resets = [(120, 880, 9, "write", False), (300, 37, 3, "read", False), (640, 455, 40, "read", True),
                  (808, 250, 2, "read", False)]

    segment = random_units(case, library, 25, 6, alphabet=alphabet, density=6)
    case.phase("segment 0")
    case.send(segment, wait=False)
    for number, (assert_ps, release_ps, hold, access, ready) in enumerate(resets):
        case.phase("core reset %d" % (number + 1))
        case.op(OP_WAIT_BEATS, len(case.beats) - len(segment) + rng.randrange(len(segment) // 3, len(segment) // 2))
        case.op(OP_WAIT_TRAFFIC)
        if ready:
            case.hit_ready(HIT_READY_LOW)
            case.op(OP_WAIT_CYCLES, 60)
        if access == "read":
            case.op(OP_READ_BACKGROUND, ADDR_ID, case.model.reg_read(ADDR_ID), MASK32, 1)
        else:
            staged = case.model.staging[3]
            case.op(OP_WRITE_BACKGROUND, ADDR_ROW_DATA + 3, staged)
        case.accesses += 1
        segment = random_units(case, library, 25, 6, alphabet=alphabet, density=6)
        limit = case.flood_limit_for(segment, after_core_reset=True)
        case.core_reset(segment, assert_ps, release_ps, hold, after_writes=[(ADDR_FLOOD_LIMIT, limit)], ready=ready)
        if ready:
            case.hit_ready(HIT_READY_RANDOM, 40)
    case.phase("last segment")
    case.op(OP_WAIT_SENT)
    case.hit_ready(HIT_READY_HIGH)
    case.idle_check()

    # reset the idle core with the synchronizer bypassed, then check that it acted
    if seed == 2:
        case.phase("scan mode reset")
        case.write(ADDR_MAX_UNIT_CANDIDATES, 0x55)
        case.op(OP_SCAN_MODE, 1)
        case.op(OP_WAIT_CYCLES, 4)
        case.op(OP_RESET_PIN, 0, 0)
        case.op(OP_WAIT_CYCLES, reset_hold(6, 0, 0, CORE_PERIOD_PS))
        case.op(OP_RESET_PIN, 0, 1)
        case.op(OP_WAIT_CYCLES, 4)
        case.model.core_reset()
        case.reset_values()

        # stream and read back every lane and bank with the synchronizer still bypassed
        case.phase("scan mode run")
        row = library[0].bytes[7]
        for lane in range(8):
            case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, lane))
            for p in range(8):
                case.read(ADDR_ROW_RESULT + p)
        for bank in range(2):
            case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_READ, library[0].group * 8 + library[0].member % 8, bank))
            for w in range(8):
                case.read(ADDR_ROW_RESULT + w)
        case.write(ADDR_CTRL, 1)
        case.send(random_units(case, library, 6, 4, alphabet=alphabet, density=6))
        case.idle_check()
        case.op(OP_SCAN_MODE, 0)
    case.finish()


def reg_reset():
    case = Case("reg_reset")
    case.reset_values()
    library = reset_library(case)
    alphabet = list(range(0x00, 0xA0))
    case.write(ADDR_FLOOD_LIMIT, 0x7FFF0000)
    case.write(ADDR_CTRL, 1)
    case.gaps(20)
    case.hit_ready(HIT_READY_RANDOM, 40)
    beats = random_units(case, library, 90, 6, alphabet=alphabet, density=3)
    case.phase("stream")
    case.send(beats, wait=False)

    # edges to wait (None for the acknowledge cycle), offsets, hold, cut access, first access
    resets = [
        (0, 300, 1700, 2, ("read", ADDR_ID), (ADDR_CTRL, None)),
        (1, 4200, 2300, 5, ("write", ADDR_FLOOD_LIMIT), (ADDR_FLOOD_LIMIT, None)),
        (2, 1700, 4600, 1, ("read", ADDR_FLOOD_LIMIT), (ADDR_ID, None)),
        (3, 2500, 100, 3, ("write", ADDR_ROW_DATA + 1), (ADDR_ROW_DATA + 1, None)),
        (4, 4600, 3000, 8, ("read", ADDR_CTRL), (ADDR_FLOOD_LIMIT, None)),
        (1, 300, 900, 2, ("read", ADDR_ID), (ADDR_CTRL, None)),
        (0, 1200, 2000, 3, ("write", ADDR_FLOOD_LIMIT), (ADDR_ID, None)),
        (1, 800, 4000, 1, ("read", ADDR_CTRL), (ADDR_FLOOD_LIMIT, None)),
        (None, 2500, 1000, 3, ("read", ADDR_FLOOD_LIMIT), (ADDR_CTRL, None)),
    ]
    for number, (wait, assert_ps, release_ps, hold, cut, first) in enumerate(resets):
        case.phase("reg reset %d" % (number + 1))
        case.op(OP_WAIT_BEATS, (number + 1) * len(beats) // (len(resets) + 2))
        kind, addr = cut
        if kind == "read":
            case.op(OP_READ_BACKGROUND, addr, case.model.reg_read(addr), MASK32, 1)
        else:
            case.op(OP_WRITE_BACKGROUND, addr, case.model.reg_read(addr))
        case.accesses += 1
        hold = reset_hold(hold, assert_ps, release_ps, REG_PERIOD_PS)
        if wait is None:
            case.op(OP_REG_RESET_AT_ACK, 0, assert_ps, release_ps, hold)
        else:
            case.op(OP_REG_RESET, wait, assert_ps, release_ps, hold)
        addr, expect = first
        case.read(addr, expect)
        case.op(OP_WAIT_REGISTER)
    case.phase("drain")
    case.op(OP_WAIT_SENT)
    case.hit_ready(HIT_READY_HIGH)
    case.idle_check()

    # cut a row command while the core carries it out, then repeat it in the first cycle after release
    case.phase("reg reset cmd")
    case.write(ADDR_CTRL, 0)
    row = library[0].bytes[7]
    case.op(OP_WRITE_BACKGROUND, ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, 3))
    case.accesses += 1
    case.op(OP_REG_RESET, 0, 2500, 1500, reset_hold(2, 2500, 1500, REG_PERIOD_PS))
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, 3))
    for p in range(8):
        case.read(ADDR_ROW_RESULT + p)

    # offer a row command just after the pin falls, so that the port starts it and the reset withdraws it mid-command
    case.phase("reg reset late")
    case.op(OP_RESET_PIN, 1, 0)
    case.op(OP_WRITE_BACKGROUND, ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, 4))
    case.accesses += 1
    case.op(OP_WAIT_CYCLES, reset_hold(0, CORE_PERIOD_PS, 0, CORE_PERIOD_PS))
    case.op(OP_RESET_PIN, 1, 1)
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, 4))
    for p in range(8):
        case.read(ADDR_ROW_RESULT + p)
    case.read(ADDR_STATUS, mask=0xF)
    case.finish()


def registers():
    case = Case("registers")
    case.reset_values()

    # read-only and unused addresses
    case.phase("register map")
    for addr in (ADDR_ID, ADDR_STATUS, ADDR_UNIT_CANDIDATES, ADDR_LAST_UNIT_CANDIDATES,
                 ADDR_FLOOD_CONTEXT, 0x09, 0x0F, 0x20, 0x7F, 0xFF):
        case.write(addr, 0xFFFFFFF0)
        case.read(addr, mask=0xF if addr == ADDR_STATUS else MASK32)
    for addr in (0x09, 0x0C, 0x0F, 0x20, 0x40, 0x80, 0xFF):
        case.read(addr, 0)
    case.read(ADDR_ROW_CMD, 0)
    case.write(ADDR_CTRL, 0xFFFFFFFE)
    case.read(ADDR_CTRL)
    case.write(ADDR_CTRL, 0xFFFFFFFF)
    case.read(ADDR_CTRL)
    case.write(ADDR_CTRL, 0)
    case.read(ADDR_CTRL)
    for value in (0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000007):
        case.write(ADDR_FLOOD_LIMIT, value)
        case.read(ADDR_FLOOD_LIMIT)
    case.write(ADDR_FLOOD_LIMIT, MASK32)
    case.write(ADDR_MAX_UNIT_CANDIDATES, 0x12345678)
    case.read(ADDR_MAX_UNIT_CANDIDATES)
    case.write(ADDR_MAX_UNIT_CANDIDATES, 0)
    case.read(ADDR_MAX_UNIT_CANDIDATES)
    for index in range(8):
        case.write(ADDR_ROW_DATA + index, 0x01010101 << (index % 4) ^ (0xFFFF0000 if index > 3 else 0))
    for index in range(8):
        case.read(ADDR_ROW_DATA + index)

    # queue accesses so that reg_req stays high from one to the next
    case.phase("back to back")
    for number in range(16):
        value = 0x1234567 * (number + 1) & MASK32
        case.op(OP_WAIT_CYCLES, case.rng.randrange(1, 40))
        case.write_background(ADDR_FLOOD_LIMIT, value)
        case.read_background(ADDR_FLOOD_LIMIT)
        case.write_background(ADDR_ROW_DATA + number % 8, ~value & MASK32)
        case.read_background(ADDR_ID)
        case.read_background(ADDR_ROW_DATA + number % 8)
        case.write_background(ADDR_MAX_UNIT_CANDIDATES, value >> number)
        case.read_background(ADDR_MAX_UNIT_CANDIDATES)
        case.op(OP_WAIT_REGISTER)
    case.write(ADDR_FLOOD_LIMIT, MASK32)
    case.write(ADDR_MAX_UNIT_CANDIDATES, 0)

    # known sub-patterns in the position-major layout
    patterns = [
        SubPattern(list(b"position"), 0xFF, 0x4001, 3, 0),
        SubPattern(list(b"grouping"), 0xFF, 0x4002, 4, 9),
        SubPattern.ending(b"lane", 0x4003, 17, 6),
        SubPattern(list(b"vector31"), 0xFF, 0x4004, 31, 15),
        SubPattern(list(b"bit.zero"), 0xFF, 0x4005, 0, 8),
    ]
    sweep = [SubPattern([case.rng.randrange(0xA0, 0x100) for _ in range(8)], 0xFF, 0x4100 + group, group, 13)
             for group in range(32)]
    table, fragments = case.load(patterns, extra_groups=[1, 2], table_only=sweep)

    # read back rows of every lane and fragments of both banks
    case.phase("readback")
    for lane in range(8):
        row = patterns[lane % len(patterns)].bytes[lane]
        case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, lane))
        for p in range(8):
            case.read(ADDR_ROW_RESULT + p)
    for bank, row in ((0, 3 * 8 + 0), (1, 4 * 8 + 1), (1, 31 * 8 + 7), (0, 17 * 8 + 6), (1, 0 * 8 + 0)):
        case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_READ, row, bank))
        for w in range(8):
            case.read(ADDR_ROW_RESULT + w)

    # read-modify-write: add group 1 at position 2 and group 2 at position 6 to row 'p'
    case.phase("read modify")
    row = ord("p")
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, 5))
    for p in range(8):
        case.read(ADDR_ROW_RESULT + p)
    for p in range(8):
        case.read(ADDR_ROW_DATA + p)
    words = list(table[row])
    words[2] |= 1 << 1
    words[6] |= 1 << 2
    for p in range(8):
        case.write(ADDR_ROW_DATA + p, words[p])
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_WRITE, row))
    for lane in range(8):
        case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, lane))
        for p in range(8):
            case.read(ADDR_ROW_RESULT + p)

    # fragment read-modify-write: set the valid bit of an unused member
    frag_row = 1 * 8 + 2
    case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_READ, frag_row, 1))
    for w in range(4):
        case.read(ADDR_ROW_RESULT + w)
    value = (0x4006 << 72) | (1 << 88) | (0x80 << 64) | (ord("q") << 56)
    case.stage(fragment_words(value))
    case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_WRITE, frag_row, 1))
    for bank in range(2):
        case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_READ, frag_row, bank))
        for w in range(8):
            case.read(ADDR_ROW_RESULT + w)

    # stream the known sub-patterns, held back until the stream is enabled
    case.phase("known patterns")
    case.hit_ready(HIT_READY_HIGH)
    payload = list(b"..position..grouping..lane..vector31..bit.zero..pq...p.....q..")
    held = len(case.beats)
    case.send(split_beats(payload, 0xABC), wait=False)
    case.op(OP_WAIT_CYCLES, 100)
    case.op(OP_CHECK_BEATS, held)
    case.read(ADDR_STATUS, mask=0xF)
    case.write(ADDR_CTRL, 1)
    case.op(OP_WAIT_SENT)
    case.idle_check()

    # miss each group's sweep pattern at one position, for every position and window
    case.phase("position sweep")
    for lane in range(8):
        payload = [ord(".")] * (8 * (32 * 8 + 1))
        for group in range(32):
            for position in range(8):
                instance = 8 * group + position
                end = 8 * (instance + 1) + lane
                place(payload, sweep[group], end)
                payload[end - 7 + position] = ord(".")
        case.send(split_beats(payload, 0x800 + lane), wait=False)
    case.op(OP_WAIT_SENT)
    case.idle_check()

    # row commands that must be ignored
    case.phase("cmd error")
    spare_row = ord("#")

    # leave a lane as the source of the last read, with its row still captured
    case.write(ADDR_CTRL, 0)
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, spare_row, 2))
    case.write(ADDR_CTRL, 1)
    case.read(ADDR_STATUS, mask=0xF)
    case.stage([0xFFFFFFFF] * 8)
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_WRITE, spare_row))
    case.read(ADDR_STATUS, mask=0xF)

    # check that a read ignored while enabled returns no row
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, spare_row, 1))
    for p in range(8):
        case.read(ADDR_ROW_RESULT + p)
    case.write(ADDR_STATUS, 0)
    case.read(ADDR_STATUS, mask=0xF)
    case.write(ADDR_STATUS, STATUS_CMD_ERROR)
    case.read(ADDR_STATUS, mask=0xF)
    case.hit_ready(HIT_READY_LOW)
    case.send(split_beats(list(b"..position..grouping.."), 0x123))
    case.op(OP_WAIT_HIT_VALID)
    case.write(ADDR_CTRL, 0)
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_WRITE, spare_row))
    case.read(ADDR_STATUS, STATUS_CMD_ERROR, 0xF)
    case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_WRITE, spare_row, 0))

    # check that ignored reads return no row while records wait
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, spare_row, 2))
    case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_READ, spare_row, 0))
    for p in range(8):
        case.read(ADDR_ROW_RESULT + p)
    case.hit_ready(HIT_READY_HIGH)
    case.idle_check()
    case.write(ADDR_STATUS, STATUS_CMD_ERROR)
    case.read(ADDR_STATUS, mask=0xF)
    for select in (2, 5, 7):
        case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_WRITE, spare_row, select))
        case.read(ADDR_STATUS, mask=0xF)
        case.write(ADDR_STATUS, STATUS_CMD_ERROR)
        case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_READ, spare_row, select))
        case.read(ADDR_STATUS, mask=0xF)
        case.write(ADDR_STATUS, STATUS_CMD_ERROR | 0x1)
    case.read(ADDR_STATUS, mask=0xF)
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, spare_row, 6))
    for p in range(8):
        case.read(ADDR_ROW_RESULT + p)
    case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_READ, spare_row, 0))
    for w in range(8):
        case.read(ADDR_ROW_RESULT + w)

    # ROW_RESULT ignores writes and holds the last row
    case.write(ADDR_ROW_RESULT + 1, 0x0BADF00D)
    case.read(ADDR_ROW_RESULT + 1)
    case.read(ADDR_STATUS, mask=0xF)

    # hold ROW_RESULT from a read command until ENABLE is set, another command runs or the core resets
    case.phase("result held")

    def read_result(expected):
        for p in range(8):
            assert case.model.reg_read(ADDR_ROW_RESULT + p) == expected[p]
            case.read(ADDR_ROW_RESULT + p)

    row = 0x41
    words = [table[row][p] | (0x01000100 << p) for p in range(8)]
    case.stage(words)
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_WRITE, row))
    read_result([0] * 8)
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, 3))
    read_result(words)
    case.write(ADDR_CTRL, 0)
    read_result(words)
    case.write(ADDR_CTRL, 1)
    read_result([0] * 8)
    case.send(split_beats(list(b"position.grouping.vector31.bit.zero"), 0x0C1))
    case.idle_check()
    case.write(ADDR_CTRL, 0)
    read_result([0] * 8)

    # check that ignored row commands leave the row held
    # With ENABLE at 0 and the block idle, only a fragment command with a select of 2 to 7 is ignored.
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, 5))
    read_result(words)
    for op, select in ((OP_FRAGMENT_READ, 2), (OP_FRAGMENT_WRITE, 7), (OP_FRAGMENT_READ, 4)):
        case.write(ADDR_ROW_CMD, row_command(op, frag_row, select))
        case.read(ADDR_STATUS, mask=0xF)
        read_result(words)
    case.write(ADDR_STATUS, STATUS_CMD_ERROR)

    # a table write after a read
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, 3))
    read_result(words)
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_WRITE, row))
    read_result([0] * 8)

    # a fragment read, an ignored fragment command, then ENABLE
    case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_READ, frag_row, 1))
    read_result(fragment_words(case.model.fragments[1][frag_row]) + [0] * 4)
    case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_WRITE, frag_row, 3))
    read_result(fragment_words(case.model.fragments[1][frag_row]) + [0] * 4)
    case.write(ADDR_STATUS, STATUS_CMD_ERROR)
    case.write(ADDR_CTRL, 1)
    case.write(ADDR_CTRL, 0)
    read_result([0] * 8)

    # a core reset after a read
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, 6))
    read_result(words)
    case.op(OP_RESET_PIN, 0, 0)
    case.op(OP_WAIT_CYCLES, reset_hold(0, 0, 0, CORE_PERIOD_PS))
    case.op(OP_RESET_PIN, 0, 1)
    case.op(OP_WAIT_CYCLES, 4)
    case.model.core_reset()
    read_result([0] * 8)
    case.reset_values()
    for index in range(8):
        case.read(ADDR_ROW_DATA + index)

    # poll STATUS at random times while beats without candidates arrive every ten cycles
    # A beat stays inside for the twelve cycles up to its counter update, so IDLE must read 0 throughout, also in the
    # first cycles of each beat, when only the input stage holds it.
    case.phase("spaced beats")
    case.write(ADDR_CTRL, 1)
    case.gaps(0, 10)
    case.send(split_beats([ord(".")] * (8 * 300), 0x0D1), wait=False)
    for _ in range(40):
        case.op(OP_WAIT_CYCLES, case.rng.randrange(12))
        case.read(ADDR_STATUS, 0, STATUS_IDLE)
    case.op(OP_WAIT_SENT)
    case.gaps(0)
    case.idle_check()

    # read a row of ones and a row of zeros back from every lane and bank
    case.phase("every bit")
    case.write(ADDR_CTRL, 0)
    for row, value in ((0x00, MASK32), (0x01, 0)):
        case.stage([value] * 8)
        case.write(ADDR_ROW_CMD, row_command(OP_TABLE_WRITE, row))
        for lane in range(8):
            case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, row, lane))
            for p in range(8):
                case.read(ADDR_ROW_RESULT + p)
    for frag_row, value in ((2 * 8 + 6, (1 << 89) - 1), (2 * 8 + 7, 0)):
        case.stage(fragment_words(value))
        for bank in range(2):
            case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_WRITE, frag_row, bank))
        for bank in range(2):
            case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_READ, frag_row, bank))
            for w in range(8):
                case.read(ADDR_ROW_RESULT + w)
    case.finish()


def table_load():
    case = Case("table_load")
    case.reset_values()
    base = [
        SubPattern(list(b"baseline"), 0xFF, 0x5001, 2, 3),
        SubPattern.ending(b"tail", 0x5002, 9, 11),
    ]
    table, fragments = case.load(base, extra_groups=[12, 20])
    case.write(ADDR_CTRL, 1)
    case.hit_ready(HIT_READY_HIGH)

    # open a unit that ends with the first part of the new sub-pattern
    case.phase("open unit")
    first = split_beats(list(b"baseline........tail....0123.NEW"), 0x7A1)
    first[-1].eop = False
    case.send(first)
    case.idle_check()

    # load the sub-pattern "NEWENTRY" into group 12 with the unit open
    case.phase("load mid-unit")
    case.write(ADDR_CTRL, 0)
    added = SubPattern(list(b"NEWENTRY"), 0xFF, 0x5003, 12, 5)
    add_table, add_fragments = build_tables([added], case.model.groups)
    rows = sorted(set(added.bytes))
    for row in rows:
        words = [table[row][p] | add_table[row][p] for p in range(8)]
        table[row] = words
        case.stage(words)
        case.write(ADDR_ROW_CMD, row_command(OP_TABLE_WRITE, row))
    case.stage(fragment_words(add_fragments[0][12 * 8 + 5]))
    case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_WRITE, 12 * 8 + 5, 0))
    case.read(ADDR_UNIT_CANDIDATES)

    # continue the unit: the hit spans the load
    case.phase("continue unit")
    rest = split_beats(list(b"ENTRY...NEWENTRY..baseline.tail"), 0x7A1)
    rest[0].sop = False
    held = len(case.beats)
    case.send(rest, wait=False)
    case.op(OP_WAIT_CYCLES, 50)
    case.op(OP_CHECK_BEATS, held)
    case.write(ADDR_CTRL, 1)
    case.op(OP_WAIT_SENT)
    case.idle_check()

    # a second load while open, now across a unit that has more beats to come
    case.phase("second load")
    second = split_beats(list(b"....late....LATE"), 0x7A2)
    second[-1].eop = False
    case.send(second)
    case.idle_check()
    case.write(ADDR_CTRL, 0)
    added = SubPattern.ending(b"LATEWORD", 0x5004, 20, 14)
    add_table, add_fragments = build_tables([added], case.model.groups)
    for row in sorted(set(added.bytes)):
        words = [table[row][p] | add_table[row][p] for p in range(8)]
        table[row] = words
        case.stage(words)
        case.write(ADDR_ROW_CMD, row_command(OP_TABLE_WRITE, row))
    case.stage(fragment_words(add_fragments[1][20 * 8 + 6]))
    case.write(ADDR_ROW_CMD, row_command(OP_FRAGMENT_WRITE, 20 * 8 + 6, 1))
    case.write(ADDR_CTRL, 1)

    # a command with the stream enabled is ignored
    case.write(ADDR_ROW_CMD, row_command(OP_TABLE_READ, ord("L"), 0))
    case.read(ADDR_STATUS, mask=0xF)
    case.write(ADDR_STATUS, STATUS_CMD_ERROR)
    rest = split_beats(list(b"WORD..LATEWORD..tail...baseline"), 0x7A2)
    rest[0].sop = False
    case.send(rest)
    case.idle_check()

    # a fresh unit after the loads
    case.phase("fresh unit")
    case.send(split_beats(list(b"NEWENTRY.LATEWORD.baseline.tail.NEWENTRY"), 0x7A3))
    case.idle_check()

    # load table rows alone while a unit is open, with the fragment already in place
    case.phase("rows only")
    added = SubPattern(list(b"ROWSONLY"), 0xFF, 0x5005, 21, 10)
    add_table, add_fragments = build_tables([added], case.model.groups)
    case.write(ADDR_CTRL, 0)
    case.load_fragments(add_fragments, [21])
    case.write(ADDR_CTRL, 1)
    first = split_beats(list(b"....ROWS"), 0x7A4)
    first[-1].eop = False
    case.send(first)
    case.idle_check()
    case.write(ADDR_CTRL, 0)
    for row in sorted(set(added.bytes)):
        words = [table[row][p] | add_table[row][p] for p in range(8)]
        table[row] = words
        case.stage(words)
        case.write(ADDR_ROW_CMD, row_command(OP_TABLE_WRITE, row))
    case.write(ADDR_CTRL, 1)
    rest = split_beats(list(b"ONLY....ROWSONLY"), 0x7A4)
    rest[0].sop = False
    case.send(rest)
    case.idle_check()

    # run the other row commands while a unit is open
    # Only a table write lets the next beat pass on the earlier positions, so "....ONLY" is a candidate only after it.
    case.phase("other commands")
    first = split_beats(list(b"........"), 0x7A5)
    first[-1].eop = False
    case.send(first)
    case.idle_check()
    member_row = 21 * 8 + 2
    commands = [
        (fragment_words(add_fragments[1][member_row]), [row_command(OP_FRAGMENT_WRITE, member_row, 1)]),
        (None, [row_command(OP_TABLE_READ, ord("Y"), 6), row_command(OP_FRAGMENT_READ, member_row, 1)]),
        (table[ord(".")], [row_command(OP_TABLE_WRITE, ord("."))]),
    ]
    for number, (words, group) in enumerate(commands):
        case.write(ADDR_CTRL, 0)
        if words is not None:
            case.stage(words)
        for command in group:
            case.write(ADDR_ROW_CMD, command)
        case.write(ADDR_CTRL, 1)
        middle = split_beats(list(b"ONLY...."), 0x7A5)
        middle[0].sop = False
        middle[0].eop = number == len(commands) - 1
        before = case.model.candidates
        case.send(middle)
        assert (case.model.candidates > before) == (number == len(commands) - 1)
        case.idle_check()
    case.finish()


def boundaries():
    case = Case("boundaries")
    case.reset_values()
    patterns = [
        SubPattern.ending(b"abc", 0x6001, 0, 0),
        SubPattern(list(b"SPFTEST!"), 0xFF, 0x6002, 1, 9),
        SubPattern.ending(b"Z", 0x6003, 2, 3),
        SubPattern(list(b"Q?RSTU?V"), 0b10111101, 0x6004, 3, 15),
        SubPattern.ending(b"xy", 0x6005, 4, 7),
        SubPattern.ending(b"y", 0x6006, 4, 8),
        SubPattern(list(b"K......L"), 0b10000001, 0x6007, 5, 0),
    ]
    case.load(patterns)
    case.write(ADDR_CTRL, 1)
    case.hit_ready(HIT_READY_HIGH)

    def beat(data, sop=False, eop=False, ctx=0, be=None):
        data = list(data) + [ord(".")] * (8 - len(data))
        if be is None:
            be = 0xFF
        return Beat.from_bytes(data, sop=sop, eop=eop, ctx=ctx, be=be)

    # single-beat units
    case.phase("single beats")
    case.send([
        beat(b"abc.....", True, True, 0x101),
        beat(b"..abc...", True, True, 0x102, be=0x1F),
        beat(b"Z", True, True, 0x103, be=0x01),
        beat(b"Zxy.abcZ", True, True, 0x104),
        beat(b"abcZ", True, True, 0x105, be=0x00),
        beat(b".......Z", True, True, 0x106, be=0x80),
    ])
    case.idle_check()

    # partial last beats, with sub-patterns in lanes that are not present
    case.phase("partial last")
    case.send([
        beat(b"........", True, False, 0x201),
        beat(b"....SPFT"),
        beat(b"EST!Zabc", False, True, be=0x0F),
    ])
    case.send([
        beat(b"..xy..ab", True, False, 0x202),
        beat(b"cZ.....y", False, True, 0x7FF, be=0x03),
    ])
    case.idle_check()

    # short sub-patterns at unit start and mid-unit
    case.phase("short patterns")
    case.send([
        beat(b"abcxyZ..", True, False, 0x301),
        beat(b"......ab"),
        beat(b"c.....xy"),
        beat(b"SPFTEST!"),
        beat(b".SPFTEST", False, False, 0x999),
        beat(b"!......."),
        beat(b"Q.RSTU.V", False, True),
    ])
    case.idle_check()

    # sop while a unit is open
    case.phase("sop while open")
    case.send([
        beat(b"abc.....", True, False, 0x401),
        beat(b"....SPFT"),
        beat(b"EST!.abc", True, False, 0x402),
        beat(b"........"),
    ])
    case.idle_check()
    case.send([
        beat(b"..Z.....", True, False, 0x403),
    ])
    case.idle_check()
    case.send([
        beat(b"xy......", False, True, 0x404),
    ])
    case.idle_check()

    # beats with no unit open are dropped
    case.phase("no unit open")
    case.send([
        beat(b"abcZSPFT"),
        beat(b"EST!xyZ.", False, True),
    ])
    case.idle_check()
    case.write(ADDR_STATUS, 0)
    case.read(ADDR_STATUS, mask=0xF)
    case.write(ADDR_STATUS, STATUS_PROTOCOL_ERROR)
    case.read(ADDR_STATUS, mask=0xF)
    case.send([
        beat(b"Z.......", True, True, 0x501),
        beat(b"abc....."),
        beat(b"abc....Z", True, False, 0x502),
    ])
    case.idle_check()
    case.write(ADDR_STATUS, STATUS_PROTOCOL_ERROR)

    # lanes missing inside a unit
    case.phase("lane holes")
    case.send([
        beat(b"Q.RSTU.V", True, False, 0x601, be=0b10111101),
        beat(b"Q.RSTU.V", False, False, 0, be=0b11111011),
        beat(b"....Q.RS", False, False, 0, be=0b11110111),
        beat(b"TU.VZabc", False, False, 0, be=0b11111110),
        beat(b"abcabcab", False, False, 0, be=0x00),
        beat(b"c.xySPFT", False, False, 0, be=0b11011111),
        beat(b"EST!.Zxy", False, False, 0, be=0x00),
        beat(b"abc.....", False, True, 0, be=0x00),
    ])
    case.idle_check()

    # miss one lane of a full sub-pattern, for every window and position
    case.phase("absent sweep")
    for lane in range(8):
        payload = [ord(".")] * (8 * 8)
        holes = {}
        for position in range(7):
            end = 8 * (position + 1) + lane
            place(payload, patterns[1], end)
            absent = end - 7 + position
            holes[absent // 8] = holes.get(absent // 8, 0xFF) & ~(1 << (absent % 8)) & 0xFF
        case.send(split_beats(payload, 0x700 + lane, holes=holes), wait=False)
    case.op(OP_WAIT_SENT)
    case.idle_check()

    # a sub-pattern whose oldest position lies in the beat before, for every window that reaches
    # back: it hits inside a unit, and not at a unit's first beat, where the beat before belongs to
    # the previous unit, whether that unit ended or was still open
    case.phase("previous unit")
    for lane in range(7):
        earlier = [ord(".")] * 8
        earlier[lane + 1] = ord("K")
        later = [ord(".")] * 8
        later[lane] = ord("L")
        case.send([
            beat(earlier, True, False, 0x800 + lane),
            beat(later, False, True),
            beat(earlier, True, True, 0x810 + lane),
            beat(later, True, True, 0x820 + lane),
            beat(earlier, True, False, 0x830 + lane),
            beat(later, True, True, 0x840 + lane),
        ], wait=False)
    case.op(OP_WAIT_SENT)
    case.idle_check()

    # long unit for wide offsets, with the status read while it streams
    case.phase("long unit")
    payload = list(b".-" * 300)
    for end in (7, 100, 255, 256, 511, 590):
        place(payload, patterns[1], end)
    place(payload, patterns[0], 300)
    place(payload, patterns[2], 599)
    beats = split_beats(payload, 0xFED)
    beats[-1].eop = False

    # place 24 records of both banks at offsets 0x1FFE9 to 0x1FFFF, more than the hit queue's 19 entries
    beats.append(Beat.from_bytes(list(b".-.-.-.-"), repeat=16381 - len(beats)))
    beats += [Beat.from_bytes(list(b"xyxyxyxy")) for _ in range(3)]

    # end the unit past offset 0x20000
    beats.append(Beat.from_bytes(list(b".-.-.-.-"), repeat=75))
    beats.append(Beat.from_bytes(list(b"..abc..Z"), eop=True))
    case.send(beats, wait=False)
    for _ in range(3):
        case.read(ADDR_STATUS, 0, STATUS_IDLE)
    case.op(OP_WAIT_SENT)
    case.idle_check()
    case.finish()


def main():
    workload()
    gaps(1)
    gaps(2)
    flood()
    core_reset(1)
    core_reset(2)
    reg_reset()
    registers()
    table_load()
    boundaries()
    total = sum(os.path.getsize(os.path.join(OUTPUT, name)) for name in os.listdir(OUTPUT))
    print("tests/cases: %d files, %d bytes" % (len(os.listdir(OUTPUT)), total))


if __name__ == "__main__":
    main()
