#!/usr/bin/env python3
# ------------------------------------------------------------------
# shift_power.py  Shift power and IR drop report of a layout
# ------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTS = ("internal", "switching", "leakage", "total")

# A landing point feeds a square the width of the M7 strap (implementation
# plan, section 6.3).
FEED_SIZE_UM = 0.544


class ReportError(Exception):
    pass


# ------------------------------------------------------------------
# Inputs of the layout session
# ------------------------------------------------------------------

def write_inputs(args):
    work = Path(args.work)
    sources = tomllib.loads(Path(args.sources).read_text())["power"]["sources"]
    for net in NETS:
        points = sources[net]
        if not points or any(point[0] != "M7" for point in points):
            raise ReportError(f"{args.sources}: {net} needs landing points on M7 alone")
        volts = args.supply if net == "VDD" else 0.0
        (work / f"{net}.vsrc").write_text(
            "".join(f"{x:.3f},{y:.3f},{FEED_SIZE_UM},{volts}\n" for layer, x, y in points))
        print(f"{net}: {len(points)} landing points")

    allowance = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
    (work / "allowance.txt").write_text("".join(f"{cell} {mw}\n" for cell, mw in allowance.items()))


# ------------------------------------------------------------------
# Session results
# ------------------------------------------------------------------

def read_annotation(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w[\w ]*?)\s+(\d+)\s*", line)
        if not match:
            raise ReportError(f"{path}: unread line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or sum(counts.values()) == 0:
        raise ReportError(f"{path} gives no count of unannotated pins")
    return counts


def read_power(path):
    groups = json.loads(Path(path).read_text())
    return {group: {part: float(groups[group][part]) * 1e3 for part in PARTS} for group in GROUPS}


def read_macros(path):
    macros = []
    for line in Path(path).read_text().splitlines():
        name, cell, liberty, allowance = line.split()
        macros.append((name, cell, float(liberty) * 1e3, float(allowance) * 1e3))
    if not macros:
        raise ReportError(f"{path} lists no macro")
    return macros


def worst_drop(path, net, supply):
    with open(path, newline="") as file:
        volts = [float(row["Voltage"]) for row in csv.DictReader(file)]
    if not volts:
        raise ReportError(f"{path} holds no voltage")
    return (supply - min(volts) if net == "VDD" else max(volts)) * 1e3, len(volts)


def read_activity(path, chains, window):
    # Toggles of every chain flop's output over the window, and the share of
    # net time spent at x
    flops = {flop["name"].replace("\\", "") for chain in json.loads(Path(chains).read_text())["chains"]
             for flop in chain["flops"]}
    toggles, instance, net_time, unknown = [], None, 0, 0
    with open(path) as saif:
        for line in saif:
            start = re.match(r"\(INSTANCE (\S+)", line)
            if start:
                instance = start.group(1).replace("\\", "")
                continue
            states = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)", line)
            if not states:
                continue
            net_time += int(states.group(2)) + int(states.group(3)) + int(states.group(4))
            unknown += int(states.group(4))
            if states.group(1) == "QN" and instance in flops:
                toggles.append(int(states.group(5)) / window)
    if len(toggles) != len(flops):
        raise ReportError(f"{path} gives the output of {len(toggles)} of {len(flops)} chain flops")
    return sum(toggles) / len(toggles), min(toggles), max(toggles), 100.0 * unknown / net_time


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def power_row(label, figures, total=None):
    parts = [f"{figures[part]:10.3f}" if figures else f"{'':>10}" for part in PARTS[:3]]
    return f"{label:<22}{''.join(parts)}{figures['total'] if total is None else total:10.3f}"


