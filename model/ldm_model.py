#!/usr/bin/env python3
# Buchu-LDM reference model

import argparse
import bisect
import random
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

# word sizes
MASK32 = 0xFFFFFFFF
WINDOW = 32
LINE_BYTES = 64
ADDRESS_BITS = 40

# bucket table
BANKS = 32
ROWS = 256
SLOTS = 4
CHECK_BITS = 11
REF_BITS = 21
EMPTY_POS = (1 << REF_BITS) - 1
EMPTY_SLOT = MASK32

# limits
MAX_INSERT_POS = 2_097_151
MAX_REF_LEN = 2_097_152
MAX_JOB_LEN = 16_777_215
MAX_BACKWARD = 255
RATE_LOG_MIN = 6
RATE_LOG_MAX = 8
MIN_MATCH_MIN = 32
RATE_LOG_RESET = 6
MIN_MATCH_RESET = 64
KEPT_HITS = 8

# packet kinds on in_tuser
KIND_CONFIG = 0
KIND_INSERT = 1
KIND_MATCH = 2
KIND_RESERVED = 3

# sensor
TEMP_CODE_DEFAULT = 1800
VOLT_CODE_DEFAULT = 2100
ALARM_THRESHOLD = 3072

# gear mixing constants, in the order they are applied
GEAR_MULTIPLIER = 0x9E3779B1
GEAR_INCREMENT = 0x7F4A7C15
GEAR_MIX = (0x2C1B3C6D, 0x297A2D39)
GEAR_SHIFTS = (15, 12, 15)
GEAR_CLEAR = 0xBFFFFFFF
GEAR_SET = 0x00000001


def gear(index):
    x = (index * GEAR_MULTIPLIER + GEAR_INCREMENT) & MASK32
    x ^= x >> GEAR_SHIFTS[0]
    x = (x * GEAR_MIX[0]) & MASK32
    x ^= x >> GEAR_SHIFTS[1]
    x = (x * GEAR_MIX[1]) & MASK32
    x ^= x >> GEAR_SHIFTS[2]
    return (x & GEAR_CLEAR) | GEAR_SET


GEAR = tuple(gear(i) for i in range(256))


# Hash and sampling

def window_hash(data, p):
    h = 0
    for k in range(WINDOW):
        if p - k < 0:
            break
        h += GEAR[data[p - k]] << k
    return h & MASK32


def is_sampled(h, rate_log):
    return h >> (32 - rate_log) == 0


def sample_positions(data, rate_log, last=None):
    shift = 32 - rate_log
    samples = []
    h = 0
    for p, byte in enumerate(data):
        h = ((h << 1) + GEAR[byte]) & MASK32
        if p >= WINDOW - 1 and h >> shift == 0:
            if last is not None and p > last:
                break
            samples.append((p, h))
    return samples


def kept_window(min_match):
    return min_match


def bucket_fields(h):
    bank = (h >> 11) & (BANKS - 1)
    row = (h >> 16) & (ROWS - 1)
    check = h & ((1 << CHECK_BITS) - 1)
    return bank, row, check


# Bucket table

class BucketTable:
    def __init__(self):
        self.clear()

    def clear(self):
        self.buckets = [[EMPTY_SLOT] * SLOTS for _ in range(BANKS * ROWS)]

    def _bucket(self, bank, row):
        return self.buckets[row * BANKS + bank]

    def insert(self, h, t):
        bank, row, check = bucket_fields(h)
        slots = self._bucket(bank, row)
        slots.insert(0, (check << REF_BITS) | (t & EMPTY_POS))
        slots.pop()

    def lookup(self, h):
        bank, row, check = bucket_fields(h)
        candidates = []
        for slot, entry in enumerate(self._bucket(bank, row)):
            pos = entry & EMPTY_POS
            if pos != EMPTY_POS and entry >> REF_BITS == check:
                candidates.append((slot, pos))
        return candidates

    def word(self, bank, row):
        value = 0
        for slot, entry in enumerate(self._bucket(bank, row)):
            value |= entry << (32 * slot)
        return value

    def entries(self):
        return sum(1 for slots in self.buckets for entry in slots if entry & EMPTY_POS != EMPTY_POS)


# Configuration

@dataclass(frozen=True)
class Config:
    ref_base: int = 0
    ref_len: int = 0
    rate_log: int = RATE_LOG_RESET
    min_match: int = MIN_MATCH_RESET


