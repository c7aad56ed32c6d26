#!/usr/bin/env python3
"""Unit clock gates of one view, bound into the testbench"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

TOP = "ldm_top"
OWNER = "u_clock_reset."
SENSOR = "u_clock_reset.u_gate_sensor.u_icg"

# Instance paths of the unit gates, in the monitor's unit order
UNIT_PATTERNS = [
    ("hash", re.compile(r"u_clock_reset\.u_gate_hash\.u_icg$")),
    ("table", re.compile(r"u_clock_reset\.u_gate_table\.u_icg$")),
    ("lane", re.compile(r"u_clock_reset\.g_lane\[(\d+)\]\.u_gate\.u_icg$")),
    ("merger", re.compile(r"u_clock_reset\.u_gate_merge\.u_icg$")),
]


def fail(message):
    print(f"FAIL  clock gate query: {message}")
    sys.exit(1)


def yosys_list(script, work):
    """Run a Yosys script whose last command writes a selection to gates.txt"""
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "gates.txt"
    listing.unlink(missing_ok=True)
    log = work / "query.log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not listing.exists():
        tail = log.read_text().splitlines()[-10:]
        fail("the query did not run, see {}:\n  {}".format(log, "\n  ".join(tail)))
    names = []
    for line in listing.read_text().splitlines():
        line = line.strip()
        if line.startswith(TOP + "/"):
            names.append(line[len(TOP) + 1:].lstrip("\\"))
    return names


def query_rtl(files, models, work):
    """Elaborate the RTL flat, with macro and cell models as black boxes, and list the gate cells"""
    boxes = []
    for name in models + files:
        if not Path(name).exists():
            fail(f"no {name}")
    for name in models:
        boxes += re.findall(r"^\s*module\s+(\w+)", Path(name).read_text(), re.M)
    options = " ".join(f"--blackboxed-module {box}" for box in sorted(set(boxes)))
    listing = work / "gates.txt"
    script = (f"read_slang --allow-use-before-declare --top {TOP} {options} {' '.join(models + files)}; "
              f"tee -q -o {listing} select -list {TOP}/t:ICG*")
    return yosys_list(script, work)


def query_netlist(netlist, work):
    """Read the flat netlist and list the gate cells"""
    if not Path(netlist).exists():
        fail(f"no netlist {netlist}")
    listing = work / "gates.txt"
    script = f"read_verilog {netlist}; tee -q -o {listing} select -list {TOP}/t:ICG*"
    return yosys_list(script, work)


def classify(names):
    """Pick the five unit gates and the sensor gate out of every gate cell"""
    owned = [name for name in names if name.startswith(OWNER)]
    units = {}
    lanes = {}
    sensor = []
    strays = []
    for name in owned:
        if name == SENSOR:
            sensor.append(name)
            continue
        for unit, pattern in UNIT_PATTERNS:
            match = pattern.match(name)
            if match:
                if unit == "lane":
                    lanes.setdefault(int(match.group(1)), []).append(name)
                else:
                    units.setdefault(unit, []).append(name)
                break
        else:
            strays.append(name)

    problems = []
    if strays:
        problems.append("gate cells in u_clock_reset that are no unit gate: " + ", ".join(strays))
    for unit in ("hash", "table", "merger"):
        if len(units.get(unit, [])) != 1:
            problems.append(f"{len(units.get(unit, []))} gates for {unit}")
    if sorted(lanes) != list(range(len(lanes))) or len(lanes) < 1:
        problems.append(f"lane gates for lanes {sorted(lanes)}")
    for lane, found in lanes.items():
        if len(found) != 1:
            problems.append(f"{len(found)} gates for lane {lane}")
    if len(sensor) != 1:
        problems.append(f"{len(sensor)} sensor gates")
    if problems:
        fail("; ".join(problems))

    order = [("hash", units["hash"][0]), ("table", units["table"][0])]
    order += [(f"lane{lane}", lanes[lane][0]) for lane in sorted(lanes)]
    order.append(("merger", units["merger"][0]))
    return order, sensor[0], len(names) - len(owned)


def read_bounds(spec):
    """Read each gate's bound from the first table after the specification's gate closing rule"""
    text = Path(spec).read_text()
    start = text.find("**Gate closing.**")
    table = text.find(".. list-table::", start)
    if start < 0 or table < 0:
        fail(f"{spec} has no table of gate closing bounds")

    # take the indented lines of the table
    lines = []
    for line in text[table:].splitlines()[1:]:
        if line.strip() and not line.startswith(" "):
            break
        lines.append(line)

    bounds = {}
    for row in re.split(r"^\s*\* - ", "\n".join(lines), flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^\s*- ", row, flags=re.M)]
        found = re.fullmatch(r"``(u_clock_reset\.\S+\.u_icg)``", cells[1]) if len(cells) == 4 else None
        if found and re.fullmatch(r"\d+", cells[3]):
            bounds[found.group(1)] = int(cells[3])
        elif cells[0] != "Gate":
            fail(f"cannot read the row '{' | '.join(cells)}' of the gate closing table in {spec}")
    return bounds


def reference(path, netlist, pin):
    """Hierarchical name of a pin of the gate cell, seen from the testbench"""
    if netlist:
        return f"dut.\\{path} .{pin}"
    return f"dut.{path}.{pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="name of the view in reports")
    parser.add_argument("--netlist", help="flat netlist of the view; without it the files are the RTL")
    parser.add_argument("--spec", default="doc/plan.rst")
    parser.add_argument("--out", required=True, help="folder for the bind file and the query's log")
    parser.add_argument("--models", default="", help="macro and cell models of the RTL view, space-separated")
    parser.add_argument("files", nargs="*", help="RTL sources of the view")
    args = parser.parse_intermixed_args()

    out = Path(args.out)
    start = time.time()
    if args.netlist:
        print(f"clock gates, {args.view}: querying the netlist {args.netlist}")
        names = query_netlist(args.netlist, out)
    else:
        print(f"clock gates, {args.view}: querying the RTL hierarchy of {len(args.files)} files")
        names = query_rtl(args.files, args.models.split(), out)
    units, sensor, others = classify(names)
    print(f"clock gates, {args.view}: {len(names)} gate cells in {time.time() - start:.0f} s, "
          f"{len(units)} unit gates and the sensor gate in u_clock_reset, {others} others left out")
    for unit, path in units:
        print(f"  {unit:8s} {path}")
    print(f"  {'sensor':8s} {sensor} (not judged)")

    bounds = read_bounds(args.spec)
    missing = [path for _, path in units if path not in bounds]
    if missing:
        fail(f"{args.spec} gives no bound for " + ", ".join(missing))
    extra = sorted(set(bounds) - {path for _, path in units})
    if extra:
        fail(f"{args.spec} gives bounds for gates not found: " + ", ".join(extra))

    lanes = len(units) - 3
    packed = ", ".join(f"16'd{bounds[path]}" for _, path in reversed(units))
    clocks = ",\n                       ".join(reference(path, args.netlist, "GCLK") for _, path in reversed(units))
    enables = ",\n                       ".join(reference(path, args.netlist, "SE") for _, path in reversed(units))
    text = f"""// Unit clock gates of the {args.view} view