def write_report(args):
    work = Path(args.work)
    counts = read_annotation(work / "annotation.txt")
    power = read_power(work / "power.json")
    macros = read_macros(work / "macros.txt")
    mean, least, most, unknown = read_activity(args.saif, args.chains, args.window)
    drops = {net: worst_drop(work / f"{net}.voltage.csv", net, args.supply) for net in NETS}

    liberty = sum(macro[2] for macro in macros)
    if abs(liberty - power["Macro"]["total"]) > 0.01 * max(liberty, 0.001):
        raise ReportError(f"the macros listed draw {liberty:.3f} mW, the macro group {power['Macro']['total']:.3f} mW")
    allowance = sum(macro[3] for macro in macros)
    rest = {part: power["Sequential"][part] + power["Combinational"][part] + power["Pad"][part] for part in PARTS}

    pins = sum(counts.values())
    unannotated = 100.0 * counts["unannotated"] / pins
    failures = []
    if unannotated > args.unannotated_max:
        failures.append(f"FAIL  {counts['unannotated']} of {pins} pins ({unannotated:.2f}%) have no activity "
                        f"from the file, limit {args.unannotated_max}%")
    for net, (drop, points) in drops.items():
        share = 100.0 * drop / 1e3 / args.supply
        if share > args.ir_limit:
            failures.append(f"FAIL  {net} drops {drop:.2f} mV ({share:.2f}%), limit {args.ir_limit}%")

    lines = [
        f"Shift power of {args.layout} at TT, {args.supply} V, scan_clk at 100 MHz",
        "",
        f"Parasitics   {args.spef}",
        f"Window       {args.window} shift cycles, random pattern, after the chains are filled",
        f"Scan path    chain flop outputs toggle in {100 * mean:.1f}% of cycles ({100 * least:.1f} to {100 * most:.1f}%)",
        f"Unknowns     {unknown:.2f}% of net time at x",
        f"Pins         {pins - counts['unannotated']} of {pins} annotated from the file, "
        f"{counts['unannotated']} ({unannotated:.2f}%) not, limit {args.unannotated_max}%",
        "",
        f"{'Group, mW':<22}{'Internal':>10}{'Switching':>10}{'Leakage':>10}{'Total':>10}",
        power_row("Macros, Liberty", power["Macro"]),
        power_row("Macros, allowance", None, allowance),
        power_row("Clock network", power["Clock"]),
        power_row("Rest", rest),
        power_row("Total", power["Total"], power["Total"]["total"] + allowance),
        "",
        "The total holds the allowance, which has no split. The clock network is the timer's clock group",
        "(tree buffers and clock gates); the flops' own clock pins count under the rest.",
        "",
        f"{'Macro':<58}{'Cell':<20}{'Liberty':>9}{'Added':>9}",
    ]
    lines += [f"{name:<58}{cell:<20}{own:9.3f}{added:9.3f}" for name, cell, own, added in macros]
    lines += ["", f"{'Rail':<6}{'Pins':>8}{'Drop, mV':>10}{'Drop, %':>9}{'Limit, %':>10}"]
    lines += [f"{net:<6}{points:8d}{drop:10.2f}{100.0 * drop / 1e3 / args.supply:9.2f}{args.ir_limit:10.2f}"
              for net, (drop, points) in drops.items()]
    lines += [""] + failures + [f"SHIFT POWER {'FAIL' if failures else 'PASS'}"]
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift power and IR drop of a routed layout")
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("inputs", help="landing points and macro allowance for the layout session")
    inputs.add_argument("--sources", required=True, help="TOML with [power] sources.VDD and sources.VSS")
    inputs.add_argument("--limits", required=True, help="TOML with [power] macro_mw")

    report = commands.add_parser("report", help="judge the session's results")
    report.add_argument("--saif", required=True)
    report.add_argument("--chains", required=True)
    report.add_argument("--window", type=int, required=True, help="recorded shift cycles")
    report.add_argument("--layout", required=True, help="name of the layout in the report")
    report.add_argument("--spef", required=True, help="name of the parasitics in the report")
    report.add_argument("--ir-limit", type=float, default=2.5, help="worst drop of each rail, % of the supply")
    report.add_argument("--unannotated-max", type=float, default=0.1, help="pins without activity, %")
    report.add_argument("--out")

    for command in (inputs, report):
        command.add_argument("--work", required=True)
        command.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()

    try:
        if args.command == "inputs":
            write_inputs(args)
            return 0
        return write_report(args)
    except (ReportError, OSError, KeyError, ValueError, TypeError, json.JSONDecodeError,
            tomllib.TOMLDecodeError) as error:
        print(f"FAIL  shift power could not be judged: {type(error).__name__}: {error}")
        print("SHIFT POWER FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