def config_beat(ref_base, ref_len, rate_log, min_match, clear=False, reserved=0):
    # Field values go in unclamped so that cases can test the clamping.
    value = ref_base & ((1 << ADDRESS_BITS) - 1)
    value |= (ref_len & 0xFFFFFF) << 40
    value |= (rate_log & 0xF) << 64
    value |= (min_match & 0xFF) << 72
    value |= int(bool(clear)) << 80
    value |= reserved
    return value.to_bytes(16, 'little')


def parse_config(data):
    value = int.from_bytes(bytes(data[:16]).ljust(16, b'\0'), 'little')
    ref_base = value & ((1 << ADDRESS_BITS) - 1) & ~(LINE_BYTES - 1)
    ref_len = min((value >> 40) & 0xFFFFFF, MAX_REF_LEN)
    rate_log = min(max((value >> 64) & 0xF, RATE_LOG_MIN), RATE_LOG_MAX)
    min_match = max((value >> 72) & 0xFF, MIN_MATCH_MIN)
    clear = bool((value >> 80) & 1)
    return Config(ref_base, ref_len, rate_log, min_match), clear


# Memory and the reference

class Memory:
    """Sparse image of 64-byte lines. Lines never written read as zero."""

    def __init__(self):
        self.lines = {}

    def write(self, address, data):
        offset = 0
        while offset < len(data):
            line = (address + offset) & ~(LINE_BYTES - 1)
            inside = (address + offset) - line
            count = min(LINE_BYTES - inside, len(data) - offset)
            buffer = bytearray(self.lines.get(line, bytes(LINE_BYTES)))
            buffer[inside:inside + count] = data[offset:offset + count]
            self.lines[line] = bytes(buffer)
            offset += count

    def read(self, address, length):
        out = bytearray()
        while len(out) < length:
            line = (address + len(out)) & ~(LINE_BYTES - 1)
            inside = (address + len(out)) - line
            count = min(LINE_BYTES - inside, length - len(out))
            out += self.lines.get(line, bytes(LINE_BYTES))[inside:inside + count]
        return bytes(out)


def line_count(ref_len):
    return (ref_len + LINE_BYTES - 1) // LINE_BYTES


