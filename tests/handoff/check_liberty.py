#!/usr/bin/env python3
"""Timing model of one corner against the block's own timing"""

import argparse
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
PORT_TIMING = os.path.join(HERE, "port_timing.tcl")

# Largest error of a model figure against the block's own, in ps, in each direction
# An optimistic figure (a shorter setup or hold time, a later earliest output or an earlier
# latest one) can hide a miss at the top, so it may use at most a quarter of the 8 ps hold
# uncertainty that the constraints keep. A pessimistic figure costs the top only margin, so
# its bound only has to catch a broken arc or a view of the wrong corner, whose clock-to-output
# times lie at least 75 ps from those of the neighbouring corner. It leaves room for the
# model's timer, which reads some AND-OR gates' early delays up to 16 ps shorter than OpenSTA
# does (33.8 against 49.0 ps on an AO32x1 ahead of the merger's record queue).
OPTIMISTIC_PS = 2.0
PESSIMISTIC_PS = 25.0

COLUMNS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall", "rise_max", "rise_min", "fall_max", "fall_min")
# Sign that turns a difference of model minus block into its optimism
OPTIMISM = {"setup_rise": -1, "setup_fall": -1, "hold_rise": -1, "hold_fall": -1,
            "rise_max": -1, "fall_max": -1, "rise_min": 1, "fall_min": 1}
FIGURES = {
    "setup": ("setup_rise", "setup_fall"),
    "hold": ("hold_rise", "hold_fall"),
    "clock-to-output, late": ("rise_max", "fall_max"),
    "clock-to-output, early": ("rise_min", "fall_min"),
}


class CheckError(Exception):
    pass


