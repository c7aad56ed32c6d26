#!/usr/bin/env python3
# Self-test of the random lookup bench

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RUN = ['bash', str(ROOT / 'tests/lookup/run.sh'), 'lookup-random']
LIMIT = 11

LINE = re.compile(r'job (\d+) position (\d+) beat \d+ bank (\d+) tag \d+ accepted \d+ request \+\d+ '
                  r'result (?:\+(\d+) (?:hit|miss)|none), (counted|excluded (\S+))')
FAILING = re.compile(r'^lookup: FAIL (job \d+ position \d+ .*) counted at (\d+) cycles', re.M)


def run(args, log):
    print(f'selftest: {" ".join(RUN[2:] + args)}', flush=True)
    result = subprocess.run(RUN + args, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def read_lookups(path):
    lookups = {}
    for line in path.read_text().splitlines():
        match = LINE.search(line)
        if match:
            job, position, bank, latency, verdict, cause = match.groups()
            lookups[(int(job), int(position))] = (int(bank), None if latency is None else int(latency),
                                                  cause or verdict)
    return lookups


def directed(out):
    """A repeated pattern's lookups to one bank are excluded after the first, a clean one counts."""
    code, text = run(['--set', 'selftest'], out / 'selftest-directed.log')
    if code != 0 or 'LOOKUP PASS' not in text:
        return False, 'the directed run did not pass'
    notes = (ROOT / 'build/lookup-random/selftest/notes.txt').read_text().split('\n')
    lookups = read_lookups(ROOT / 'build/lookup-random/selftest/lookups.log')
    pattern = [tuple(map(int, line.split()[1:])) for line in notes if line.startswith('pattern')]
    clean = [tuple(map(int, line.split()[1:])) for line in notes if line.startswith('clean')]
    problems = []
    late = 0
    for index, (job, position, bank) in enumerate(pattern):
        found = lookups.get((job, position))
        if found is None:
            problems.append(f'pattern lookup at {position} missing')
            continue
        _, latency, cause = found
        print(f'  pattern job {job} position {position} bank {bank}: latency {latency}, {cause}')
        if index == 0 and cause != 'counted':
            problems.append(f'the first pattern lookup ({position}) is not counted')
        if index > 0 and not cause.startswith('bank_') and not cause.startswith('same_'):
            problems.append(f'pattern lookup at {position} is {cause}, not a bank conflict')
        if index > 0 and latency is not None and latency > LIMIT:
            late += 1
    for job, position, bank in clean:
        found = lookups.get((job, position))
        print(f'  clean job {job} position {position} bank {bank}: {found}')
        if found is None or found[2] != 'counted' or found[1] is None or found[1] > LIMIT:
            problems.append(f'the clean lookup at {position} is not counted within {LIMIT} cycles')
    if late == 0:
        problems.append('no excluded pattern lookup was later than the limit')
    if problems:
        return False, '; '.join(problems)
    return True, f'{len(pattern) - 1} conflicted lookups excluded ({late} beyond {LIMIT} cycles), clean lookup counted'


def release_13(out):
    """The random run fails on the release 1.3 sampler and names the failing lookups."""
    code, text = run(['--release-1.3'], out / 'selftest-release-1.3.log')
    failing = FAILING.findall(text)
    for name, latency in failing[:5]:
        print(f'  failing: {name} at {latency} cycles')
    if code == 0 or 'LOOKUP FAIL' not in text:
        return False, 'the run on release 1.3 passed'
    if not failing:
        return False, 'the run on release 1.3 failed without naming a late lookup'
    others = [line for line in text.splitlines()
              if line.startswith('lookup: FAIL') and not FAILING.match(line + '\n')]
    if others:
        return False, f'the run on release 1.3 failed for another reason: {others[0]}'
    return True, f'{len(failing)} counted lookups over {LIMIT} cycles named'


def main():
    out = ROOT / 'build/lookup-random'
    passed = 0
    failed = 0
    for name, check in (('directed conflict and clean lookup', directed), ('release 1.3 sampler', release_13)):
        good, reason = check(out)
        print(f'{"PASS" if good else "FAIL"}  {name}: {reason}', flush=True)
        passed += good
        failed += not good
    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
