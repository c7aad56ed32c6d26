#!/usr/bin/env python3
# Router violations after detailed routing and the post-route ECO
import argparse
import re
import sys

START = re.compile(r"\[INFO DRT-0194\] Start detail routing\.")
COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
COMPLETE = re.compile(r"\[INFO DRT-0198\] Complete detail routing\.")
MARKER = re.compile(r"violation type: \S.*")
SOURCES = re.compile(r"\s+srcs:.*")
BOX = re.compile(r"\s+bbox = \(\s*-?[\d.]+,\s*-?[\d.]+\s*\) - \(\s*-?[\d.]+,\s*-?[\d.]+\s*\) on Layer \S+")


class ParseError(Exception):
    pass


def route_counts(path):
    """Final violation count of every detailed route in a stage log, in order.

    A route ends at its completion line, and its last count before that line is its final
    one. A reroute of no nets prints its count and completion without a start line.
    """
    counts = []
    open_route = False
    last = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        if START.search(line):
            open_route = True
        elif match := COUNT.search(line):
            open_route = True
            last = int(match.group(1))
        elif COMPLETE.search(line):
            if last is None:
                raise ParseError(f"line {number}: a detailed route ended without a violation count")
            counts.append(last)
            open_route = False
            last = None
    if open_route:
        raise ParseError("the last detailed route did not complete")
    return counts


def report_markers(path):
    """Violation markers of a router report, each with its type and layer."""
    markers = []
    expected = MARKER
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if MARKER.fullmatch(line) and expected in (MARKER, None):
            markers.append([line.split(":", 1)[1].strip(), None])
            expected = SOURCES
        elif expected is SOURCES and SOURCES.fullmatch(line):
            expected = BOX
        elif expected is BOX and BOX.fullmatch(line):
            markers[-1][1] = line.rsplit(None, 1)[1]
            expected = None
        else:
            raise ParseError(f"line {number}: cannot read '{line[:80]}'")
    if expected not in (MARKER, None):
        raise ParseError("the last marker is cut short")
    return markers


def main():
    parser = argparse.ArgumentParser(description="fail on router violations after the final route and the ECO reroute")
    parser.add_argument("--log", required=True, help="log of the detailed routing stage")
    parser.add_argument("--report", required=True, help="violation report of the last detailed route")
    args = parser.parse_args()

    print(f"check_route_drc: reading {args.log} and {args.report}")
    try:
        counts = route_counts(args.log)
        markers = report_markers(args.report)
    except (OSError, ParseError) as error:
        print(f"FAIL  router violations: {error}")
        return 1

    # The stage routes the whole design once, then the ECO routes its changed nets again
    if len(counts) < 2:
        print(f"FAIL  router violations: the log holds {len(counts)} completed detailed routes, "
              "expected the final route and at least one ECO reroute")
        return 1
    failed = False
    for index, count in enumerate(counts):
        name = "final detailed route" if index == 0 else f"ECO reroute {index}"
        print(f"{'PASS' if count == 0 else 'FAIL'}  router violations after the {name}: {count}")
        failed |= count > 0

    # The report belongs to the last reroute and must agree with its count
    kinds = {}
    for kind, layer in markers:
        kinds[f"{kind} on {layer}"] = kinds.get(f"{kind} on {layer}", 0) + 1
    for name, number in sorted(kinds.items()):
        print(f"      {number:6d}  {name}")
    print(f"{'PASS' if not markers else 'FAIL'}  router violations in the report: {len(markers)}")
    failed |= bool(markers)
    if len(markers) != counts[-1]:
        print(f"FAIL  router violations: the report holds {len(markers)} markers and the log's last route {counts[-1]}")
        failed = True

    print(f"FIGURE router_violations_route {counts[0]}")
    print(f"FIGURE router_violations_eco {counts[-1]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
