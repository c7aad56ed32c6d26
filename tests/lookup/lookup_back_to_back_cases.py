#!/usr/bin/env python3
# Back-to-back lookup cases

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'model'))

import ldm_model as model

RATE_LOG = 6
WINDOW = 32

# Jobs whose beats each needed two cycles in the sampler of eight request slots, found with
# a seeded search over the model's hash. In shared_slots, slots j and j + 8 of beats 2 and 3
# are sampled (positions 35 and 43, then 51 and 59) in four different banks. In many_samples,
# beat 2 has 9 samples and beat 3 has 10. In behind_three, beats 2, 3 and 4 each have
# positions j and j + 8 sampled and beat 5 one sample, all in distinct banks. In
# thirteen_beats, beats 2 to 14 have two samples each, never j and j + 8, in 26 distinct
# banks.
JOBS = {
    'shared_slots': '16627d5ba66b1059dcfc5f053b3e9e4b79278440b0b91e346963ae30df3e61d5'
                    '32bc4f06a15f3b52648c5beec138a73d2e9565ee36d93b80718fcb362f49edec',
    'many_samples': '892918527b46121cb150eefe162c3f480214390a53d1b58fc77ff5c7319bfc6d'
                    '00c709c6df92e216a4bac274dee9189e1a0e8509f8df09d151d3ae60a037df09',
    'behind_three': 'e5347caf14a164621de71d4bef2c98abe71dc8228462a010d34cd1615bf79460'
                    '1400632b768d107b661c5a7b470dd3977d22db08a0f59277d8882ff34bfe7872'
                    'ec54ee146738f47f094b3ea5bbbf81e77ddf0230b4870ed28ab8a64ba95e2004',
    'thirteen_beats': '7f2ee7bea80fe685dbf1c72222143de66197d2ef0b0817b8b0850fee7000f99d'
                      '989018c5955f6d5f06df78aed8febea8b7f77df5c474048d41042473adb3ce86'
                      '4a5055912e30c10750e491c280ea84b8f6bb375544c6d11333df9b5a6a4ac4a6'
                      'bbdf64cb9fe69c009484e906509fdbf5c84d71e63c0490a92a5b5f5bc81d2d62'
                      'b5b4c67efb16c26ea7ec45553ccaf8f675515fe089ca481e03759d84d4e3b3fe'
                      'cbc947e2cd703eaa950a90b9685976e43fadbc4d3fc8f61a6d41e133e347df30'
                      '927c1ec7d11db3dcadfdc7da95e3e90085650486ab241a7e32d2a72726db5505'
                      'e1a354908070f5b980b1ebf224360e1e',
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
