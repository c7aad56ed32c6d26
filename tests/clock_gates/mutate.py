#!/usr/bin/env python3
"""Copies of the design with one clock gating fault, for the check's self-test"""

import argparse
import re
import shutil
import sys
from pathlib import Path

# Survivors of the sign-off mutant run, each as one textual change that must match exactly once.
# Survivor 7 of the release 1.4 draw is the one numbered 4 in release 1.3's.
RTL_MUTANTS = {
    "survivor20": {
        "note": "test enable of lane 1's gate stuck at 1",
        "edit_file": "rtl/ldm_clock_reset.sv",
        "pattern": r"(ldm_clock_gate u_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\(enable_lane\[lane\]\),\s*"
                   r"\.test_enable\s*\()test_mode(\))",
        "replace": r"\g<1>lane == 1 ? 1'b1 : test_mode\g<2>",
    },
    "survivor7": {
        "note": "ord_valid_q stuck at 1 in the hit order's idle flag",
        "edit_file": "rtl/ldm_hit_order.sv",
        "pattern": r"(assign idle = [^;]*?)!ord_valid_q",
        "replace": r"\g<1>!1'b1",
    },
}

# The same fault as survivor 20 in a netlist: the SE pin of lane 1's gate tied high
NETLIST_MUTANTS = {
    "survivor20": {
        "note": "SE pin of lane 1's gate tied to 1",
        "pattern": r"(\\u_clock_reset\.g_lane\[1\]\.u_gate\.u_icg\s*\([^;]*?\.SE\()[^)]*(\))",
        "replace": r"\g<1>1'b1\g<2>",
    },
}


def edit(text, mutant, where):
    changed, count = re.subn(mutant["pattern"], mutant["replace"], text, flags=re.S)
    if count != 1:
        print(f"FAIL  mutant: the change matches {count} places in {where}, not one")
        sys.exit(1)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", help=", ".join(sorted(set(RTL_MUTANTS) | set(NETLIST_MUTANTS))))
    parser.add_argument("--out", required=True, help="folder of the RTL copy, or the netlist copy's file")
    parser.add_argument("--netlist", help="netlist to copy, instead of the RTL")
    parser.add_argument("files", nargs="*", help="RTL files to copy")
    args = parser.parse_intermixed_args()

    if args.netlist:
        mutant = NETLIST_MUTANTS.get(args.mutant)
        if mutant is None:
            parser.error(f"no netlist mutant {args.mutant}")
        text = edit(Path(args.netlist).read_text(), mutant, args.netlist)
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        print(f"mutant {args.mutant} ({mutant['note']}) written to {args.out}")
        return

    mutant = RTL_MUTANTS.get(args.mutant)
    if mutant is None:
        parser.error(f"no RTL mutant {args.mutant}")
    if mutant["edit_file"] not in args.files:
        parser.error(f"{mutant['edit_file']} is not among the files")
    out = Path(args.out)
    for name in args.files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if name == mutant["edit_file"]:
            target.write_text(edit(Path(name).read_text(), mutant, name))
        elif not target.exists() or target.read_bytes() != Path(name).read_bytes():
            shutil.copyfile(name, target)
    print(f"mutant {args.mutant} ({mutant['note']}) in a copy of the RTL under {out}")


if __name__ == "__main__":
    main()
