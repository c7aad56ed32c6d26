#!/usr/bin/env python3
"""Pin order of the block's edges"""

import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")

# Orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, 1, 1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, -1, -1, 0),
}


def read_pins(path):
    units = None
    die = None
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside and words[0] == "UNITS":
                units = float(words[3])
            elif not inside and words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif not inside and words[0] == "PINS":
                inside = True
            elif inside and words[:2] == ["END", "PINS"]:
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not inside:
        sys.exit(f"pin_order: {path} has no UNITS, DIEAREA or PINS section")
    statements = [statement.split() for statement in " ".join(text).split(";")]
    return units, die, [statement for statement in statements if statement]


def parse_pin(tokens):
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    index = 2
    port = None

    def shapes():
        nonlocal port
        if port is None:
            port = {"shapes": [], "origin": None, "orient": "N"}
            pin["ports"].append(port)
        return port

    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token != "+":
            index += 1
            continue
        if following == "DIRECTION":
            pin["direction"] = tokens[index + 2].lower()
            index += 3
        elif following == "USE":
            pin["use"] = tokens[index + 2]
            index += 3
        elif following == "PORT":
            port = None
            shapes()
            index += 2
        elif following in ("LAYER", "POLYGON"):
            layer = tokens[index + 2]
            index += 3
            points = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] == "(":
                    points.append((float(tokens[index + 1]), float(tokens[index + 2])))
                    index += 4
                else:
                    index += 1
            shapes()["shapes"].append((layer, points))
        elif following in ("PLACED", "FIXED", "COVER"):
            shapes()["origin"] = (float(tokens[index + 3]), float(tokens[index + 4]))
            shapes()["orient"] = tokens[index + 6]
            index += 7
        else:
            index += 2
    return pin


def pin_boxes(pin):
    boxes = []
    for port in pin["ports"]:
        if port["origin"] is None:
            sys.exit(f"pin_order: port {pin['name']} is not placed")
        a, b, c, d = ORIENTATIONS[port["orient"]]
        origin_x, origin_y = port["origin"]
        for layer, points in port["shapes"]:
            moved = [(origin_x + a * x + b * y, origin_y + c * x + d * y) for x, y in points]
            xs = [x for x, _ in moved]
            ys = [y for _, y in moved]
            boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not boxes:
        sys.exit(f"pin_order: port {pin['name']} has no shape")
    return boxes


def edge_of(box, die):
    left, bottom, right, top = box
    touches = {
        "west": left <= die[0],
        "south": bottom <= die[1],
        "east": right >= die[2],
        "north": top >= die[3],
    }
    found = [edge for edge in EDGES if touches[edge]]
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Write the order of the signal ports along each edge of a DEF's die.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--out", required=True, help="pin-order file to write")
    args = parser.parse_args()

    print(f"pin_order: reading {args.def_file}")
    units, die, statements = read_pins(args.def_file)
    pins = [parse_pin(tokens) for tokens in statements if tokens[0] == "-"]
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    print(f"pin_order: {len(pins)} ports, {len(signals)} of them signals")

    # Sort each signal port onto its edge
    rows = {edge: [] for edge in EDGES}
    for pin in signals:
        boxes = pin_boxes(pin)
        edges = {edge_of(box, die) for _, box in boxes}
        if len(edges) != 1 or None in edges:
            sys.exit(f"pin_order: port {pin['name']} does not sit on exactly one edge of the die")
        edge = edges.pop()
        layer, box = boxes[0]
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        width = box[3] - box[1] if edge in ("west", "east") else box[2] - box[0]
        rows[edge].append((along, pin["name"], pin["direction"], layer, width, box))

    # Write the edges in order
    scale = 1.0 / units
    with open(args.out, "w") as out:
        out.write("# ldm_top pin order\n")
        out.write(f"# Die {(die[2] - die[0]) * scale:.3f} x {(die[3] - die[1]) * scale:.3f} um, "
                  "positions in um from its south-west corner.\n")
        out.write("# West and east ports are listed from south to north, south and north ports from west to east.\n")
        out.write("# The position is the center of the pin along its edge, the width its extent along the edge.\n")
        out.write("# edge order port direction layer position width x1 y1 x2 y2\n")
        for edge in EDGES:
            for order, (along, name, direction, layer, width, box) in enumerate(sorted(rows[edge])):
                corners = " ".join(f"{value * scale:.3f}" for value in box)
                out.write(f"{edge} {order} {name} {direction} {layer} {along * scale:.3f} {width * scale:.3f} {corners}\n")
    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES)
    print(f"pin_order: wrote {args.out} ({counts})")


if __name__ == "__main__":
    main()
