#!/usr/bin/env python3
"""LEF abstract of the block against its routed layout"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_sensor_ir
import pin_order

ROUTING = [f"M{level}" for level in range(1, 10)]
CUTS = [f"V{level}" for level in range(0, 10)]
OWN_LAYERS = ROUTING[:7]
SUPPLY_LAYER = "M7"
STRAP_WIDTH = 0.544

# Edge and layer of every port, by interface
EDGES = (
    (r"in_.*|clk|rst_n", "west", "M4"),
    (r"m_axi_.*", "north", "M5"),
    (r"seq_.*", "east", "M4"),
    (r"sw_.*|pm_.*|scan_in.*|scan_out.*|scan_en|test_mode", "south", "M5"),
)

GRID = 0.001


class CheckError(Exception):
    pass


def read_lef(path):
    """The macro's size, pins (direction, use, shapes) and obstructions, in um."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    tokens = text.replace(";", " ; ").split()
    macro = {"size": None, "class": None, "pins": {}, "obstructions": []}
    index = 0
    found = False
    pin = None
    layer = None
    section = None
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO" and not found:
            macro["name"] = tokens[index + 1]
            found = True
            index += 2
            continue
        if not found:
            index += 1
            continue
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == macro["name"] and pin is None:
            break
        if token == "CLASS" and section is None:
            macro["class"] = tokens[index + 1]
        elif token == "SIZE" and section is None:
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "PIN":
            pin = {"name": tokens[index + 1], "direction": "", "use": "SIGNAL", "shapes": []}
            macro["pins"][pin["name"]] = pin
            section = "pin"
            index += 2
            continue
        elif token == "OBS":
            section = "obs"
        elif token == "END" and section == "pin" and pin and tokens[index + 1] == pin["name"]:
            pin = None
            section = None
            index += 2
            continue
        elif token == "END" and section == "obs":
            section = None
        elif token == "DIRECTION" and pin:
            pin["direction"] = tokens[index + 1].lower()
        elif token == "USE" and pin:
            pin["use"] = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
        elif token == "RECT":
            box = tuple(float(value) for value in tokens[index + 1:index + 5])
            if section == "pin" and pin:
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].append((layer, box))
            index += 5
            continue
        index += 1
    if not found or macro["size"] is None:
        raise CheckError(f"{path} has no MACRO with a SIZE")
    return macro


def same_box(first, second):
    return all(abs(a - b) <= GRID for a, b in zip(first, second))


def edge_of(box, width, height):
    left, bottom, right, top = box
    touches = [edge for edge, touch in (("west", left <= GRID), ("south", bottom <= GRID),
                                        ("east", right >= width - GRID), ("north", top >= height - GRID)) if touch]
    return touches[0] if len(touches) == 1 else None


