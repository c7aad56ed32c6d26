#!/usr/bin/env python3
# Broken-chain netlist for the scan test's failure run
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one scan flop's SI moved to its D net")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list of the stitching step")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    # Pick the middle flop of the chain
    flops = []
    for line in open(args.chains):
        words = line.split()
        if len(words) == 5 and not line.startswith("#") and int(words[0]) == args.chain and words[2] == "flop":
            flops.append((int(words[1]), words[3]))
    if not flops:
        print(f"break_chain: chain {args.chain} not in {args.chains}")
        return 1
    flops.sort()
    victim = flops[len(flops) // 2][1]

    # Find its instance, which may carry an escaped name
    text = open(args.netlist).read()
    escaped = re.escape("\\" + victim) + r"\s" if not re.fullmatch(r"[A-Za-z_]\w*", victim) else re.escape(victim) + r"\s"
    match = re.search(r"\n\s*SDFH\w+\s+" + escaped + r"[^;]*;", text)
    if not match:
        print(f"break_chain: no scan flop {victim} in {args.netlist}")
        return 1
    cell = match.group(0)
    data = re.search(r"\.D\(([^)]*)\)", cell)
    scan = re.search(r"\.SI\(([^)]*)\)", cell)
    if not data or not scan:
        print(f"break_chain: {victim} has no D or SI connection")
        return 1
    broken = cell[:scan.start(1)] + data.group(1) + cell[scan.end(1):]
    open(args.output, "w").write(text[:match.start()] + broken + text[match.end():])
    print(f"break_chain: chain {args.chain}, flop {victim}: SI moved from {scan.group(1)} to its D net {data.group(1)}")
    print(f"break_chain: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
