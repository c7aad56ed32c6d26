#!/usr/bin/env python3
"""Pin order of the block's edges"""

import argparse
import os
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


# One file a neighbour: name, shared edge, who sits there, port prefixes, abutting or not
NEIGHBOURS = (
    ("south_sw", "south", "the abutting match engine (short-window records)", ("sw_",), True),
    ("east_seq", "east", "the abutting entropy coder (sequences)", ("seq_",), True),
    ("west", "west", "the DMA engine (ingress), with the clock and reset", ("in_", "clk", "rst_n"), False),
    ("north", "north", "the NoC port (AXI4 read master) across a channel", ("m_axi_",), False),
    ("south_pm", "south", "the far power manager (sensor codes and the forwarded sensor clock)", ("pm_",), False),
    ("south_scan", "south", "the test access (scan chains and test pins)", ("scan_", "test_mode"), False),
)


def neighbour_of(name):
    for neighbour in NEIGHBOURS:
        if any(name == prefix or name.startswith(prefix) for prefix in neighbour[3]):
            return neighbour
    return None


def main():
    parser = argparse.ArgumentParser(description="Write the order of the signal ports along the die's edges, one file a neighbour.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--out-dir", required=True, help="folder for the pin-order files")
    parser.add_argument("--prefix", default="ldm_top_pins", help="start of each file's name")
    args = parser.parse_args()

    print(f"pin_order: reading {args.def_file}")
    units, die, statements = read_pins(args.def_file)
    pins = [parse_pin(tokens) for tokens in statements if tokens[0] == "-"]
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    print(f"pin_order: {len(pins)} ports, {len(signals)} of them signals")

    # Sort each signal port onto its neighbour's file
    scale = 1.0 / units
    rows = {neighbour[0]: [] for neighbour in NEIGHBOURS}
    for pin in signals:
        neighbour = neighbour_of(pin["name"])
        if neighbour is None:
            sys.exit(f"pin_order: port {pin['name']} belongs to no neighbour")
        boxes = pin_boxes(pin)
        edges = {edge_of(box, die) for _, box in boxes}
        if len(boxes) != 1 or edges != {neighbour[1]}:
            sys.exit(f"pin_order: port {pin['name']} is not one shape on the {neighbour[1]} edge")
        layer, box = boxes[0]
        left, bottom, right, top = ((value - origin) * scale for value, origin in zip(box, die[:2] * 2))
        if neighbour[1] in ("west", "east"):
            offset, width = (bottom + top) / 2, top - bottom
            depth = right - left
        else:
            offset, width = (left + right) / 2, right - left
            depth = top - bottom
        rows[neighbour[0]].append((offset, pin["name"], pin["direction"], layer, width, depth))

    # Write one file a neighbour, in order along the shared edge
    die_width = (die[2] - die[0]) * scale
    die_height = (die[3] - die[1]) * scale
    for name, edge, who, _, abutting in NEIGHBOURS:
        path = os.path.join(args.out_dir, f"{args.prefix}_{name}.txt")
        along = "from its south end, south to north" if edge in ("west", "east") else "from its west end, west to east"
        length = die_height if edge in ("west", "east") else die_width
        with open(path, "w") as out:
            out.write(f"# ldm_top pins on the {edge} edge, facing {who}\n")
            out.write(f"# Die {die_width:.3f} x {die_height:.3f} um. The {edge} edge is {length:.3f} um long.\n")
            out.write(f"# Offsets are pin centres along the edge in um, {along}.\n")
            out.write("# Width is the pin's extent along the edge and depth its extent into the block, in um.\n")
            out.write("# Direction is the block's own.\n")
            if abutting:
                out.write("# The neighbour abuts this edge, so its pin at the same offset has the opposite direction.\n")
            out.write("# order port direction layer offset width depth\n")
            for order, (offset, port, direction, layer, width, depth) in enumerate(sorted(rows[name])):
                out.write(f"{order} {port} {direction} {layer} {offset:.3f} {width:.3f} {depth:.3f}\n")
        print(f"pin_order: wrote {path} ({len(rows[name])} pins on the {edge} edge)")


if __name__ == "__main__":
    main()
