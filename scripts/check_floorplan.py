#!/usr/bin/env python3
"""Floorplan and scan check of a placed or routed Buchu-LDM layout."""

import argparse
import math
import os
import re
import sys

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.02
UTILIZATION_CEILING = 0.68
ASPECT = 1.5
CORE_GRID = 2.16

# The outline is derived from the netlist of the RTL freeze (3e71547, 111,383 cells), and
# these are its cell and macro areas, measured by netlist_area on its synthesis.
FREEZE_CELL_AREA = 16211.1
FREEZE_MACRO_AREA = 57217.7

SENSOR_DISTANCE = 25.0
SENSOR_HALO = 4.0
CLOCK_KEEPOUT = 10.0
CHAINS = 16
SITE = (0.054, 0.27)
M4_PITCH = 0.048
ROUTING_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
BELOW_M4 = {"M1", "M2", "M3", "V1", "V2", "V3"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG|fakeram|pvt_sensor)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")

# Interface of each port: edge and the part of that edge, as a share of its length
PORT_RULES = [
    ("clk", "west", 0.4, 0.6),
    ("rst_n", "west", 0.4, 0.6),
    ("in_*", "west", 0.0, 1.0),
    ("m_axi_*", "north", 0.0, 1.0),
    ("seq_*", "east", 0.0, 1.0),
    ("sw_*", "south", 0.75, 1.0),
    ("pm_*", "south", 0.4, 0.6),
    ("scan_*", "south", 0.0, 0.25),
    ("test_mode", "south", 0.0, 0.25),
]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, detail):
        print(f"SKIP  {name}: {detail}")


