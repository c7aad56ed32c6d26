#!/usr/bin/env python3
"""Testbench runs with the clock gate monitor bound in, judged by its report"""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

RUNS = ["+test=idle +cases=idle", "+test=workload +cases=workload"]
UNIT_LINE = re.compile(r"^GATES unit (\S+): last edge (\d+) cycles after an idle event, bound (-?\d+), "
                       r"reached in (\d+) stretches, (\d+) edges over, (\d+) edges in the run$")
STRETCH_LINE = re.compile(r"^GATES (\d+) idle stretches \((\d+) not judged\)")


def read_log(text):
    """The bench verdict and the monitor's report of one run"""
    lines = text.splitlines()
    report = {
        "bench": "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines),
        "verdict": next((line.split()[1] for line in reversed(lines) if re.match(r"^GATES (PASS|FAIL)$", line)), None),
        "units": {},
        "stretches": 0,
        "judged": 0,
        "failing": set(),
    }
    for line in lines:
        match = UNIT_LINE.match(line)
        if match:
            name, worst, bound, reached, over, edges = match.groups()
            report["units"][name] = {"worst": int(worst), "bound": int(bound), "reached": int(reached),
                                     "over": int(over), "edges": int(edges)}
        match = STRETCH_LINE.match(line)
        if match:
            report["stretches"] = int(match.group(1))
            report["judged"] = int(match.group(1)) - int(match.group(2))
        match = re.match(r"^GATES FAIL cycle \d+: the (\S+) (clock|gate)", line)
        if match:
            report["failing"].add(match.group(1))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--command", required=True, help="simulation command; each run's plusargs are added")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--run", action="append", help="plusargs of a run (default: the idle case and the workload)")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect-fail", help="self-test: the comma-separated units that every run must fail on, "
                        "and no other")
    args = parser.parse_args()

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    runs = args.run or RUNS
    expected = set(args.expect_fail.split(",")) if args.expect_fail else None
    passed = 0
    failed = 0
    reached = {}

    for index, run in enumerate(runs):
        name = re.sub(r"[^\w=,]+", "_", run.replace("+", "")).strip("_")
        log = logs / f"{name}.log"
        print(f"clock gates, {args.view}: run {run}, log in {log}", flush=True)
        start = time.time()
        try:
            with open(log, "w") as handle:
                status = subprocess.run(shlex.split(args.command) + shlex.split(run), stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
        seconds = time.time() - start
        report = read_log(log.read_text(errors="replace"))

        for unit, figures in report["units"].items():
            print(f"  {unit:7s} last edge {figures['worst']:3d} cycles after an idle event, bound {figures['bound']}, "
                  f"reached in {figures['reached']} stretches, {figures['over']} edges over")
            reached[unit] = reached.get(unit, 0) + figures["reached"]

        # judge the run
        problems = []
        if status is None:
            problems.append(f"timed out after {args.timeout} s")
        if not report["bench"]:
            problems.append("no BENCH PASS")
        if report["verdict"] is None:
            problems.append("no report from the monitor")
        elif len(report["units"]) < 2:
            problems.append("the monitor reported no units")
        if report["judged"] == 0:
            problems.append("no idle stretch to judge")
        if expected is None:
            if report["verdict"] == "FAIL":
                problems.append("gates failing: " + ", ".join(sorted(report["failing"])))
            elif status not in (0, None):
                problems.append(f"exit status {status}")
        else:
            if report["verdict"] != "FAIL":
                problems.append("the monitor passed")
            elif report["failing"] != expected:
                problems.append("failing units " + ", ".join(sorted(report["failing"])) + ", expected "
                                + ", ".join(sorted(expected)))

        verdict = "FAIL" if problems else "PASS"
        what = "fails on " + ", ".join(sorted(expected)) if expected else "gates within their bounds"
        print(f"{verdict}  {args.view} {run}: {what if not problems else '; '.join(problems)}, {seconds:.1f} s",
              flush=True)
        if problems:
            failed += 1
        else:
            passed += 1

    # every bound must be reached exactly in some run, or a bound one cycle short would pass
    if expected is None:
        short = sorted(unit for unit, count in reached.items() if count == 0)
        if short or not reached:
            print(f"FAIL  {args.view}: no run reaches the bound of " + (", ".join(short) or "any unit"))
            failed += 1
        else:
            print(f"PASS  {args.view}: every unit's bound reached in a run")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
