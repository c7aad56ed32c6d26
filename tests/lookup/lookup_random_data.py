#!/usr/bin/env python3
# Data of the random lookup bench

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'model'))

import ldm_model as model

RATE_LOG = 6
WINDOW = model.WINDOW
SHIFT = 32 - RATE_LOG
SEED = 20261226

INSERT = 1
MATCH = 2

# Random run sizes, in bytes
REFERENCE_BYTES = 128 * 1024
MATCH_JOBS = 40
MATCH_JOB_BYTES = 32 * 1024
DENSE_RUNS_PER_JOB = 2

# Self-test sizes
PATTERN_BEATS = 12
CLEAN_JOB_BYTES = 64
CLEAN_POSITION = 50
SETTLE_CYCLES = 300


def bank_of(h):
    return model.bucket_fields(h)[0]


def prefix_hash(data, end):
    """Hash after the bytes before end, as the rolling hash has it."""
    h = 0
    for byte in data[max(0, end - WINDOW):end]:
        h = ((h << 1) + model.GEAR[byte]) & model.MASK32
    return h


def shape(data, start, end, wanted, rng, banks_used=None):
    """Choose the bytes of [start, end) so that exactly the positions in wanted are sampled.

    Every wanted sample gets a bank of its own, not in banks_used. The search backtracks a
    position at a time, because the last byte alone reaches only half of the hash values.
    """
    banks_used = set() if banks_used is None else set(banks_used)
    choices = []
    hashes = [prefix_hash(data, start)]
    p = start
    steps = 0
    while p < end:
        steps += 1
        if steps > 200000:
            raise ValueError(f'no bytes found for [{start}, {end})')
        if len(choices) == p - start:
            order = list(range(256))
            rng.shuffle(order)
            choices.append(order)
        h_before = hashes[-1]
        placed = False
        while choices[p - start]:
            byte = choices[p - start].pop()
            h = ((h_before << 1) + model.GEAR[byte]) & model.MASK32
            sampled = p >= WINDOW - 1 and h >> SHIFT == 0
            if sampled != (p in wanted):
                continue
            if sampled and bank_of(h) in banks_used:
                continue
            data[p] = byte
            if sampled:
                banks_used.add(bank_of(h))
            hashes.append(h)
            placed = True
            break
        if placed:
            p += 1
            continue

        # step back one position and free its bank
        choices.pop()
        if p == start:
            raise ValueError(f'no bytes found for [{start}, {end})')
        p -= 1
        h_back = hashes.pop()
        if p in wanted:
            banks_used.discard(bank_of(h_back))
    return banks_used


def write_set(out, jobs, expected, notes):
    out.mkdir(parents=True, exist_ok=True)
    with open(out / 'beats.hex', 'w') as beats:
        for _, data, _ in jobs:
            for offset in range(0, len(data), 16):
                beats.write(data[offset:offset + 16][::-1].hex() + '\n')
    with open(out / 'jobs.txt', 'w') as listing:
        for kind, data, pause in jobs:
            listing.write(f'{kind} {len(data) // 16} {pause}\n')
    with open(out / 'expect.txt', 'w') as listing:
        for job, t, bank in expected:
            listing.write(f'{job} {t} {bank}\n')
    (out / 'notes.txt').write_text(''.join(f'{line}\n' for line in notes))


def expected_lookups(jobs):
    expected = []
    match_index = 0
    for kind, data, _ in jobs:
        if kind != MATCH:
            continue
        for p, h in model.sample_positions(bytes(data), RATE_LOG):
            expected.append((match_index, p - WINDOW + 1, bank_of(h)))
        match_index += 1
    return expected


def random_set(rng):
    reference = bytearray(rng.getrandbits(8) for _ in range(REFERENCE_BYTES))
    jobs = [(INSERT, reference, 0)]
    notes = []

    for job in range(MATCH_JOBS):
        data = bytearray()
        copies = 0
        while len(data) < MATCH_JOB_BYTES:
            if rng.random() < 0.4:
                length = rng.randrange(4, 128) * 16
                start = rng.randrange(0, REFERENCE_BYTES - length)
                data += reference[start:start + length]
                copies += 1
            else:
                data += bytes(rng.getrandbits(8) for _ in range(rng.randrange(16, 256) * 16))
        del data[MATCH_JOB_BYTES:]

        # Plant runs of beats that each needed two cycles in the 8-slot sampler
        # Random data gives two such beats in a row about once in 260,000 beats, so a run of
        # this length would rarely meet one.
        for run in range(DENSE_RUNS_PER_JOB):
            beats = rng.randrange(2, 5)
            first = rng.randrange(4, MATCH_JOB_BYTES // 16 - beats - 4)
            wanted = set()
            for beat in range(first, first + beats):
                j = rng.randrange(8)
                wanted |= {16 * beat + j, 16 * beat + j + 8}
            wanted.add(16 * (first + beats) + rng.randrange(16))
            shape(data, 16 * (first - 1), 16 * (first + beats + 1), wanted, rng)
            notes.append(f'match job {job}: {beats} paired beats from beat {first}')
        notes.append(f'match job {job}: {copies} reference copies')
        jobs.append((MATCH, data, 0))
    return jobs, notes


def selftest_set(rng):
    # Find a 16-byte pattern whose repeats sample one position of every beat
    while True:
        pattern = bytes(rng.getrandbits(8) for _ in range(16))
        found = model.sample_positions(pattern * 4, RATE_LOG)
        residues = {p % 16 for p, _ in found}
        if len(residues) == 1 and 15 not in residues and len(found) == 2:
            break
    repeated = bytearray(pattern * PATTERN_BEATS)
    samples = model.sample_positions(bytes(repeated), RATE_LOG)
    bank = bank_of(samples[0][1])

    # Build a job with one sample in another bank
    clean = bytearray(rng.getrandbits(8) for _ in range(CLEAN_JOB_BYTES))
    shape(clean, 0, CLEAN_JOB_BYTES, {CLEAN_POSITION}, rng, banks_used={bank})

    # Let each job finish before the next, so that only the pattern's own lookups conflict
    jobs = [(INSERT, repeated + clean, 0), (MATCH, repeated, SETTLE_CYCLES), (MATCH, clean, SETTLE_CYCLES)]
    notes = [f'pattern 0 {p} {bank}' for p, _ in samples]
    notes.append(f'clean 1 {CLEAN_POSITION} {bank_of(model.sample_positions(bytes(clean), RATE_LOG)[0][1])}')
    return jobs, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out', type=Path)
    parser.add_argument('--set', choices=('random', 'selftest'), default='random')
    args = parser.parse_args()

    rng = random.Random(SEED)
    jobs, notes = random_set(rng) if args.set == 'random' else selftest_set(rng)
    expected = expected_lookups(jobs)
    write_set(args.out, jobs, expected, notes)
    beats = sum(len(data) // 16 for _, data, _ in jobs)
    print(f'{args.set}: {len(jobs)} jobs, {beats} beats, {len(expected)} lookups expected, seed {SEED}')
    for line in notes[:4]:
        print(f'  {line}')


if __name__ == '__main__':
    main()
