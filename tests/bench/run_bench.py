#!/usr/bin/env python3
# Bench runs from the design description
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def pick_runs(runs, wanted):
    if not wanted:
        return list(enumerate(runs, 1))
    numbered = list(enumerate(runs, 1))
    tiers = [
        [(n, r) for n, r in numbered if run_name(r) == wanted],
        [(n, r) for n, r in numbered if wanted.isdigit() and n == int(wanted)],
        [(n, r) for n, r in numbered if f"+test={wanted}" in r.split()],
        [(n, r) for n, r in numbered if wanted in run_name(r)],
    ]
    for tier in tiers:
        if tier:
            return tier
    return []


def judge(returncode, text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")
                or line.startswith("%Fatal") or "Assertion failed" in line]
    if failures:
        return False, failures[0]
    if returncode != 0:
        return False, f"exit code {returncode}" + (f", last line: {lines[-1]}" if lines else "")
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False, "last line is not BENCH PASS: " + (lines[-1] if lines else "(no output)")
    return True, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--extra", default="")
    parser.add_argument("--timeout", type=float, default=300.0)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    chosen = pick_runs(runs, args.run)
    if not chosen:
        print(f"no bench run matches '{args.run}'")
        print("0 passed, 1 failed")
        return 1

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    # Run each entry with the clock period last
    for number, plusargs in chosen:
        name = run_name(plusargs)
        command = [args.binary] + plusargs.split() + args.extra.split() + [f"+period_ns={period}"]
        # Keep the file name inside the file system's 255-byte limit
        log = logs / f"{number:02d}.{name[:160]}.log"
        print(f"run {number} of {len(runs)}: {' '.join(command[1:])}", flush=True)
        start = time.monotonic()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    errors="replace", timeout=args.timeout)
            text = result.stdout
            good, reason = judge(result.returncode, text)
        except subprocess.TimeoutExpired as expired:
            text = expired.stdout or ""
            if isinstance(text, bytes):
                text = text.decode(errors="replace")
            good, reason = False, f"killed after {args.timeout:.0f} s"
        seconds = time.monotonic() - start
        log.write_text(f"# {' '.join(command)}\n" + text)

        # Report the verdict and the figures
        for line in text.splitlines():
            if line.startswith("FIGURE "):
                print(f"    {line}")
        if good:
            passed += 1
            print(f"  PASS {name} ({seconds:.1f} s)", flush=True)
        else:
            failed += 1
            print(f"  FAIL {name} ({seconds:.1f} s): {reason}", flush=True)
            print(f"       log {log}", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