def expected_side(name):
    for pattern, edge, layer in EDGES:
        if re.fullmatch(pattern, name):
            return edge, layer
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Check the block's LEF abstract against its routed DEF.")
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout that the abstract was written from")
    parser.add_argument("--config", default="flow/config.mk", help="layout settings, for the die outline")
    args = parser.parse_args()

    results = []

    def verdict(ok, text):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {text}")

    try:
        print(f"check_lef: reading {args.lef}")
        macro = read_lef(args.lef)
        print(f"check_lef: reading the pins of {args.def_file}")
        units, die, statements = pin_order.read_pins(args.def_file)
        scale = 1.0 / units
        layout_pins = {}
        for tokens in statements:
            if tokens[0] == "-":
                pin = pin_order.parse_pin(tokens)
                layout_pins[pin["name"]] = (pin, [(layer, tuple(v * scale for v in box))
                                                  for layer, box in pin_order.pin_boxes(pin)])
        width, height = (die[2] - die[0]) * scale, (die[3] - die[1]) * scale

        # Size
        with open(args.config) as handle:
            match = re.search(r"^export DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", handle.read(), re.M)
        if not match:
            raise CheckError(f"{args.config} has no DIE_AREA")
        planned = (float(match.group(3)) - float(match.group(1)), float(match.group(4)) - float(match.group(2)))
        size = macro["size"]
        verdict(macro["class"] == "BLOCK" and abs(size[0] - width) <= GRID and abs(size[1] - height) <= GRID
                and abs(size[0] - planned[0]) <= GRID and abs(size[1] - planned[1]) <= GRID,
                f"size {size[0]} x {size[1]} um, class {macro['class']}; die {width:.3f} x {height:.3f} um in the "
                f"layout, {planned[0]:.3f} x {planned[1]:.3f} um in the layout settings")

        # Signal pins by edge and layer
        signals = {name for name, (pin, _) in layout_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        abstract = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        verdict(signals == abstract, f"{len(abstract)} signal pins, {len(signals)} in the layout"
                + (f"; missing {sorted(signals - abstract)[:5]}" if signals - abstract else "")
                + (f"; extra {sorted(abstract - signals)[:5]}" if abstract - signals else ""))
        wrong = []
        counts = {}
        for name in sorted(abstract & signals):
            pin = macro["pins"][name]
            layout, boxes = layout_pins[name]
            edge, layer = expected_side(name)
            shapes = pin["shapes"]
            problems = []
            if edge is None:
                problems.append("no interface edge")
            if pin["direction"] != layout["direction"]:
                problems.append(f"direction {pin['direction']} against {layout['direction']}")
            if len(shapes) != 1 or shapes[0][0] != layer:
                problems.append(f"shapes {[shape[0] for shape in shapes]} where one on {layer} is due")
            elif edge_of(shapes[0][1], width, height) != edge:
                problems.append(f"on the {edge_of(shapes[0][1], width, height)} edge, due on the {edge}")
            elif len(boxes) != 1 or boxes[0][0] != layer or not same_box(shapes[0][1], boxes[0][1]):
                problems.append("shape differs from the layout's pin")
            if problems:
                wrong.append(f"{name} ({', '.join(problems)})")
            else:
                counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
        summary = ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(counts.items()))
        verdict(not wrong, f"signal pins on their interface edges and layers, as placed in the layout: {summary}"
                + (f"; wrong: {'; '.join(wrong[:5])}" + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
                   if wrong else ""))

        # Supply pins on the M7 straps
        print(f"check_lef: reading the {SUPPLY_LAYER} straps of {args.def_file}")
        _, straps, _ = check_sensor_ir.read_straps(args.def_file, SUPPLY_LAYER)
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = macro["pins"].get(net)
            if pin is None:
                verdict(False, f"{net}: no supply pin")
                continue
            wanted = [(x - STRAP_WIDTH / 2, low, x + STRAP_WIDTH / 2, high) for x, low, high in straps[net]]
            shapes = [box for layer, box in pin["shapes"]]
            layers = {layer for layer, box in pin["shapes"]}
            unmatched = [box for box in shapes if not any(same_box(box, strap) for strap in wanted)]
            uncovered = [strap for strap in wanted if not any(same_box(box, strap) for box in shapes)]
            verdict(pin["use"] == use and layers == {SUPPLY_LAYER} and not unmatched and not uncovered,
                    f"{net}: USE {pin['use']}, {len(shapes)} shapes on {sorted(layers)}, {len(wanted)} "
                    f"{SUPPLY_LAYER} straps of {STRAP_WIDTH} um in the layout, {len(unmatched)} shapes off a strap, "
                    f"{len(uncovered)} straps without a shape")

        # Obstructions on M1 to M7 over the whole die and none above
        full = (0.0, 0.0, width, height)
        blocked = {layer for layer, box in macro["obstructions"] if same_box(box, full)}
        missing = [layer for layer in OWN_LAYERS if layer not in blocked]
        verdict(not missing, f"obstructions over the whole die on {', '.join(OWN_LAYERS)}"
                + (f"; missing on {missing}" if missing else ""))
        above = sorted({layer for layer, _ in macro["obstructions"] if layer in ROUTING[7:] or layer in CUTS[7:]})
        pins_above = sorted({layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]
                             if layer in ROUTING[7:] or layer in CUTS[7:]})
        verdict(not above and not pins_above, "nothing on M8, M9 or their vias"
                + (f"; obstructions on {above}" if above else "") + (f"; pins on {pins_above}" if pins_above else ""))
        others = sorted({layer for layer, _ in macro["obstructions"] if layer not in ROUTING and layer not in CUTS})
        if others:
            print(f"check_lef: note, obstructions on layers that carry no wires: {', '.join(others)}")
    except (OSError, CheckError, SystemExit, ValueError, IndexError) as error:
        verdict(False, f"LEF abstract: {error}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
