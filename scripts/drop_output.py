#!/usr/bin/env python3
"""Turn output ports of a flat Verilog netlist into internal wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", default=[])
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        # drop the name from the module header
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit("no module header found")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"port {port} not in the module header")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]

        # declare it as a wire instead of an output
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(text):
            sys.exit(f"no output declaration of {port}")
        text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
        print(f"dropped output {port}")

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
