#!/usr/bin/env python3
# Static IR drop at the sensor's supply pins
import argparse
import csv
import math
import os
import sys
import tomllib

SUPPLIES = ("VDD", "VSS")


class CheckError(Exception):
    pass


def read_straps(path, layer):
    """Core box and the vertical stripes of each supply net on a layer, in um."""
    units = None
    core = None
    straps = {net: [] for net in SUPPLIES}
    sensor = None
    net = None
    section = None
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif words[0] in ("SPECIALNETS", "COMPONENTS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] == "pvt_sensor":
                sensor = words[1].replace("\\", "")
            elif section == "SPECIALNETS" and words[0] == "-":
                net = words[1] if words[1] in SUPPLIES else None
            elif section == "SPECIALNETS" and net and layer in words and "STRIPE" in words:
                at = words.index(layer)
                points = [index for index, word in enumerate(words) if word == "("]
                if len(points) != 2:
                    continue
                x1, y1 = (int(words[points[0] + 1]), int(words[points[0] + 2]))
                x2 = x1 if words[points[1] + 1] == "*" else int(words[points[1] + 1])
                y2 = y1 if words[points[1] + 2] == "*" else int(words[points[1] + 2])
                if x1 == x2 and at < points[0]:
                    straps[net].append((x1, min(y1, y2), max(y1, y2)))
    if units is None or not rows:
        raise CheckError(f"{path} has no UNITS or no rows")
    core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[0] + r[2] for r in rows) / units, max(r[1] for r in rows) / units + 0.27)
    for net in SUPPLIES:
        if not straps[net]:
            raise CheckError(f"{path} has no {layer} stripe of {net}")
        straps[net] = sorted((x / units, low / units, high / units) for x, low, high in straps[net])
    return core, straps, sensor


def landing_points(core, straps, pitch, layer):
    """Where the top's straps, one net every pitch and the nets alternating, cross each strap."""
    points = {}
    for index, net in enumerate(SUPPLIES):
        first = core[1] + pitch * (1 + 2 * index) / 4
        rows = []
        y = first
        while y < core[3]:
            rows.append(y)
            y += pitch
        points[net] = [[layer, round(x, 3), round(y, 3)] for x, low, high in straps[net] for y in rows if low <= y <= high]
    return points


def configured_sources(path):
    if not path:
        return {}
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    return config.get("power", {}).get("sources", {})


def same_points(given, wanted):
    if len(given) != len(wanted):
        return False
    key = lambda point: (point[0], round(float(point[1]), 2), round(float(point[2]), 2))
    return sorted(map(key, given)) == sorted(map(key, wanted))


def pin_voltages(path, sensor):
    """Voltages of the sensor's supply pins, and the lowest and highest voltage of the file."""
    found = []
    lowest = None
    highest = None
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path} line {number}: cannot read the voltage") from None
            lowest = volts if lowest is None else min(lowest, volts)
            highest = volts if highest is None else max(highest, volts)
            if row.get("Instance", "").replace("\\", "") == sensor:
                found.append((volts, row.get("Terminal"), float(row["X location"]), float(row["Y location"])))
    if highest is None:
        raise CheckError(f"{path} holds no voltage")
    return found, lowest, highest


def main():
    parser = argparse.ArgumentParser(description="IR drop at the sensor's supply pins from the sign-off voltage files")
    parser.add_argument("--def", dest="def_path", required=True, help="layout that the IR run read")
    parser.add_argument("--ir", help="the sign-off run's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--config", help="sign-off configuration of that run, whose power.sources are checked")
    parser.add_argument("--pitch", type=float, default=43.2, help="pitch of the top's M8 straps of one net, um")
    parser.add_argument("--layer", default="M7", help="layer of the block's supply straps")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the IR run's corner, V")
    parser.add_argument("--limit", type=float, default=2.0, help="largest drop at the sensor's pins, % of the supply")
    parser.add_argument("--sources", action="store_true", help="print the power.sources that the IR run must use, and stop")
    args = parser.parse_args()

    failed = 0
    try:
        print(f"check_sensor_ir: reading {args.def_path}")
        core, straps, sensor = read_straps(args.def_path, args.layer)
        wanted = landing_points(core, straps, args.pitch, args.layer)
        if args.sources:
            print("[power]")
            for net in SUPPLIES:
                print(f"sources.{net} = [{', '.join(f'[{chr(34)}{p[0]}{chr(34)}, {p[1]}, {p[2]}]' for p in wanted[net])}]")
            return 0

        # Feed points of the run
        given = configured_sources(args.config)
        for net in SUPPLIES:
            ok = same_points(given.get(net, []), wanted[net])
            detail = (f"{len(wanted[net])} points where the top's {net} straps, {args.pitch} um apart, cross the "
                      f"{len(straps[net])} {args.layer} straps")
            if not ok:
                detail += (f", but {args.config} gives {len(given.get(net, []))}; print the list with --sources")
                failed += 1
            print(f"{'PASS' if ok else 'FAIL'}  {net} sources: {detail}")

        # Drop at the pins
        if sensor is None:
            raise CheckError(f"no pvt_sensor in {args.def_path}")
        if not args.ir:
            raise CheckError("no ir folder given")
        worst = 0.0
        for net in SUPPLIES:
            path = os.path.join(args.ir, f"{net}.voltage.csv")
            print(f"check_sensor_ir: reading {path}")
            found, lowest, highest = pin_voltages(path, sensor)
            if not found:
                raise CheckError(f"{path} has no voltage at the pins of {sensor}")
            if net == "VDD":
                volts, terminal, x, y = min(found)
                drop = args.supply - volts
                block = args.supply - lowest
            else:
                volts, terminal, x, y = max(found)
                drop = volts
                block = highest
            share = 100.0 * drop / args.supply
            worst = max(worst, share)
            ok = share <= args.limit
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'}  {net} at the sensor: {1e3 * drop:.2f} mV ({share:.2f}% of {args.supply} V) "
                  f"at {terminal} ({x:.2f}, {y:.2f}) um over {len(found)} pin nodes, limit {args.limit}%; "
                  f"worst of the block {1e3 * block:.2f} mV")
        print(f"FIGURE sensor_ir_drop_pct {worst:.3f}")
    except (OSError, CheckError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  sensor IR drop: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