def netlist_ports(path):
    """Ports of the netlist's top module as (direction, range, name), in declaration order."""
    with open(path) as handle:
        text = handle.read(4_000_000)
    start = text.find("module ldm_top")
    if start < 0:
        raise CheckError(f"{path} has no module ldm_top")
    end = text.find(");", start)
    ports = []
    pattern = re.compile(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;\s*$")
    for line in text[end + 2:].splitlines():
        if not line.strip():
            continue
        match = pattern.match(line)
        if not match:
            break
        ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        raise CheckError(f"{path} declares no ports of ldm_top")
    return ports


def write_wrapper(netlist, path):
    ports = netlist_ports(netlist)
    names = [name for _, _, name in ports]
    with open(path, "w") as out:
        out.write(f"module ldm_wrapper ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        out.write(f"  ldm_top u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
        out.write("endmodule\n")
    print(f"check_liberty: wrote the wrapper {path} with {len(ports)} port declarations")


def sdc_values(path):
    """Load and global derates of the functional constraints, for the wrapper."""
    with open(path) as handle:
        text = handle.read()
    values = {}
    for key, pattern in (("load", r"^set_load\s+([\d.]+)\s+\[all_outputs\]"),
                         ("early", r"^set_timing_derate\s+-early\s+([\d.]+)\s*$"),
                         ("late", r"^set_timing_derate\s+-late\s+([\d.]+)\s*$")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise CheckError(f"{path} has no line for the {key} value ({pattern})")
        values[key] = match.group(1)
    return values


def run_sta(environment, log):
    command = ["sta", "-no_init", "-no_splash", "-exit", PORT_TIMING]
    print(f"check_liberty: {environment['PORT_SIDE']} side in OpenSTA, log {log}")
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        for line in handle:
            if line.startswith(("port_timing:", "worst slack", "Error")):
                print("  " + line.rstrip())
    if result.returncode != 0 or not os.path.exists(environment["PORT_FIGURES"]):
        raise CheckError(f"OpenSTA stopped on the {environment['PORT_SIDE']} side (exit {result.returncode}), see {log}")


def read_figures(path):
    period = None
    rows = {}
    unannotated = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("# period"):
                period = float(line.split()[2])
            if line.startswith("# unannotated "):
                unannotated.append(line[len("# unannotated "):].strip())
            if line.startswith("#") or not line.strip():
                continue
            words = line.split("\t")
            if len(words) != 2 + len(COLUMNS):
                raise CheckError(f"{path}: cannot read the row {line.strip()!r}")
            rows[words[0]] = (words[1], [None if word.strip() == "none" else float(word) for word in words[2:]])
    if period is None or not rows:
        raise CheckError(f"{path} has no period or no port")
    return period, rows, unannotated


def untimed_reasons(config):
    """Ports that the sign-off configuration names as constant, unread or held in every mode."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    reasons = {}
    for entry in settings.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            for name in entry.get("names", []):
                reasons[name] = entry["what"].replace("_", " ")
    for entry in settings.get("inserted", []):
        for name in entry.get("hold", {}):
            reasons[name] = "held constant by case analysis"
    return reasons


def listed(port, reasons):
    base = port.split("[")[0]
    return reasons.get(port) or reasons.get(base)


def compare(block_path, model_path, config, corner):
    block_period, block, unannotated = read_figures(block_path)
    model_period, model, _ = read_figures(model_path)
    reasons = untimed_reasons(config)
    failures = []
    worst = {figure: (0.0, "") for figure in FIGURES}
    optimistic = {figure: (0.0, "") for figure in FIGURES}
    untimed = []
    compared = 0

    # Accept a net without parasitics only on a port that reaches nothing
    for name in unannotated:
        if listed(name, reasons) and name in block and all(value is None for value in block[name][1]):
            print(f"check_liberty: note, {name} has no parasitics and reaches no check ({listed(name, reasons)})")
        else:
            failures.append(f"{name}: a connected driver without parasitics in the block's SPEF")

    if abs(block_period - model_period) > 1e-6:
        failures.append(f"the wrapper was timed at {model_period} ps and the block at {block_period} ps")
    for port in sorted(set(block) - set(model)):
        failures.append(f"{port}: a port of the block that the model lacks")
    for port in sorted(set(model) - set(block)):
        failures.append(f"{port}: a pin of the model that the block lacks")

    for port in sorted(set(block) & set(model)):
        direction, ours = block[port]
        other_direction, theirs = model[port]
        if direction != other_direction:
            failures.append(f"{port}: {direction} in the block, {other_direction} in the model")
            continue
        if all(value is None for value in ours + theirs):
            reason = listed(port, reasons)
            if reason:
                untimed.append((port, reason))
            else:
                failures.append(f"{port}: no figure on either side and no reason in the sign-off configuration")
            continue
        compared += 1
        for figure, columns in FIGURES.items():
            for column in columns:
                index = COLUMNS.index(column)
                mine, yours = ours[index], theirs[index]
                if mine is None and yours is None:
                    continue
                if mine is None or yours is None:
                    side = "model" if yours is None else "block"
                    failures.append(f"{port}: {column} has no figure in the {side}")
                    continue
                difference = yours - mine
                optimism = OPTIMISM[column] * difference
                if abs(difference) > abs(worst[figure][0]):
                    worst[figure] = (difference, port)
                if optimism > optimistic[figure][0]:
                    optimistic[figure] = (optimism, port)
                if optimism > OPTIMISTIC_PS or -optimism > PESSIMISTIC_PS:
                    kind = "optimistic" if optimism > 0 else "pessimistic"
                    failures.append(f"{port}: {column} {yours:.2f} ps in the model, {mine:.2f} ps in the block "
                                    f"({difference:+.2f} ps, {kind})")

    print(f"check_liberty: {corner} corner, {compared} ports compared, {len(untimed)} untimed on both sides, "
          f"tolerance {OPTIMISTIC_PS} ps optimistic and {PESSIMISTIC_PS} ps pessimistic")
    for figure, (difference, port) in worst.items():
        most, where = optimistic[figure]
        print(f"  worst {figure}: {difference:+.2f} ps, model minus block ({port or 'no port'}); "
              f"most optimistic {most:.2f} ps ({where or 'no port'})")
    for reason in sorted({reason for _, reason in untimed}):
        ports = [port for port, why in untimed if why == reason]
        buses = sorted({port.split("[")[0] for port in ports})
        print(f"  untimed on both sides, {reason}: {len(ports)} bits of {', '.join(buses)}")
    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    if len(failures) > 40:
        print(f"FAIL  ... and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  {corner} timing model against the block: {len(failures)} figures outside the tolerance "
          f"or ports that cannot be compared")
    print(f"FIGURE liberty_{corner}_worst_ps "
          f"{max(abs(difference) for difference, _ in worst.values()):.2f}")
    return not failures


def alter(model, out, pin):
    """Copy a model with the first setup arc of one pin 30 ps shorter."""
    with open(model) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise CheckError(f"{model} has no pin {pin}")
    arc = text.find("timing_type : setup_rising;", start)
    table = text.find("values(", arc)
    close = text.find(");", table)
    if arc < 0 or table < 0 or close < 0:
        raise CheckError(f"{model} has no setup arc at {pin}")
    values = text[table:close]
    moved = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group()) - 30.0:.2f}", values)
    with open(out, "w") as handle:
        handle.write(text[:table] + moved + text[close:])
    print(f"check_liberty: wrote {out}, with the setup arc of {pin} 30 ps shorter than in {model}")


def main():
    parser = argparse.ArgumentParser(description="Compare a timing model's port figures with the block's flat timing.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", nargs="+", help="cell, macro and sensor libraries of the corner")
    parser.add_argument("--netlist", help="routed netlist")
    parser.add_argument("--spef", help="parasitics of the corner")
    parser.add_argument("--sdc", help="constraints that the model was written from")
    parser.add_argument("--functional-sdc", help="functional constraints, for the wrapper's load and derates")
    parser.add_argument("--model", help="timing model of the corner")
    parser.add_argument("--config", default="signoff/ldm.toml", help="sign-off configuration, for untimed ports")
    parser.add_argument("--work", required=True, help="folder for the figures, the wrapper and the logs")
    parser.add_argument("--block-only", action="store_true", help="time the block and stop")
    parser.add_argument("--alter", metavar="PIN", help="write a copy of the model with one arc moved, and stop")
    parser.add_argument("--altered", help="where --alter writes the copy")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    block_figures = os.path.join(args.work, f"block_{args.corner}.tsv")
    try:
        if args.alter:
            alter(args.model, args.altered, args.alter)
            return 0

        # Time the block
        if args.block_only:
            if os.path.exists(block_figures):
                os.remove(block_figures)
            run_sta({"PORT_SIDE": "block", "PORT_CORNER": args.corner, "PORT_LIBERTY": " ".join(args.liberty),
                     "PORT_NETLIST": args.netlist, "PORT_TOP": "ldm_top", "PORT_SPEF": args.spef,
                     "PORT_SDC": args.sdc, "PORT_FIGURES": block_figures},
                    os.path.join(args.work, f"block_{args.corner}.log"))
            return 0

        # Time the model on its wrapper
        if not os.path.exists(block_figures):
            raise CheckError(f"{block_figures} is missing: time the block first")
        period, _, _ = read_figures(block_figures)
        values = sdc_values(args.functional_sdc)
        name = os.path.splitext(os.path.basename(args.model))[0]
        wrapper = os.path.join(args.work, f"{name}_wrapper.v")
        model_figures = os.path.join(args.work, f"{name}.tsv")
        if os.path.exists(model_figures):
            os.remove(model_figures)
        write_wrapper(args.netlist, wrapper)
        run_sta({"PORT_SIDE": "model", "PORT_CORNER": args.corner, "PORT_LIBERTY": args.model,
                 "PORT_NETLIST": wrapper, "PORT_TOP": "ldm_wrapper", "PORT_PERIOD": str(period),
                 "PORT_LOAD": values["load"], "PORT_DERATE_EARLY": values["early"],
                 "PORT_DERATE_LATE": values["late"], "PORT_FIGURES": model_figures},
                os.path.join(args.work, f"{name}.log"))

        # Compare every port
        return 0 if compare(block_figures, model_figures, args.config, args.corner) else 1
    except (OSError, CheckError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {args.corner} timing model: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
