#!/usr/bin/env python3
# Netlist copy with the scan chains' lockup latches made buffers
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^([ \t]*)(\w+)(\s+)(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--latch", default="DLLx1_ASAP7_75t_R")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Index every pin by net
    masters = {}
    pins = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        name = match.group(4)
        masters[name] = match.group(2)
        pins[name] = dict(PIN.findall(match.group(5)))
        for pin, net in pins[name].items():
            loads[net].append((name, pin))

    # Follow each latch output through buffers and inverters to its loads
    latches = [name for name, master in masters.items() if master == args.latch]
    scan_inputs = 0
    for latch in latches:
        pending = [(pins[latch].get("Q"), latch)]
        while pending:
            net, driver = pending.pop()
            if not net or not pins[latch].get("D"):
                sys.exit(f"{latch}: D or Q unconnected")
            for name, pin in loads[net]:
                if name == driver:
                    continue
                if re.match(r"(BUF|HB|INV)", masters[name]) and pin == "A":
                    pending.append((pins[name].get("Y"), name))
                elif pin == "SI" and re.match(r"SDF", masters[name]):
                    scan_inputs += 1
                else:
                    sys.exit(f"{latch} reaches pin {pin} of {name}, not only scan inputs")
    print(f"{len(latches)} lockup latches reach {scan_inputs} scan inputs and nothing else")

    # Put a buffer in place of each latch
    def to_buffer(match):
        name = match.group(4)
        if masters.get(name) != args.latch:
            return match.group(0)
        return f"{match.group(1)}{args.buffer}{match.group(3)}{name} (.A({pins[name]['D']}),\n    .Y({pins[name]['Q']}));"

    open(args.output, "w").write(INSTANCE.sub(to_buffer, text))


if __name__ == "__main__":
    main()