def statements(lines):
    """Yield DEF or LEF statements, each ended by a semicolon."""
    buffer = []
    for line in lines:
        if line.lstrip().startswith("END ") and not "".join(buffer).strip():
            yield line.split()
            continue
        if ";" not in line:
            buffer.append(line)
            continue
        parts = line.split(";")
        for part in parts[:-1]:
            buffer.append(part)
            yield " ".join(buffer).split()
            buffer = []
        buffer = [parts[-1]]


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size, class and pin directions of each macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_config(path):
    """Variables of the flow settings, with make's line continuations joined."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_def(path, macros):
    """Die, rows, components, pins, blockages, nets and the layers that wiring uses."""
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "clock_nets": set(), "via_layers": {},
              "layers": set(), "low_wires": [], "routed": False, "sensor": None}
    section = None
    with open(path) as handle:
        for words in statements(handle):
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                if section == "COMPONENTS":
                    design["sensor"] = find_sensor(design, macros)[1]
                section = None
                continue
            if section is None:
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                    section = head
                    continue
                elif head == "UNITS":
                    design["units"] = float(words[3])
                    continue
                elif head == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design["die"] = tuple(numbers[:4])
                    continue
                elif head == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                    continue
                else:
                    continue
            if section == "COMPONENTS":
                parse_component(design, words)
            elif section == "PINS":
                parse_pin(design, words)
            elif section == "BLOCKAGES":
                parse_blockage(design, words)
            elif section == "VIAS":
                parse_via(design, words)
            elif section in ("NETS", "SPECIALNETS"):
                parse_net(design, words, section == "SPECIALNETS")
    return design


def parse_component(design, words):
    name = unescape(words[1])
    component = {"master": words[2], "place": None, "orient": None, "halo": None, "status": "UNPLACED"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component["status"] = word
            component["place"] = (int(words[index + 2]), int(words[index + 3]))
            component["orient"] = words[index + 5]
        elif word == "HALO":
            offset = 2 if words[index + 1] == "-SOFT" else 1
            component["halo"] = tuple(int(w) for w in words[index + offset:index + offset + 4])
    design["components"][name] = component


def parse_pin(design, words):
    name = unescape(words[1])
    pin = {"layers": [], "place": None, "direction": None}
    for index, word in enumerate(words):
        if word == "LAYER":
            pin["layers"].append(words[index + 1])
        elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
            pin["place"] = (int(words[index + 2]), int(words[index + 3]))
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
    design["pins"][name] = pin


def parse_blockage(design, words):
    if words[1] != "PLACEMENT" or "+ SOFT" in " ".join(words) or "+ PARTIAL" in " ".join(words):
        return
    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
    for start in range(0, len(numbers) - 3, 4):
        design["blockages"].append(tuple(numbers[start:start + 4]))


def parse_via(design, words):
    layers = {w for w in words if re.fullmatch(r"(M|V)\d", w)}
    design["via_layers"][words[1]] = layers


def via_layers(design, name):
    if name in design["via_layers"]:
        return design["via_layers"][name]
    found = re.findall(r"\d", name)
    if name.upper().startswith("VIA") and len(found) >= 2:
        low, high = int(found[0]), int(found[1])
        return {f"M{low}", f"V{low}", f"M{high}"}
    return set()


def over_sensor(design, start, end):
    """Whether a wire's centre line, given in DEF units, crosses the sensor's outline."""
    sensor = design["sensor"]
    if sensor is None:
        return True
    units = design["units"]
    box = (min(start[0], end[0]) / units, min(start[1], end[1]) / units,
           max(start[0], end[0]) / units, max(start[1], end[1]) / units)
    return box[0] < sensor[2] and sensor[0] < box[2] + 1e-9 and box[1] < sensor[3] and sensor[1] < box[3] + 1e-9


def parse_net(design, words, special):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    if not special:
        design["nets"][name] = connections
    if "CLOCK" in words[index:] and not special:
        design["clock_nets"].add(name)
    layer = None
    previous = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            design["routed"] = design["routed"] or not special
            layer = words[index + 1]
            design["layers"].add(layer)
            previous = None
            index += 2
            continue
        if word == "RECT":
            if layer in BELOW_M4 and not special and previous is not None:
                corners = [int(w) for w in words[index + 2:index + 6]]
                start = (previous[0] + corners[0], previous[1] + corners[1])
                end = (previous[0] + corners[2], previous[1] + corners[3])
                if over_sensor(design, start, end):
                    design["low_wires"].append((layer, start, end, name))
            index += 7
            continue
        if word in ("MASK", "SHAPE", "STYLE"):
            index += 2
            continue
        if word == "VIRTUAL":
            previous = None
            index += 1
            continue
        if word == "(" and layer is not None:
            x = words[index + 1]
            y = words[index + 2]
            px = previous[0] if (x == "*" and previous) else (int(x) if x != "*" else 0)
            py = previous[1] if (y == "*" and previous) else (int(y) if y != "*" else 0)
            point = (px, py)
            if previous is not None and layer in BELOW_M4 and not special and over_sensor(design, previous, point):
                design["low_wires"].append((layer, previous, point, name))
            previous = point
            index += 4 if words[index + 3] == ")" else 5
            continue
        if layer is not None and previous is not None and (word in design["via_layers"] or re.match(r"(?i)^via", word)):
            used = via_layers(design, word)
            design["layers"].update(used)
            if used & BELOW_M4 and not special and over_sensor(design, previous, previous):
                design["low_wires"].append(("via " + word, previous, previous, name))
        index += 1


def box_of(component, macros, units):
    width, height = macros[component["master"]]["size"]
    x, y = component["place"]
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def on_grid(value, origin, step):
    ratio = (value - origin) / step
    return abs(ratio - round(ratio)) < 1e-3


def netlist_area(path, macros):
    """Cell and macro area of a structural Verilog netlist."""
    cells = 0.0
    blocks = 0.0
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in macros:
                width, height = macros[match.group(1)]["size"]
                if macros[match.group(1)]["class"].startswith("BLOCK"):
                    blocks += width * height
                else:
                    cells += width * height
    return cells, blocks


def derive_outline(cell_area, macro_area):
    """Core and die of the 3:2 outline at the starting utilization, in um."""
    area = (cell_area + macro_area) / UTILIZATION
    height = math.sqrt(area / ASPECT)
    width = round(ASPECT * height / SITE[0]) * SITE[0]
    height = round(height / SITE[1]) * SITE[1]

    # Margins of three and two grid steps keep the core origin on the grid where rows and
    # M4 tracks meet, and keep the die at 3:2.
    margin_x = 3 * CORE_GRID
    margin_y = 2 * CORE_GRID
    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)
    return tuple(round(v, 3) for v in core), tuple(round(v, 3) for v in die)


def box_text(box):
    return " ".join(f"{v:g}" for v in box)


def check_derivation(results, settings):
    core, die = derive_outline(FREEZE_CELL_AREA, FREEZE_MACRO_AREA)
    wanted_core = [float(v) for v in settings.get("CORE_AREA", "").split()]
    wanted_die = [float(v) for v in settings.get("DIE_AREA", "").split()]
    ok = len(wanted_core) == 4 and len(wanted_die) == 4 and \
        all(abs(a - b) < 0.001 for a, b in zip(wanted_core + wanted_die, core + die))
    results.report("outline derivation", ok,
                   f"settings give core {box_text(wanted_core)} and die {box_text(wanted_die)}, the frozen netlist "
                   f"({FREEZE_CELL_AREA:.0f} um2 cells + {FREEZE_MACRO_AREA:.0f} um2 macros) at {UTILIZATION:.0%} "
                   f"and 3:2 gives core {box_text(core)} and die {box_text(die)}")


def check_utilization(results, args, macros, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = (FREEZE_CELL_AREA + FREEZE_MACRO_AREA) / core_area
    ok = abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE
    results.report("starting utilization", ok,
                   f"{share:.1%} of the core by the frozen netlist ({FREEZE_CELL_AREA:.0f} um2 cells + "
                   f"{FREEZE_MACRO_AREA:.0f} um2 macros over {core_area:.0f} um2), "
                   f"target {UTILIZATION:.0%} +- {UTILIZATION_TOLERANCE:.0%}")

    if not args.netlist or not os.path.exists(args.netlist):
        results.report("netlist utilization", False, f"no synthesized netlist at {args.netlist}")
        return
    cells, blocks = netlist_area(args.netlist, macros)
    share = (cells + blocks) / core_area
    results.report("netlist utilization", share <= UTILIZATION_CEILING,
                   f"{share:.1%} of the fixed core by the synthesized netlist ({cells:.0f} um2 cells + "
                   f"{blocks:.0f} um2 macros over {core_area:.0f} um2), ceiling {UTILIZATION_CEILING:.0%} "
                   f"({UTILIZATION_CEILING * core_area:.0f} um2)")


def report_density(design, macros, core):
    """Utilization of the layout as it stands, without fill and decap cells."""
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if component["place"] is None or master not in macros or re.match(r"^(FILLER|DECAP)", master):
            continue
        width, height = macros[master]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"check_floorplan: {area / core_area:.1%} of the core holds cells, taps and macros now")


def check_outline(results, design, settings):
    units = design["units"]
    wanted_die = [float(v) for v in settings.get("DIE_AREA", "").split()]
    wanted_core = [float(v) for v in settings.get("CORE_AREA", "").split()]
    die = [v / units for v in design["die"]]
    rows = design["rows"]
    if len(wanted_die) != 4 or len(wanted_core) != 4 or not rows:
        results.report("outline", False, "DIE_AREA, CORE_AREA or rows missing")
        return None
    core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[0] + r[2] for r in rows) / units, max(r[1] for r in rows) / units + SITE[1])
    ok = all(abs(a - b) < 0.01 for a, b in zip(die, wanted_die)) and \
        all(abs(a - b) <= SITE[1] for a, b in zip(core, wanted_core))
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    ok = ok and abs(ratio - 1.5) < 0.01
    results.report("outline", ok, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um ({ratio:.3f}:1), "
                   f"core rows span ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um")
    return tuple(wanted_core)


def macro_components(design, macros):
    return {name: c for name, c in design["components"].items()
            if macros.get(c["master"], {}).get("class", "").startswith("BLOCK")}


def check_macros(results, design, macros, core):
    units = design["units"]
    blocks = macro_components(design, macros)
    wrong_orient = [n for n, c in blocks.items() if c["orient"] not in ("N", "FN")]
    results.report("macro orientation", not wrong_orient,
                   f"{len(blocks)} macros R0 or MY" if not wrong_orient else
                   f"{len(wrong_orient)} not R0 or MY, such as {wrong_orient[0]} ({blocks[wrong_orient[0]]['orient']})")
    outside = []
    off_grid = []
    for name, component in blocks.items():
        if component["place"] is None or component["status"] != "FIXED":
            off_grid.append(name)
            continue
        box = box_of(component, macros, units)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            outside.append(name)
        if not (on_grid(box[0], core[0], SITE[0]) and on_grid(box[1], core[1], SITE[1]) and on_grid(box[1], 0.0, M4_PITCH)):
            off_grid.append(name)
    boxes = [(n, box_of(c, macros, units)) for n, c in blocks.items() if c["place"] is not None]
    crossing = [(a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:] if overlaps(box_a, box_b)]
    results.report("macros inside the core", not outside and not crossing,
                   "all inside, none overlapping" if not outside and not crossing else
                   f"{len(outside)} outside and {len(crossing)} overlapping pairs, such as "
                   f"{outside[0] if outside else ' and '.join(crossing[0])}")
    results.report("macros on the grid", not off_grid,
                   "fixed on sites, rows and M4 tracks" if not off_grid else
                   f"{len(off_grid)} off the grid or not fixed, such as {off_grid[0]}")


def find_sensor(design, macros):
    for name, component in design["components"].items():
        if component["master"] == "pvt_sensor":
            return name, box_of(component, macros, design["units"])
    return None, None


def clock_tree_cells(design):
    """Cells that carry a clock from the clock port, found by tracing through the netlist."""
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
    outputs = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            outputs.setdefault(instance, []).append((pin, net))
    start = [net for net, connections in design["nets"].items() if ("PIN", "clk") in connections]
    start += list(design["clock_nets"])
    seen_nets = set()
    cells = set()
    pending = list(start)
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for instance, pin in loads.get(net, []):
            if instance == "PIN" or instance not in design["components"]:
                continue
            master = design["components"][instance]["master"]
            if master.startswith("ICG") and pin == "CLK":
                cells.add(instance)
                pending += [n for p, n in outputs.get(instance, []) if p == "GCLK"]
            elif PASS_THROUGH.match(master):
                cells.add(instance)
                pending += [n for p, n in outputs.get(instance, []) if p == "Y"]
    for net in design["clock_nets"]:
        for instance, pin in design["nets"].get(net, []):
            if instance != "PIN" and instance in design["components"]:
                master = design["components"][instance]["master"]
                if not SEQUENTIAL.match(master) or master.startswith("ICG"):
                    cells.add(instance)
    return cells


def check_sensor(results, design, macros):
    units = design["units"]
    name, sensor = find_sensor(design, macros)
    if name is None:
        results.report("sensor", False, "no pvt_sensor in the layout")
        return None
    banks = [box_of(c, macros, units) for n, c in design["components"].items()
             if c["master"] == "fakeram_256x128" and not re.search(r"lane", n)]
    if len(banks) != 32:
        results.report("sensor at the table's centre", False, f"found {len(banks)} bank macros, expected 32")
    else:
        table = (min(b[0] for b in banks), min(b[1] for b in banks), max(b[2] for b in banks), max(b[3] for b in banks))
        centre = ((table[0] + table[2]) / 2, (table[1] + table[3]) / 2)
        middle = ((sensor[0] + sensor[2]) / 2, (sensor[1] + sensor[3]) / 2)
        distance = math.hypot(middle[0] - centre[0], middle[1] - centre[1])
        results.report("sensor at the table's centre", distance <= SENSOR_DISTANCE,
                       f"{distance:.2f} um from the centre ({centre[0]:.2f}, {centre[1]:.2f}), limit {SENSOR_DISTANCE:.0f} um")

    halo = grow(sensor, SENSOR_HALO)
    inside = [n for n, c in design["components"].items()
              if n != name and c["place"] is not None and c["master"] in macros and overlaps(box_of(c, macros, units), halo)]
    results.report("sensor halo", not inside,
                   f"no cell within {SENSOR_HALO:.0f} um" if not inside else
                   f"{len(inside)} cells within {SENSOR_HALO:.0f} um, such as {inside[0]}")

    near = []
    for cell in clock_tree_cells(design):
        component = design["components"][cell]
        if component["place"] is None:
            continue
        distance = gap(box_of(component, macros, units), sensor)
        if distance < CLOCK_KEEPOUT:
            near.append((distance, cell))
    results.report("sensor clock keep-out", not near,
                   f"no clock-tree cell within {CLOCK_KEEPOUT:.0f} um" if not near else
                   f"{len(near)} clock-tree cells within {CLOCK_KEEPOUT:.0f} um, such as {min(near)[1]} at {min(near)[0]:.2f} um")
    return sensor


def check_low_routing(results, design, sensor):
    if not design["routed"]:
        results.skip("no routing below M4 over the sensor", "the layout is not routed yet")
        return
    units = design["units"]
    hits = []
    for layer, start, end, net in design["low_wires"]:
        box = (min(start[0], end[0]) / units, min(start[1], end[1]) / units,
               max(start[0], end[0]) / units, max(start[1], end[1]) / units)
        if box[0] < sensor[2] and sensor[0] < box[2] + 1e-9 and box[1] < sensor[3] and sensor[1] < box[3] + 1e-9:
            hits.append((layer, net))
    results.report("no routing below M4 over the sensor", not hits,
                   "none" if not hits else f"{len(hits)} wires or vias, such as {hits[0][0]} of {hits[0][1]}")


def check_pins(results, design):
    units = design["units"]
    die = [v / units for v in design["die"]]
    width = die[2] - die[0]
    height = die[3] - die[1]
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["direction"] is None or name in ("VDD", "VSS"):
            continue
        rule = next((r for r in PORT_RULES if re.fullmatch(r[0].replace("*", ".*"), name)), None)
        if rule is None or pin["place"] is None:
            wrong.append(f"{name} (no interface rule or not placed)")
            continue
        counted += 1
        x = pin["place"][0] / units - die[0]
        y = pin["place"][1] / units - die[1]
        edges = {"west": (x, y / height), "east": (width - x, y / height),
                 "south": (y, x / width), "north": (height - y, x / width)}
        depth, share = edges[rule[1]]
        if depth > 1.0 or not rule[2] <= share <= rule[3]:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f})")
    results.report("pin sides", not wrong,
                   f"{counted} signal pins on their interface's edge" if not wrong else
                   f"{len(wrong)} misplaced, such as {wrong[0]}")


def check_layers(results, design):
    used = {layer for layer in design["layers"] if layer.startswith("M")}
    for pin in design["pins"].values():
        used.update(pin["layers"])
    extra = sorted(used - ROUTING_LAYERS)
    results.report("routing layers", not extra,
                   f"{', '.join(sorted(used)) or 'none'} in use, all within M1 to M7" if not extra else
                   f"wiring or pins on {', '.join(extra)}")


def check_chains(results, design, chains_path, stage):
    if stage == "floorplan":
        results.skip("scan chains", "chains are stitched after the first global placement")
        return
    if not chains_path or not os.path.exists(chains_path):
        results.report("scan chains", False, f"no chain list at {chains_path}")
        return
    chains = {}
    for line in open(chains_path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, kind, instance, clock = line.split()
        chains.setdefault(int(chain), []).append((int(position), kind, instance))

    sinks = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            sinks.setdefault(net, []).append((instance, pin))
            drivers[(instance, pin)] = net
    components = design["components"]

    def reached(net):
        """Pins fed by a net with its own polarity, through the buffers and inverter pairs of repair."""
        found = set()
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for instance, pin in sinks.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if PASS_THROUGH.match(master) and (instance, "Y") in drivers:
                    pending.append((drivers[(instance, "Y")], inverted ^ bool(re.match(r"^(INV|CKINV)", master))))
                elif not inverted:
                    found.add((instance, pin))
        return found

    reset_fed = set()
    pending = [drivers.get(("PIN", "rst_n"))]
    while pending:
        net = pending.pop()
        if net is None or net in reset_fed:
            continue
        reset_fed.add(net)
        for instance, pin in sinks.get(net, []):
            if PASS_THROUGH.match(components.get(instance, {}).get("master", "")):
                pending.append(drivers.get((instance, "Y")))

    problems = []
    counts = []
    in_chain = set()
    for index in range(CHAINS):
        elements = sorted(chains.get(index, []))
        flops = [e for e in elements if e[1] == "flop"]
        counts.append(len(flops))
        if not flops:
            problems.append(f"chain {index} is empty")
            continue
        source = drivers.get(("PIN", f"scan_in[{index}]"))
        if source is None:
            problems.append(f"scan_in[{index}] has no net")
            continue
        for position, kind, instance in elements:
            pin = "SI" if kind == "flop" else "D"
            if (instance, pin) not in reached(source):
                problems.append(f"chain {index} breaks before {instance}")
                break
            in_chain.add(instance)
            if drivers.get((instance, "D")) in reset_fed:
                problems.append(f"chain {index} holds the synchronizer stage {instance}")
            source = drivers.get((instance, "QN" if kind == "flop" else "Q"))
            if source is None:
                problems.append(f"{instance} drives nothing")
                break
        else:
            if ("PIN", f"scan_out[{index}]") not in reached(source):
                problems.append(f"chain {index} does not reach scan_out[{index}]")
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    missing = [n for n in flops - in_chain if drivers.get((n, "SI")) is None or drivers.get((n, "SI")) != drivers.get((n, "D"))]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    balanced = max(counts) - min(counts) <= 1
    ok = not problems and len(chains) == CHAINS and balanced
    results.report("scan chains", ok,
                   f"{len(chains)} chains of {min(counts)} to {max(counts)} flops, traced from scan_in to scan_out, no synchronizer stage in any"
                   if ok else "; ".join(problems[:3]) or f"{len(chains)} chains of {min(counts)} to {max(counts)} flops")


def write_broken(source, target):
    """Copy a layout with a bank turned to R180, the sensor 60 um west and an M2 wire over it."""
    turned = moved = added = False
    sensor = None
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if not turned and len(words) > 2 and words[0] == "-" and words[2] == "fakeram_256x128" and "u_table" in words[1]:
                line = re.sub(r"\) (N|FN) ", ") S ", line, count=1)
                turned = True
            elif not moved and len(words) > 2 and words[0] == "-" and words[2] == "pvt_sensor":
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                sensor = (int(match.group(1)), int(match.group(2)))
                line = line.replace(match.group(0), f"( {sensor[0] - 60000} {sensor[1]} )", 1)
                moved = True
            elif not added and sensor and words[:1] == ["NETS"]:
                y = sensor[1] + 12000
                line = (f"NETS {int(words[1]) + 1} ;\n"
                        f"    - broken_wire + USE SIGNAL + ROUTED M2 ( {sensor[0] - 62000} {y} ) ( {sensor[0] - 50000} {y} ) ;\n")
                added = True
            out.write(line)
    print(f"check_floorplan: wrote {target}, bank turned {turned}, sensor moved {moved}, wire added {added}")
    return 0 if turned and moved and added else 1


def write_grown(source, target, macros, settings):
    """Copy a netlist with unconnected buffers added until it fills one point more than the ceiling."""
    core = [float(v) for v in settings.get("CORE_AREA", "").split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, blocks = netlist_area(source, macros)
    buffer = "BUFx2_ASAP7_75t_R"
    width, height = macros[buffer]["size"]
    missing = (UTILIZATION_CEILING + 0.01) * core_area - cells - blocks
    count = max(1, math.ceil(missing / (width * height)))

    # Add the buffers in the first module, which is the top
    added = False
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if not added and line.strip() == "endmodule":
                for index in range(count):
                    out.write(f"  {buffer} selftest_buffer_{index} ();\n")
                added = True
            out.write(line)
    print(f"check_floorplan: wrote {target} with {count} buffers ({count * width * height:.0f} um2) added")
    return 0 if added else 1


def write_moved(source, target, netlist, macros):
    """Copy the flow settings with the outline derived from the current netlist instead of the frozen one."""
    cells, blocks = netlist_area(netlist, macros)
    core, die = derive_outline(cells, blocks)
    text = open(source).read()
    text, core_count = re.subn(r"(?m)^(export CORE_AREA = ).*$", lambda m: m.group(1) + box_text(core), text)
    text, die_count = re.subn(r"(?m)^(export DIE_AREA = ).*$", lambda m: m.group(1) + box_text(die), text)
    open(target, "w").write(text)
    print(f"check_floorplan: wrote {target} with core {box_text(core)} and die {box_text(die)}, "
          f"derived from {cells:.0f} um2 cells + {blocks:.0f} um2 macros")
    return 0 if core_count == 1 and die_count == 1 else 1


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF")
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"), help="flow settings")
    parser.add_argument("--netlist", help="synthesized netlist, for its utilization of the core")
    parser.add_argument("--chains", help="chain list that the stitching step wrote")
    parser.add_argument("--lef", nargs="*", default=[], help="further LEF files")
    parser.add_argument("--break", dest="broken", help="write a copy of the layout that must fail here, and stop")
    parser.add_argument("--grow", dest="grown", help="write a copy of the netlist above the ceiling, and stop")
    parser.add_argument("--move", dest="moved", help="write a copy of the settings with another outline, and stop")
    args = parser.parse_args()
    if args.broken:
        return write_broken(args.def_path, args.broken)

    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_64x256.lef")]
    lefs += [os.path.join(root, "views", "pvt_sensor.lef")] + args.lef
    print(f"check_floorplan: reading {len(lefs)} LEF files")
    macros = read_lef(lefs)
    settings = read_config(args.config)
    if args.grown:
        return write_grown(args.netlist, args.grown, macros, settings)
    if args.moved:
        return write_moved(args.config, args.moved, args.netlist, macros)
    if not args.def_path:
        parser.error("--def is needed for the check")
    print(f"check_floorplan: reading {args.def_path}")
    design = read_def(args.def_path, macros)
    placed = [c for c in design["components"].values()
              if c["place"] is not None and not macros.get(c["master"], {}).get("class", "").startswith("BLOCK")
              and not c["master"].startswith("TAPCELL")]
    stage = "routed" if design["routed"] else ("placed" if placed else "floorplan")
    print(f"check_floorplan: {len(design['components'])} instances, {len(design['pins'])} pins, stage {stage}")

    results = Results()
    core = check_outline(results, design, settings)
    if core is None:
        print(f"{results.passed} passed, {results.failed + 1} failed")
        return 1
    check_derivation(results, settings)
    check_utilization(results, args, macros, core)
    if stage != "floorplan":
        report_density(design, macros, core)
    check_macros(results, design, macros, core)
    sensor = check_sensor(results, design, macros)
    if sensor is not None:
        check_low_routing(results, design, sensor)
    check_pins(results, design)
    check_layers(results, design)
    check_chains(results, design, args.chains, stage)
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
