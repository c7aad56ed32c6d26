#!/usr/bin/env python3
# Verdict of a partial sign-off run
import argparse
import json
import sys

# A check is open when every item that failed stands in signoff/pending.
ACCEPTED = {"pass", "open"}
FIGURES = ("setup_slack_ns", "hold_slack_ns", "router_violations")


def main():
    parser = argparse.ArgumentParser(description="fail unless every named check of a sign-off run passed or is open")
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("checks", help="checks that the run was given with --only, with commas between them")
    args = parser.parse_args()
    checks = [name for name in args.checks.split(",") if name]

    print(f"signoff_verdict: reading {args.report}")
    if not checks:
        print("FAIL  sign-off verdict: no check named")
        return 1
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        results = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL  sign-off verdict: cannot read the report ({error})")
        return 1

    # Take each check's status as the command wrote it
    failed = []
    for name in checks:
        entry = results.get(name) if isinstance(results, dict) else None
        status = entry.get("status") if isinstance(entry, dict) else None
        if status is None:
            print(f"FAIL  {name}: not in the report")
            failed.append(name)
            continue
        notes = "; ".join(entry.get("notes", []))
        print(f"{'PASS' if status in ACCEPTED else 'FAIL'}  {name}: {status}" + (f" ({notes})" if notes else ""))
        if status not in ACCEPTED:
            failed.append(name)
            for item in entry.get("items", []):
                if item.get("status") != "pass" and "pending" not in item:
                    print(f"      {item.get('status')} {item.get('name')}: {item.get('text')}")

    # Print the figures that CI follows
    figures = report.get("figures", {})
    for figure in FIGURES:
        if figure in figures:
            print(f"FIGURE {figure} {figures[figure]}")

    if verdict not in ("PASS", "OPEN", "PARTIAL"):
        print(f"FAIL  sign-off verdict: {verdict}")
        return 1
    if failed:
        print(f"FAIL  sign-off verdict: {verdict}, with {', '.join(failed)} neither passed nor open")
        return 1
    print(f"PASS  sign-off verdict: {verdict}, and {', '.join(checks)} passed or open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
