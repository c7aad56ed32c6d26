#!/usr/bin/env python3
"""Setup times of the full-adder case: model against flat timing"""

import argparse
import re
import sys

OPTIMISTIC_PS = 2.0


def model_setup(path):
    """First entry of each input's setup table, by port and edge."""
    with open(path) as handle:
        text = handle.read()
    figures = {}
    for match in re.finditer(r'pin\("(\w+)"\)\s*\{(.*?)\n    \}', text, re.S):
        port, body = match.groups()
        for timing in re.finditer(r"timing_type : setup_rising;(.*?)\n      \}", body, re.S):
            for edge in ("rise", "fall"):
                table = re.search(rf'{edge}_constraint\(\w+\) \{{\s*values\("([-\d.]+)', timing.group(1))
                if table:
                    figures[(port, edge)] = float(table.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    args = parser.parse_args()

    model = model_setup(args.model)
    worst = 0.0
    with open(args.flat) as handle:
        for line in handle:
            port, edge, flat = line.split()
            if (port, edge) not in model:
                print(f"writer case: {port} {edge} has no setup arc in the model")
                return 1
            optimism = float(flat) - model[(port, edge)]
            worst = max(worst, optimism)
            print(f"writer case: {port} {edge:4}  flat {float(flat):7.2f} ps  model {model[(port, edge)]:7.2f} ps"
                  f"  optimistic by {optimism:6.2f} ps")
    if worst > OPTIMISTIC_PS:
        print(f"writer case: the model is optimistic by up to {worst:.2f} ps, so the writer still drops an arc")
        return 1
    print("writer case: the model is within 2 ps of the flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