class Reference:
    def __init__(self, memory, config, error_lines):
        self.length = config.ref_len
        self.data = memory.read(config.ref_base, self.length)
        self.error_lines = sorted(
            (address - config.ref_base) // LINE_BYTES
            for address in error_lines
            if address >= config.ref_base
            and (address - config.ref_base) % LINE_BYTES == 0
            and (address - config.ref_base) // LINE_BYTES < line_count(self.length))

    def first_error_at_or_after(self, r):
        index = bisect.bisect_left(self.error_lines, r // LINE_BYTES)
        if index == len(self.error_lines):
            return self.length
        return max(self.error_lines[index] * LINE_BYTES, r)

    def last_error_before(self, r):
        index = bisect.bisect_right(self.error_lines, (r - 1) // LINE_BYTES) - 1
        if index < 0:
            return -1
        return min(self.error_lines[index] * LINE_BYTES + LINE_BYTES - 1, r - 1)

    def forward(self, target, t, r):
        if r >= self.length:
            return 0
        limit = min(len(target) - t, self.length - r, self.first_error_at_or_after(r) - r)
        return common_prefix(target, t, self.data, r, limit)

    def backward(self, target, t, r):
        # A reference byte is readable only below ref_len, so an entry past the end gets none.
        if r > self.length:
            return 0
        limit = min(MAX_BACKWARD, t, r, r - 1 - self.last_error_before(r))
        b = 0
        while b < limit and target[t - b - 1] == self.data[r - b - 1]:
            b += 1
        return b


def common_prefix(a, a_start, b, b_start, limit):
    n = 0
    step = 256
    while n + step <= limit and a[a_start + n:a_start + n + step] == b[b_start + n:b_start + n + step]:
        n += step
    while n < limit and a[a_start + n] == b[b_start + n]:
        n += 1
    return n


# Matches, records and sequences

@dataclass(frozen=True)
class Item:
    start: int
    length: int
    offset: int
    ldm: bool

    @property
    def end(self):
        return self.start + self.length


@dataclass
class SampleTrace:
    p: int
    hit: bool = False
    kept: bool = False
    candidates: list = field(default_factory=list)
    winner: tuple = None
    outcome: str = ''
    accepted: tuple = None


@dataclass
class JobResult:
    job_len: int
    config: Config
    samples: list
    ldm: list
    records: list
    emitted: list
    dropped: list
    sequences: list


def seq_word(literal_length, match_length, offset, ldm):
    return literal_length | (match_length << 32) | (offset << 64) | (int(ldm) << 96)


def seq_fields(word):
    return word & MASK32, (word >> 32) & MASK32, (word >> 64) & MASK32, (word >> 96) & 1


def sw_word(start, length, offset):
    return start | (length << 24) | (offset << 40)


def select(last_end, p, s, e, q, min_match):
    """Decide one sample's winner [s, e) with reference start q against the last accepted end."""
    if p < last_end:
        return 'behind', None
    start = max(s, last_end)
    if e - start < min_match:
        return 'short', None
    return ('accepted' if start == s else 'trimmed'), (start, e, q + start - s)


def select_ldm(winners, min_match):
    accepted = []
    outcomes = []
    last_end = 0
    for p, s, e, q in winners:
        outcome, match = select(last_end, p, s, e, q, min_match)
        outcomes.append(outcome)
        if match:
            accepted.append(match)
            last_end = match[1]
    return accepted, outcomes


def merge(ldm_items, records):
    items = sorted(ldm_items + records, key=lambda item: (item.start, item.ldm))
    emitted = []
    dropped = []
    pending = None
    for item in items:
        if pending is None:
            pending = item
        elif item.start >= pending.end:
            emitted.append(pending)
            pending = item
        elif item.length > pending.length or (item.length == pending.length and not item.ldm):
            dropped.append(pending)
            pending = item
        else:
            dropped.append(item)
    if pending is not None:
        emitted.append(pending)
    return emitted, dropped


def sequences(emitted, job_len):
    words = []
    previous_end = 0
    for item in emitted:
        words.append(seq_word(item.start - previous_end, item.length, item.offset, item.ldm))
        previous_end = item.end
    words.append(seq_word(job_len - previous_end, 0, 0, False))
    return words


def check_records(records, job_len):
    previous_end = 0
    for record in records:
        if not 1 <= record.length <= 0xFFFF:
            raise ValueError(f'record length {record.length} out of range')
        if record.start < previous_end:
            raise ValueError(f'record at {record.start} overlaps or is out of order')
        if record.end > job_len:
            raise ValueError(f'record at {record.start} runs past the job end {job_len}')
        if not 0 <= record.offset < (1 << 24):
            raise ValueError(f'record offset {record.offset} out of range')
        previous_end = record.end


# The block

class Model:
    def __init__(self, memory, error_lines=()):
        self.memory = memory
        self.error_lines = set(error_lines)
        self.table = BucketTable()
        self.config = Config()
        self.jobs = []
        self.beats = []
        self.read_ranges = set()

    def packet(self, kind, data, records=None):
        if len(data) == 0:
            raise ValueError('a packet holds at least one byte')
        if kind == KIND_CONFIG:
            self.config_packet(data)
        elif kind == KIND_INSERT:
            self.insert_job(data)
        elif kind == KIND_MATCH:
            self.match_job(data, records or [])
        elif kind != KIND_RESERVED:
            raise ValueError(f'unknown kind {kind}')

    def config_packet(self, data):
        self.config, clear = parse_config(data)
        if clear:
            self.table.clear()

    def insert_job(self, data):
        for p, h in sample_positions(data, self.config.rate_log, last=MAX_INSERT_POS):
            self.table.insert(h, p - (WINDOW - 1))

    def match_job(self, data, records):
        if len(data) > MAX_JOB_LEN:
            raise ValueError('match job longer than 16,777,215 bytes')
        records = [Item(start, length, offset, False) for start, length, offset in records if length]
        check_records(records, len(data))
        config = self.config
        reference = Reference(self.memory, config, self.error_lines)
        if config.ref_len:
            self.read_ranges.add((config.ref_base, config.ref_base + LINE_BYTES * line_count(config.ref_len)))

        # extend every candidate of every kept hit not behind the last accepted end
        traces = []
        accepted = []
        last_end = 0
        kept = []
        window = kept_window(config.min_match)
        for p, h in sample_positions(data, config.rate_log):
            trace = SampleTrace(p)
            traces.append(trace)
            found = self.table.lookup(h)

            # keep a hit only while fewer than KEPT_HITS were kept in the window before it, else take it as a miss
            trace.hit = bool(found)
            trace.kept = trace.hit and (len(kept) < KEPT_HITS or kept[0] <= p - window)
            if trace.kept:
                kept = (kept + [p])[-KEPT_HITS:]
            if p < last_end:
                trace.outcome = 'behind'
                continue
            if trace.hit and not trace.kept:
                trace.outcome = 'dropped'
                continue
            t = p - (WINDOW - 1)
            best = None
            for slot, r in found:
                f = reference.forward(data, t, r)
                b = reference.backward(data, t, r)
                trace.candidates.append((slot, r, b, f))
                if b + f >= config.min_match:
                    key = (t + f, b, -slot)
                    if best is None or key > best[0]:
                        best = (key, slot, t - b, t + f, r - b)
            if best is None:
                trace.outcome = 'none'
                continue
            _, slot, s, e, q = best
            trace.winner = (slot, s, e, q)
            trace.outcome, trace.accepted = select(last_end, p, s, e, q, config.min_match)
            if trace.accepted:
                accepted.append(trace.accepted)
                last_end = trace.accepted[1]

        # merge and form sequences
        ldm_items = [Item(s, e - s, s + config.ref_len - q, True) for s, e, q in accepted]
        emitted, dropped = merge(ldm_items, records)
        words = sequences(emitted, len(data))
        for index, word in enumerate(words):
            self.beats.append((int(index == len(words) - 1), word))
        result = JobResult(len(data), config, traces, ldm_items, records, emitted, dropped, words)
        self.jobs.append(result)
        return result


@dataclass
class Result:
    beats: list
    jobs: list
    read_ranges: list
    sensor: dict
    table: BucketTable


def sensor_outputs(temp_code=TEMP_CODE_DEFAULT, volt_code=VOLT_CODE_DEFAULT):
    return {'pm_temp': temp_code, 'pm_volt': volt_code, 'pm_alarm': int(temp_code >= ALARM_THRESHOLD), 'pm_valid': 1}


def run(packets, sw_packets, memory, error_lines=()):
    """Run ingress packets [(kind, bytes)] with one record list per match job."""
    model = Model(memory, error_lines)
    match_jobs = sum(1 for kind, _ in packets if kind == KIND_MATCH)
    if match_jobs != len(sw_packets):
        raise ValueError(f'{match_jobs} match jobs but {len(sw_packets)} short-window packets')
    records = iter(sw_packets)
    for kind, data in packets:
        model.packet(kind, data, next(records) if kind == KIND_MATCH else None)
    return Result(model.beats, model.jobs, sorted(model.read_ranges), sensor_outputs(), model.table)


# Case construction helpers

def shape_samples(data, rate_log, force=(), forbid=(), rng=None, lo=0):
    """Change bytes in place until every position in force is sampled and none in forbid.

    Positions are settled in increasing order. G has bit 30 clear, so the last byte alone
    reaches only half of the hash values; earlier bytes of the window (never below lo) are
    changed too, and a change that unsettles an earlier position is undone.
    """
    rng = rng or random.Random(1)
    force = set(force)
    forbid = set(forbid)
    if force & forbid:
        raise ValueError('a position is both forced and forbidden')

    def holds(position):
        return is_sampled(window_hash(data, position), rate_log) == (position in force)

    settled = []
    for p in sorted(force | forbid):
        if p < WINDOW - 1 or p < lo:
            raise ValueError(f'position {p} cannot be shaped')
        for attempt in range(20000):
            if holds(p):
                break
            q = p if attempt < 16 else rng.randrange(max(lo, p - (WINDOW - 1)), p + 1)
            old = data[q]
            data[q] = rng.randrange(256)
            nearby = settled[bisect.bisect_left(settled, q):]
            if not all(holds(position) for position in nearby):
                data[q] = old
        else:
            raise ValueError(f'could not shape position {p}')
        settled.append(p)
    return data


# Self-test

def parse_package(path):
    text = Path(path).read_text()
    body = re.search(r'function\s+automatic\s+logic\s*\[31:0\]\s*gear\b(.*?)endfunction', text, re.S)
    if body is None:
        raise AssertionError('gear function not found in the package')
    constants = [int(value, 16) for value in re.findall(r"32'h([0-9A-Fa-f_]+)", body.group(1).replace('_', ''))]
    shifts = [int(value) for value in re.findall(r'>>\s*(\d+)', body.group(1))]
    params = {name: value for name, value in re.findall(r'localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;', text)}
    reset_pattern = r"localparam\s+logic\s*\[[^\]]+\]\s*(\w+)\s*=\s*\d+'d(\d+)\s*;"
    resets = {name: int(value) for name, value in re.findall(reset_pattern, text)}
    return constants, shifts, {key: int(value) for key, value in params.items()}, resets


class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def run(self, name, function):
        try:
            function()
        except AssertionError as error:
            self.failed += 1
            print(f'FAIL {name}: {error}', flush=True)
        else:
            self.passed += 1
            print(f'pass {name}', flush=True)


def expect(actual, wanted, what=''):
    if actual != wanted:
        raise AssertionError(f'{what} got {actual!r}, expected {wanted!r}')


def seq_list(result):
    return [(tlast,) + seq_fields(word) for tlast, word in result.beats]


def memory_with(base, data):
    memory = Memory()
    memory.write(base, data)
    return memory


def single_job(reference, target, records=(), base=0, min_match=64, rate_log=6, memory=None, errors=()):
    memory = memory or memory_with(base, reference)
    packets = [
        (KIND_CONFIG, config_beat(base, len(reference), rate_log, min_match, clear=True)),
        (KIND_INSERT, bytes(reference)),
        (KIND_MATCH, bytes(target)),
    ]
    return run(packets, [list(records)], memory, errors)


def random_bytes(rng, n):
    return bytearray(rng.randrange(256) for _ in range(n))


def test_package_constants():
    path = Path(__file__).resolve().parent.parent / 'rtl' / 'ldm_pkg.sv'
    constants, shifts, params, resets = parse_package(path)
    wanted = [GEAR_MULTIPLIER, GEAR_INCREMENT, GEAR_MIX[0], GEAR_MIX[1], GEAR_CLEAR, GEAR_SET]
    expect(constants, wanted, 'gear constants')
    expect(shifts, list(GEAR_SHIFTS), 'gear shifts')
    for name, value in (('BANKS', BANKS), ('ROWS', ROWS), ('SLOTS', SLOTS), ('REF_W', REF_BITS),
                        ('CHECK_W', CHECK_BITS), ('ADDR_W', ADDRESS_BITS), ('MAX_INSERT_POS', MAX_INSERT_POS),
                        ('MAX_REF_LEN', MAX_REF_LEN)):
        expect(params.get(name), value, name)
    expect(resets.get('RATE_LOG_RESET'), RATE_LOG_RESET, 'RATE_LOG_RESET')
    expect(resets.get('MIN_MATCH_RESET'), MIN_MATCH_RESET, 'MIN_MATCH_RESET')


def test_gear_values():
    # values printed by the simulator from the package function
    expect(GEAR[0], 0xB938DF0B, 'G[0]')
    expect(GEAR[1], 0x2378ACC3, 'G[1]')
    expect(GEAR[2], 0x981EB731, 'G[2]')
    expect(GEAR[128], 0x32738975, 'G[128]')
    expect(GEAR[255], 0x2FAE6A79, 'G[255]')
    xor = 0
    for value in GEAR:
        xor ^= value
    expect(xor, 0x28CAD57E, 'xor of G')
    expect(sum(GEAR) & MASK32, 0x1AA209A6, 'sum of G')


def test_hash_window():
    expect(sample_positions(b'\0\1' * 10, 32), [], 'short job')
    h1 = (2 * GEAR[0] + GEAR[1]) & MASK32
    expect(window_hash(b'\0\1', 1), h1, 'two-byte hash')
    rng = random.Random(5)
    a = random_bytes(rng, 80)
    b = random_bytes(rng, 48) + a[48:]
    expect(window_hash(a, 79), window_hash(b, 79), 'hash covers 32 bytes')


def test_repeated_byte_never_sampled():
    for byte in range(256):
        run_bytes = bytes([byte]) * 100
        for rate_log in range(2, 9):
            expect(sample_positions(run_bytes, rate_log), [], f'run of {byte:#04x} at rate {rate_log}')


def test_insert_then_lookup():
    table = BucketTable()
    h = (0x12 << 16) | (0x05 << 11) | 0x123
    table.insert(h, 0x45)
    expect(table.word(5, 0x12), 0xFFFFFFFF_FFFFFFFF_FFFFFFFF_24600045, 'bucket word')
    expect(table.lookup(h), [(0, 0x45)], 'lookup')
    expect(table.lookup(h ^ 1), [], 'other check')
    expect(table.lookup(h ^ (1 << 11)), [], 'other bank')


def test_slot_shift_and_drop():
    table = BucketTable()
    h = (0x80 << 16) | (0x1F << 11) | 0x7FE
    for t in (100, 200, 300, 400, 500):
        table.insert(h, t)
    expect(table.lookup(h), [(0, 500), (1, 400), (2, 300), (3, 200)], 'slots')
    other = (0x80 << 16) | (0x1F << 11) | 0x001
    table.insert(other, 600)
    expect(table.lookup(h), [(1, 500), (2, 400), (3, 300)], 'after a foreign insert')


def test_empty_marker():
    table = BucketTable()
    expect(table.lookup((3 << 16) | (7 << 11) | 0x7FF), [], 'cleared slot with check all ones')
    h = (3 << 16) | (7 << 11) | 0x7FF
    table.insert(h, MAX_INSERT_POS - (WINDOW - 1))
    expect(table.lookup(h), [(0, 2_097_120)], 'largest entry')
    expect(table.entries(), 1, 'entries')
    table.clear()
    expect(table.entries(), 0, 'after clear')


def test_config_clamping():
    config, clear = parse_config(config_beat(0x12_3456_789F, 0xFFFFFF, 15, 10, clear=True))
    expect(config, Config(0x12_3456_7880, MAX_REF_LEN, 8, 32), 'high values')
    expect(clear, True, 'clear')
    config, clear = parse_config(config_beat(0x40, 1000, 2, 255, reserved=1 << 90 | 0xF << 68))
    expect(config, Config(0x40, 1000, 6, 255), 'low values')
    expect(clear, False, 'no clear')


def test_trimming():
    winners = [(1031, 1000, 1400, 5000), (1200, 1100, 1400, 5100), (1400, 1210, 1402, 7000),
               (1420, 1300, 1500, 9000), (1600, 1470, 1540, 100)]
    accepted, outcomes = select_ldm(winners, 64)
    expect(accepted, [(1000, 1400, 5000), (1400, 1500, 9100)], 'accepted')
    expect(outcomes, ['accepted', 'behind', 'short', 'trimmed', 'short'], 'outcomes')


def test_merge_ties():
    def ldm(start, length):
        return Item(start, length, 1000, True)

    def record(start, length):
        return Item(start, length, 7, False)

    expect(merge([ldm(100, 80)], [record(100, 80)])[0], [record(100, 80)], 'equal start and length')
    expect(merge([ldm(100, 81)], [record(100, 80)])[0], [ldm(100, 81)], 'equal start, LDM longer')
    expect(merge([ldm(100, 80)], [record(150, 80)])[0], [record(150, 80)], 'record inside, equal length')
    expect(merge([ldm(100, 80)], [record(150, 79)])[0], [ldm(100, 80)], 'record inside, shorter')
    expect(merge([ldm(100, 80)], [record(60, 80)])[0], [record(60, 80)], 'record earlier, equal length')
    expect(merge([ldm(100, 80)], [record(60, 50)])[0], [ldm(100, 80)], 'record earlier, shorter')
    expect(merge([ldm(100, 80)], [record(20, 80), record(180, 4)])[0],
           [record(20, 80), ldm(100, 80), record(180, 4)], 'adjacent records kept')
    expect(merge([ldm(100, 100)], [record(90, 20), record(195, 30)])[0], [ldm(100, 100)], 'chain')


def test_trailing_literals():
    words = sequences([Item(100, 100, 550, True), Item(250, 20, 9, False)], 1000)
    expect([seq_fields(word) for word in words], [(100, 100, 550, 1), (50, 20, 9, 0), (730, 0, 0, 0)], 'sequences')
    expect([seq_fields(word) for word in sequences([], 77)], [(77, 0, 0, 0)], 'no match')


def test_copy_and_min_match():
    rng = random.Random(11)
    reference = shape_samples(random_bytes(rng, 200), 6, force=[90], rng=rng)
    result = single_job(reference, reference)
    expect(seq_list(result)[0], (0, 0, 200, 200, 1), 'copy of the whole reference')
    expect(seq_list(result)[-1], (1, 0, 0, 0, 0), 'trailing sequence')
    target = bytes(reference[40:99])
    expect(sample_positions(target, 6) != [], True, 'sample in the short copy')
    expect(seq_list(single_job(reference, target)), [(1, 59, 0, 0, 0)], 'copy below min_match')


def test_reference_end_and_start():
    rng = random.Random(12)
    outside = random_bytes(rng, 10)
    body = shape_samples(outside + random_bytes(rng, 290), 6, force=[100], forbid=range(200, 300), rng=rng)
    memory = memory_with(54, body)
    result = single_job(body[10:210], body, base=64, memory=memory)
    expect(seq_list(result), [(0, 10, 200, 210, 1), (1, 90, 0, 0, 0)], 'bounded by reference start and end')


def test_error_line():
    rng = random.Random(13)
    reference = shape_samples(random_bytes(rng, 256), 6, force=[40, 200], forbid=set(range(31, 256)) - {40, 200},
                              rng=rng)
    result = single_job(reference, reference, base=0x1000, errors=[0x1040])
    expect(seq_list(result), [(0, 0, 64, 256, 1), (0, 64, 128, 256, 1), (1, 0, 0, 0, 0)], 'split at the error line')


def test_winner_rules():
    rng = random.Random(14)
    copy = shape_samples(random_bytes(rng, 100), 6, force=[50], forbid=set(range(31, 100)) - {50}, rng=rng)
    filler = random_bytes(rng, 20)

    # equal end and backward part: lowest slot (newest entry) wins
    result = single_job(copy + copy, copy)
    expect(seq_list(result)[0], (0, 0, 100, 100, 1), 'newest copy')

    # further end wins over slot
    result = single_job(copy + copy, copy + copy[:20])
    expect(seq_list(result)[0], (0, 0, 120, 200, 1), 'older copy reaches further')

    # longer backward part wins over slot
    reference = filler + copy + copy
    target = filler[-10:] + copy
    result = single_job(reference, target)
    expect(seq_list(result)[0], (0, 0, 110, 210, 1), 'older copy reaches further back')


def test_records_pass_through():
    rng = random.Random(15)
    reference = random_bytes(rng, 64)
    target = bytes(rng.randrange(256) for _ in range(50))
    result = single_job(reference, target, records=[(0, 4, 3), (10, 40, 0xABCDEF), (0, 0, 0)])
    expect(seq_list(result), [(0, 0, 4, 3, 0), (0, 6, 40, 0xABCDEF, 0), (1, 0, 0, 0, 0)], 'records')


def test_reserved_kind_dropped():
    rng = random.Random(16)
    reference = random_bytes(rng, 3000)
    target = reference[500:2500]
    memory = memory_with(0, reference)
    base_packets = [(KIND_CONFIG, config_beat(0, 3000, 6, 64, True)), (KIND_INSERT, bytes(reference)),
                    (KIND_MATCH, bytes(target))]
    plain = run(base_packets, [[]], memory)
    extra = base_packets[:2] + [(KIND_RESERVED, bytes(target))] + base_packets[2:]
    expect(run(extra, [[]], memory).beats, plain.beats, 'reserved packet')
    expect(len(plain.beats) > 1, True, 'some match')


def test_last_insert_position():
    # Shape a 2 MB reference so that exactly its last byte is sampled within the tail.
    rng = random.Random(17)
    tail_len = 100
    for _ in range(2000):
        tail = random_bytes(rng, tail_len)
        positions = [p for p, _ in sample_positions(tail, 6)]
        if positions == [tail_len - 1]:
            break
    else:
        raise AssertionError('no suitable tail found')
    reference = bytearray(rng.getrandbits(8 * (MAX_REF_LEN - tail_len)).to_bytes(MAX_REF_LEN - tail_len, 'little'))
    reference += tail
    extra = bytearray(tail)
    memory = memory_with(0, reference)
    packets = [(KIND_CONFIG, config_beat(0, MAX_REF_LEN, 6, 64, True)),
               (KIND_INSERT, bytes(reference + extra))]
    model = Model(memory)
    for kind, data in packets:
        model.packet(kind, data)
    h = window_hash(reference, MAX_INSERT_POS)
    expect(is_sampled(h, 6), True, 'last byte sampled')
    expect(model.table.lookup(h), [(0, MAX_INSERT_POS - (WINDOW - 1))], 'entry of the last byte')
    expect(is_sampled(window_hash(reference + extra, MAX_REF_LEN + tail_len - 1), 6), True, 'sample past the limit')
    model.packet(KIND_MATCH, bytes(tail), [])
    expect([seq_fields(word) for word in model.jobs[-1].sequences],
           [(0, tail_len, tail_len, 1), (0, 0, 0, 0)], 'match ending at the reference end')


def test_kept_hit_window():
    # A run of 00 07 is a hit at every second position. With min_match 64 the window is 64 positions, so eight
    # hits are kept at the start of every 64, also those behind an accepted match, and two misses just before the
    # run do not count. A second match job at min_match 65 starts its count afresh and keeps its blocks 65 apart,
    # which moves each block to the next hit.
    rng = random.Random(18)
    pairs = bytes([0x00, 0x07]) * 128
    reference = random_bytes(rng, 300) + pairs + random_bytes(rng, 300)
    target = shape_samples(random_bytes(rng, 200) + pairs + random_bytes(rng, 100), 6, force=[180, 190],
                           forbid=set(range(31, 200)) - {180, 190}, rng=rng)
    memory = memory_with(0, reference)
    packets = [(KIND_CONFIG, config_beat(0, len(reference), 6, 64, clear=True)), (KIND_INSERT, bytes(reference)),
               (KIND_MATCH, bytes(target)), (KIND_CONFIG, config_beat(0, len(reference), 6, 65)),
               (KIND_MATCH, bytes(target))]
    result = run(packets, [[], []], memory)
    for job, starts in zip(result.jobs, ((231, 295, 359, 423), (231, 297, 363, 429))):
        expect([trace.p for trace in job.samples if trace.hit], list(range(231, 456, 2)), 'hits of the run')
        wanted = [start + 2 * k for start in starts for k in range(8) if start + 2 * k < 456]
        kept = [trace.p for trace in job.samples if trace.kept]
        expect(kept, wanted, f'kept hits at min_match {job.config.min_match}')
        dropped = [trace for trace in job.samples if trace.hit and not trace.kept]
        expect({trace.outcome for trace in dropped} <= {'dropped', 'behind'}, True, 'outcome of dropped hits')
        expect(any(trace.candidates for trace in dropped), False, 'candidates of dropped hits')
        expect({trace.outcome for trace in job.samples if trace.p in (180, 190)}, {'none'}, 'misses before the run')


SELF_TESTS = [
    ('package constants', test_package_constants),
    ('gear values', test_gear_values),
    ('hash window', test_hash_window),
    ('repeated byte never sampled', test_repeated_byte_never_sampled),
    ('insert then lookup', test_insert_then_lookup),
    ('slot shift and drop of slot 3', test_slot_shift_and_drop),
    ('empty marker and largest entry', test_empty_marker),
    ('config clamping', test_config_clamping),
    ('trimming', test_trimming),
    ('merge tie rules', test_merge_ties),
    ('trailing literals', test_trailing_literals),
    ('copy and min_match', test_copy_and_min_match),
    ('reference end and start', test_reference_end_and_start),
    ('error line', test_error_line),
    ('winner rules', test_winner_rules),
    ('records pass through', test_records_pass_through),
    ('reserved kind dropped', test_reserved_kind_dropped),
    ('last insert position of a 2 MB reference', test_last_insert_position),
    ('kept-hit window', test_kept_hit_window),
]


def self_test():
    suite = SelfTest()
    for name, function in SELF_TESTS:
        suite.run(name, function)
    print(f'{suite.passed} passed, {suite.failed} failed')
    return suite.failed == 0


def main():
    parser = argparse.ArgumentParser(description='Buchu-LDM reference model')
    parser.add_argument('--self-test', action='store_true', help='run the built-in tests')
    parser.add_argument('--gear', action='store_true', help='print the gear table')
    args = parser.parse_args()
    if args.gear:
        for index, value in enumerate(GEAR):
            print(f'{index:3d} {value:08x}')
    if args.self_test:
        return 0 if self_test() else 1
    if not args.gear:
        parser.print_help()
    return 0


if __name__ == '__main__':
    sys.exit(main())
