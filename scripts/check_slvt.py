#!/usr/bin/env python3
# SLVT share of a netlist
import argparse
import re
import sys
from collections import Counter

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "tri", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "timescale"}
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class ParseError(Exception):
    pass


def verilog_masters(path):
    """Master of every instance in a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`\w+[^\n]*", " ", text)
    masters = []
    modules = 0
    instance = re.compile(r"^(\w+)\s+(#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in KEYWORDS:
            modules += head == "module"
            continue
        match = instance.match(statement)
        if not match:
            raise ParseError(f"cannot read the statement '{statement[:80]}'")
        masters.append(match.group(1))
    if modules != 1:
        raise ParseError(f"expected one flat module, found {modules}")
    return masters


def def_masters(path):
    """Master of every component in a DEF."""
    masters = []
    declared = None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            declared = int(words[1])
            inside = True
        elif inside and words[0] == "END":
            break
        elif inside and words[0] == "-":
            if len(words) < 3:
                raise ParseError(f"cannot read the component line '{line.strip()}'")
            masters.append(words[2])
    if declared is None:
        raise ParseError("no COMPONENTS section")
    if declared != len(masters):
        raise ParseError(f"COMPONENTS declares {declared} components, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("netlist", help="structural Verilog (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"check_slvt: reading {args.netlist}")
    try:
        masters = def_masters(args.netlist) if args.netlist.endswith(".def") else verilog_masters(args.netlist)
    except (OSError, ParseError, ValueError) as error:
        print(f"FAIL  SLVT share: {error}")
        return 1

    flavors = Counter()
    physical = 0
    macros = Counter()
    for master in masters:
        match = FLAVOR.search(master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            flavors[match.group(1)] += 1
        else:
            macros[master] += 1
    cells = sum(flavors.values())
    if cells == 0:
        print("FAIL  SLVT share: no standard cell found")
        return 1

    # Count logic cells only
    # Taps, fillers and decaps are physical cells without a threshold choice, and macros have
    # no flavour, so both are left out of the share.
    for flavor in ("R", "L", "SL"):
        print(f"check_slvt: {FLAVOR_NAMES[flavor]:5s} {flavors[flavor]:8d}  {100.0 * flavors[flavor] / cells:5.1f}%")
    print(f"check_slvt: {cells} standard cells counted, {physical} taps, fillers and decaps and "
          f"{sum(macros.values())} macros ({', '.join(f'{n} {m}' for m, n in sorted(macros.items()))}) left out")
    share = 100.0 * flavors["SL"] / cells
    ok = share <= args.limit
    print(f"{'PASS' if ok else 'FAIL'}  SLVT share: {share:.2f}% of {cells} cells, limit {args.limit:.0f}%")
    print(f"FIGURE slvt_pct {share:.2f}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
