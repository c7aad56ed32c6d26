#!/usr/bin/env python3
# Back-to-back lookup cases

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'model'))

import ldm_model as model

RATE_LOG = 6
WINDOW = 32

# Two 64-byte jobs whose beats 2 and 3 each needed two cycles in the sampler of eight request
# slots. In the first, slots j and j + 8 of both beats are sampled (positions 35 and 43, then
# 51 and 59) in four different banks. In the second, beat 2 has 9 samples and beat 3 has 10.
JOBS = {
    'shared_slots': '16627d5ba66b1059dcfc5f053b3e9e4b79278440b0b91e346963ae30df3e61d5'
                    '32bc4f06a15f3b52648c5beec138a73d2e9565ee36d93b80718fcb362f49edec',
    'many_samples': '892918527b46121cb150eefe162c3f480214390a53d1b58fc77ff5c7319bfc6d'
                    '00c709c6df92e216a4bac274dee9189e1a0e8509f8df09d151d3ae60a037df09',
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out', type=Path)
    args = parser.parse_args()

    data = [bytes.fromhex(text) for text in JOBS.values()]
    longest = max(len(job) for job in data)
    lines = [f'localparam int JOBS = {len(JOBS)};', f'localparam int JOB_BYTES = {longest};']
    samples = []
    for index, (name, job) in enumerate(zip(JOBS, data)):
        found = model.sample_positions(job, RATE_LOG)
        banks = {model.bucket_fields(h)[0] for _, h in found}
        print(f'{name}: {len(job)} bytes, {len(found)} samples in {len(banks)} banks at rate_log {RATE_LOG}')
        for p, h in found:
            bank, _, _ = model.bucket_fields(h)
            print(f'  position {p} beat {p // 16} slot {p % 16} bank {bank}')
            samples.append((index, p - WINDOW + 1, bank))

    # Write the bytes and the expected lookups as SystemVerilog constants
    lines.append('localparam logic [7:0] JOB_DATA [JOBS][JOB_BYTES] = \'{')
    rows = []
    for job in data:
        padded = job + bytes(longest - len(job))
        rows.append('  \'{' + ', '.join(f"8'h{b:02x}" for b in padded) + '}')
    lines.append(',\n'.join(rows))
    lines.append('};')
    lines.append('localparam int JOB_LENGTH [JOBS] = \'{' + ', '.join(str(len(job)) for job in data) + '};')
    lines.append(f'localparam int EXPECTED = {len(samples)};')
    for field, column in (('EXPECTED_JOB', 0), ('EXPECTED_T', 1), ('EXPECTED_BANK', 2)):
        values = ', '.join(str(sample[column]) for sample in samples)
        lines.append(f'localparam int {field} [EXPECTED] = \'{{{values}}};')
    lines.append('localparam string JOB_NAME [JOBS] = \'{'
                 + ', '.join(f'"{name}"' for name in JOBS) + '};')

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text('\n'.join(lines) + '\n')
    print(f'wrote {args.out}')


if __name__ == '__main__':
    main()
