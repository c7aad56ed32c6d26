#!/usr/bin/env python3
# Idle over full-load standard-cell power
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("workload_start_ns", "workload_end_ns")}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class CheckError(Exception):
    pass


def read_window(log):
    """Window of a bench run from its FIGURE lines, after a passing run."""
    figures = {}
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CheckError(f"{log} does not end in BENCH PASS")
    return figures


def timescale_ps(text):
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not match:
        raise CheckError("the VCD has no readable $timescale")
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * scale


def cut_vcd(source, target, start_ns, end_ns):
    """Copy the window of a VCD, with every value at its start and times counted from there."""
    header = []
    with open(source, "rb") as stream, open(target, "wb") as out:
        for line in stream:
            header.append(line)
            if line.startswith(b"$enddefinitions"):
                break
        else:
            raise CheckError(f"{source} has no $enddefinitions")
        unit = timescale_ps(b"".join(header[:50]).decode(errors="replace"))
        start = round(start_ns * 1000 / unit)
        end = round(end_ns * 1000 / unit)
        out.writelines(header)

        # Collect the values at the window's start
        values = {}
        now = 0
        inside = False
        changes = 0
        for line in stream:
            if line.startswith(b"#"):
                now = int(line[1:])
                if now > start and not inside:
                    out.write(b"#0\n$dumpvars\n")
                    out.writelines(values.values())
                    out.write(b"$end\n")
                    inside = True
                if now > end:
                    break
                if inside:
                    out.write(b"#%d\n" % (now - start))
                continue
            if line.startswith(b"$"):
                continue
            if inside:
                out.write(line)
                changes += 1
                continue
            if line[:1] in b"bBrR":
                key = line.split()[-1]
            else:
                key = line[1:].strip()
            if key:
                values[key] = line
        if not inside:
            raise CheckError(f"{source} ends at {now * unit / 1000:.1f} ns, before the window starts at {start_ns} ns")
        if now < end:
            raise CheckError(f"{source} ends at {now * unit / 1000:.1f} ns, inside the window that ends at {end_ns} ns")
        out.write(b"#%d\n" % (end - start))
    return len(values), changes


def is_fresh(args, log, stamp, key, source):
    """Whether a power log was made from these inputs, and after them."""
    inputs = [path for path in (args.def_path, args.spef, source) if path]
    return (os.path.exists(stamp) and os.path.exists(log) and open(stamp).read() == key
            and all(os.path.getmtime(log) > os.path.getmtime(path) for path in inputs))


def run_session(args, run, vcd, log):
    environment = dict(os.environ, POWER_DEF=args.def_path, POWER_SPEF=args.spef or "", POWER_VCD=vcd,
                       POWER_SCOPE=args.scope)
    command = [args.openroad, "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "power_report.tcl")]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"the power session of the {run} run failed (exit {status}), see {log}")


def read_power(log):
    text = open(log, errors="replace").read()
    groups = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 6 and words[0] in GROUPS:
            try:
                groups[words[0]] = [float(value) for value in words[1:5]]
            except ValueError:
                raise CheckError(f"{log}: cannot read '{line.strip()}'") from None
    if set(groups) != set(GROUPS):
        raise CheckError(f"{log} has no full power table")
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    if not annotated:
        raise CheckError(f"{log} says no pin activity was annotated")
    left = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    return groups, annotated.group(0) + (f", {left.group(1)} pins without activity" if left else "")


def main():
    parser = argparse.ArgumentParser(description="idle over full-load standard-cell power from two simulated runs")
    parser.add_argument("--def", dest="def_path", required=True, help="layout")
    parser.add_argument("--spef", help="extracted parasitics; without them the placement gives estimates")
    parser.add_argument("--sim", required=True, help="folder with idle.log, idle.vcd, workload.log and workload.vcd")
    parser.add_argument("--out", required=True, help="folder for the windows and the power logs")
    parser.add_argument("--scope", default="ldm_tb/dut", help="scope of the design in the VCD")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share of full-load power, %")
    parser.add_argument("--estimate", action="store_true", help="estimate the parasitics from the placement if no SPEF")
    parser.add_argument("--idle-run", default="idle", choices=sorted(RUNS),
                        help="run that stands for the idle state; the workload here shows the check failing")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    roles = {"idle": args.idle_run, "workload": "workload"}
    if args.idle_run != "idle":
        print(f"check_power_ratio: the {args.idle_run} run stands for the idle state")
    cells = {}
    try:
        if not args.spef and not args.estimate:
            raise CheckError("no extracted parasitics given (--spef), and no --estimate")
        for path in (args.def_path, args.spef):
            if path and not os.path.exists(path):
                raise CheckError(f"no {path}")
        for role, run in roles.items():
            first, last = RUNS[run]
            log = os.path.join(args.sim, f"{run}.log")
            vcd = os.path.join(args.sim, f"{run}.vcd")
            figures = read_window(log)
            if first not in figures or last not in figures:
                raise CheckError(f"{log} gives no {first} and {last}")
            window = os.path.join(args.out, f"{run}.window.vcd")
            key = f"{args.def_path} {args.spef} {vcd} {figures[first]} {figures[last]}\n"
            print(f"check_power_ratio: {role}, {run} window {figures[first]:.1f} to {figures[last]:.1f} ns of {vcd}")
            power_log = os.path.join(args.out, f"{run}.power.log")
            stamp = os.path.join(args.out, f"{run}.power.key")
            if is_fresh(args, power_log, stamp, key, vcd):
                print(f"check_power_ratio: {run} power taken from {power_log}, whose inputs are unchanged")
            else:
                signals, changes = cut_vcd(vcd, window, figures[first], figures[last])
                print(f"check_power_ratio: {signals} signals, {changes} changes in the window")
                run_session(args, run, window, power_log)
                os.remove(window)
                open(stamp, "w").write(key)
            groups, annotated = read_power(power_log)
            print(f"check_power_ratio: {annotated}")
            total = groups["Total"][3]
            cells[role] = total - groups["Macro"][3] - groups["Pad"][3]
            # The session has no clock on the design, so the clock tree counts as combinational.
            print(f"check_power_ratio: {role} standard cells {1e3 * cells[role]:.3f} mW (sequential "
                  f"{1e3 * groups['Sequential'][3]:.3f}, combinational and clock tree "
                  f"{1e3 * (groups['Combinational'][3] + groups['Clock'][3]):.3f}, leakage "
                  f"{1e3 * (groups['Total'][2] - groups['Macro'][2]):.3f}), macros {1e3 * groups['Macro'][3]:.3f} mW, "
                  f"see {power_log}")
    except (OSError, CheckError) as error:
        print(f"FAIL  idle power: {error}")
        return 1

    if cells["workload"] <= 0:
        print("FAIL  idle power: no full-load power")
        return 1
    share = 100.0 * cells["idle"] / cells["workload"]
    ok = share <= args.limit
    print(f"{'PASS' if ok else 'FAIL'}  idle power: {1e3 * cells['idle']:.3f} mW idle against {1e3 * cells['workload']:.3f} mW "
          f"at full load, {share:.2f}%, limit {args.limit:.0f}%")
    print(f"FIGURE idle_power_pct {share:.2f}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