// Written by tests/clock_gates/find_gates.py from a query on the view and the bounds of the
// specification. Units in bit order: {", ".join(unit for unit, _ in units)}.
bind ldm_tb ldm_gate_monitor #(
  .LANES            ({lanes}),
  .BOUNDS           ({{{packed}}})
) u_gate_monitor (
  .clk              (clk),
  .rst_n            (rst_n),
  .test_mode        (test_mode),
  .in_tvalid        (in_tvalid),
  .in_tready        (in_tready),
  .in_tlast         (in_tlast),
  .in_tuser         (in_tuser),
  .sw_tvalid        (sw_tvalid),
  .sw_tready        (sw_tready),
  .sw_tlast         (sw_tlast),
  .seq_tvalid       (seq_tvalid),
  .seq_tready       (seq_tready),
  .seq_tlast        (seq_tlast),
  .m_axi_arvalid    (m_axi_arvalid),
  .m_axi_arready    (m_axi_arready),
  .m_axi_rvalid     (m_axi_rvalid),
  .m_axi_rready     (m_axi_rready),
  .m_axi_rlast      (m_axi_rlast),
  .unit_clk         ({{{clocks}}}),
  .unit_test_enable ({{{enables}}}),
  .sensor_clk       ({reference(sensor, args.netlist, "GCLK")})
);
"""
    bind = out / "ldm_gate_bind.sv"
    if not bind.exists() or bind.read_text() != text:
        bind.write_text(text)
    listed = ", ".join(f"{unit} {bounds[path]}" for unit, path in units)
    print(f"clock gates, {args.view}: bounds {listed}, monitor bound in {bind}")


if __name__ == "__main__":
    main()
