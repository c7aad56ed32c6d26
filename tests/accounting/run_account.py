#!/usr/bin/env python3
# Lost-rate accounting runs
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

RUNS = [
    ("workload", "+test=workload +cases=workload"),
    ("edits_1024", "+test=cases +cases=edits_1024"),
    ("four_copies", "+test=cases +cases=four_copies"),
]

CAUSE_ROWS = ["history guard", "lane queue", "rider list", "order", "sampler", "job start", "unclaimed", "all held"]


def parse(text):
    jobs = []
    for line in text.splitlines():
        if not line.startswith("account: "):
            continue
        body = line[len("account: "):]
        heading = re.match(r"match job (\d+): (\d+) cycles .*?, (\d+) beats accepted \((\d+) bytes, ([\d.]+) bytes per cycle\), "
                           r"(\d+) held, (\d+) without", body)
        if heading:
            jobs.append({"job": int(heading[1]), "cycles": int(heading[2]), "beats": int(heading[3]),
                         "bytes": int(heading[4]), "rate": heading[5], "held": int(heading[6]),
                         "idle": int(heading[7]), "causes": [], "leaves": [], "lanes": [], "overlap": None})
            continue
        if not jobs:
            continue
        job = jobs[-1]
        fields = re.split(r"\s{2,}", body.strip())
        if fields[0] in CAUSE_ROWS and len(fields) == 4:
            job["causes"].append(fields)
        elif body.startswith("detail ") and not body.startswith("detail leaf"):
            job["leaves"].append(re.split(r"\s{2,}", body[len("detail "):].strip()))
        elif body.startswith("lanes "):
            job["lanes"].append(body[len("lanes "):].split())
        elif "had a history-guard hold" in body:
            job["overlap"] = int(body.split()[0])
    return jobs


def judge(returncode, text, blind):
    lines = text.splitlines()
    if blind:
        if returncode != 0 and any("held cycles that no cause claims" in line for line in lines):
            return True, "held cycles left unclaimed, run stopped"
        return False, "the run did not stop on unclaimed held cycles"
    failures = [line for line in lines if "FAIL" in line or line.startswith("%Error") or line.startswith("%Fatal")
                or "%Fatal" in line]
    if failures:
        return False, failures[0]
    if returncode != 0:
        return False, f"exit code {returncode}"
    if "BENCH PASS" not in lines:
        return False, "no BENCH PASS"
    if not any(line.startswith("account: PASS") for line in lines):
        return False, "no accounting verdict"
    if not any("agree with the testbench" in line for line in lines):
        return False, "windows not checked against the testbench"
    return True, ""


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    return "\n".join(lines)


def describe(name, plusargs, job):
    parts = [f"## {name}", "",
             f"Run `{plusargs}`, match job {job['job']}: {job['cycles']} cycles from its first beat to its last, "
             f"{job['beats']} beats ({job['bytes']} bytes) accepted, {job['rate']} bytes per cycle, "
             f"{job['held']} cycles held.", ""]
    parts.append(table(["Cause", "Cycles", "Share of the match job's cycles", "Bytes per cycle lost"], job["causes"]))
    parts += ["", f"Held cycles with a history-guard hold and a full sampler ring at once: {job['overlap']}.", ""]
    parts.append(table(["Leaf", "Cycles", "Share"], job["leaves"]))
    parts.append("")
    if job["lanes"]:
        parts.append(table(job["lanes"][0], job["lanes"][1:]))
        parts.append("")
    return parts


def source_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "tests/accounting"],
                                 capture_output=True, text=True).stdout.strip()
    except OSError:
        return "source state unknown"
    return f"commit {commit}" + (", with local changes in rtl, tb or tests/accounting" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--report", default="")
    parser.add_argument("--latency", type=int, default=128)
    parser.add_argument("--blind", default="")
    parser.add_argument("--timeout", type=float, default=300.0)
    args = parser.parse_args()

    period = json.loads(Path(args.design).read_text())["clocks"][0]["period_ns"]
    runs = RUNS[:1] if args.blind else RUNS
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    report = ["# Lost rate of the match jobs", "",
              f"RTL simulation of {source_state()}, NoC latency {args.latency} cycles. "
              "A held cycle is one inside the match job's window with `in_tvalid` high and `in_tready` low. "
              "Bytes per cycle lost is 16 times the share, and the causes add up to 16 less the accepted beats "
              "over the window, which differs from the bench figure by the short last beat alone.", ""]

    # Run each case with the accounting bound in
    for number, (name, plusargs) in enumerate(runs, 1):
        extra = [f"+account_blind={args.blind}"] if args.blind else []
        command = [args.binary] + plusargs.split() + [f"+noc_latency={args.latency}", f"+period_ns={period}"] + extra
        log = logs / f"{name}.log"
        print(f"account run {number} of {len(runs)}: {' '.join(command[1:])}", flush=True)
        start = time.monotonic()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    errors="replace", timeout=args.timeout)
            text = result.stdout
            good, reason = judge(result.returncode, text, args.blind)
        except subprocess.TimeoutExpired as expired:
            text = expired.stdout or ""
            if isinstance(text, bytes):
                text = text.decode(errors="replace")
            good, reason = False, f"timed out after {args.timeout:.0f} s"
        except OSError as error:
            text = ""
            good, reason = False, f"cannot run the bench: {error}"
        log.write_text(text)
        for line in text.splitlines():
            if line.startswith("account: ") and not line.startswith("account: unclaimed held"):
                print("  " + line[len("account: "):])
        seconds = time.monotonic() - start
        jobs = parse(text)
        if good and not args.blind and len(jobs) != 1:
            good, reason = False, f"{len(jobs)} match jobs accounted, one expected"
        if good:
            passed += 1
            print(f"PASS  {name} ({seconds:.1f} s)" + (f": {reason}" if reason else ""), flush=True)
        else:
            failed += 1
            print(f"FAIL  {name} ({seconds:.1f} s): {reason}, log in {log}", flush=True)
        for job in jobs:
            report += describe(name, plusargs, job)

    if args.report and not args.blind:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(report))
        print(f"tables written to {args.report}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
