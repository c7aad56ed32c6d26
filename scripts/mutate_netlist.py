#!/usr/bin/env python3
# Netlist copy with one gate changed
import argparse
import re
import sys


def instance_pattern(master):
    return re.compile(r"^(\s*)" + re.escape(master) + r"(\s+)(\\\S+|\S+)(\s*\()(.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--master", required=True, help="cell whose first instance is changed")
    parser.add_argument("--replace", help="other cell with the same pins, put in its place")
    parser.add_argument("--swap", nargs=2, metavar="PIN", help="two input pins whose nets trade places")
    args = parser.parse_args()
    if bool(args.replace) == bool(args.swap):
        sys.exit("give exactly one of --replace and --swap")

    text = open(args.netlist).read()
    match = instance_pattern(args.master).search(text)
    if not match:
        sys.exit(f"no instance of {args.master}")
    indent, space, name, opening, pins = match.groups()

    # Change the master, or trade the nets of two pins
    if args.replace:
        changed = f"{indent}{args.replace}{space}{name}{opening}{pins});"
        print(f"{name}: {args.master} replaced by {args.replace}")
    else:
        nets = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins))
        first, second = args.swap
        for pin in (first, second):
            if pin not in nets:
                sys.exit(f"{name} has no pin {pin}")
        if nets[first].strip() == nets[second].strip():
            sys.exit(f"{name}: pins {first} and {second} share a net")
        swapped = re.sub(r"\.(\w+)(\s*)\(([^()]*)\)",
                         lambda m: f".{m.group(1)}{m.group(2)}({nets[second] if m.group(1) == first else nets[first] if m.group(1) == second else m.group(3)})",
                         pins)
        changed = f"{indent}{args.master}{space}{name}{opening}{swapped});"
        print(f"{name} ({args.master}): nets of {first} and {second} swapped")

    open(args.output, "w").write(text[:match.start()] + changed + text[match.end():])


if __name__ == "__main__":
    main()
