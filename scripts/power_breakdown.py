#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py  Power by unit and class, gate and macro duty
# ------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import flowlib  # noqa: E402

CLASSES = ("clock mux and root", "clock tree", "clock gates", "registers", "logic", "hold buffers", "macros")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
HOLD = re.compile(r"^hold\d+$")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
MACRO_ENABLE_PINS = ("ce_in", "wen_in", "ren_in", "we_in")
SOURCE_GATES = ("u_clock.",)
CLOCK_PORTS = ("clk_rf", "clk_bb", "scan_clk")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_COLUMNS = ["pin", "density_per_s", "duty", "source"]


class BreakdownError(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else None


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_instances(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise BreakdownError(f"{path}: not a per-instance power table")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BreakdownError(f"{path}:{number}: unparsed line '{line[:60]}'")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed figure in '{line[:60]}'")
        power[bare(fields[0])] = (fields[1], values)
    if not power:
        raise BreakdownError(f"{path}: no instance")
    return power


def read_leakage(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "leakage_w"]:
        raise BreakdownError(f"{path}: not a leakage table")
    leakage = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            leakage[bare(fields[0])] = float(fields[2])
        except (IndexError, ValueError):
            raise BreakdownError(f"{path}:{number}: unparsed line '{line[:60]}'")
    return leakage


def read_activity(path):
    activity = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = ACTIVITY.match(line)
        if match:
            activity[bare(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith('set "::so::activity('):
            raise BreakdownError(f"{path}:{number}: unparsed activity '{line[:60]}'")
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def read_activity_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ACTIVITY_COLUMNS:
        raise BreakdownError(f"{path}: not a pin activity table")
    activity = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(ACTIVITY_COLUMNS):
            raise BreakdownError(f"{path}:{number}: unparsed activity '{line[:60]}'")
        try:
            activity[bare(fields[0])] = (float(fields[1]), float(fields[2]))
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed activity '{line[:60]}'")
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def macro_allowance(limits_path, masters):
    limits = tomllib.loads(Path(limits_path).read_text())
    table = limits.get("power", {}).get("macro_mw")
    if not table:
        raise BreakdownError(f"{limits_path}: no [power] macro_mw")
    total = 0.0
    for master in masters:
        if master not in table:
            raise BreakdownError(f"{limits_path}: no allowance for macro {master}")
        total += table[master]
    return total


# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

def trace_clocks(design):
    """Cells on the clock network, and for each clock sink the nearest gate above it."""
    loads = defaultdict(list)
    outputs = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                outputs[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))
    output_net = defaultdict(dict)
    for (inst, pin), net in outputs.items():
        output_net[inst][pin] = net

    roots = [design.pins[port]["net"] for port in CLOCK_PORTS if port in design.pins]
    if len(roots) != len(CLOCK_PORTS):
        raise BreakdownError("the DEF lacks a clock port")

    network = set()
    sinks = {}
    stack = [(net, None) for net in roots]
    seen = set()
    while stack:
        net, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            master = design.components[inst]["master"]
            if MACRO.match(master):
                if pin in MACRO_CLOCK_PINS:
                    sinks[inst] = gate
                continue
            if REGISTER.match(master):
                if pin == "CLK":
                    sinks[inst] = gate
                continue
            if GATE.match(master):
                if pin != "CLK":
                    continue
                network.add(inst)
                functional = not bare(inst).startswith(SOURCE_GATES)
                for next_net in output_net[inst].values():
                    stack.append((next_net, inst if functional else gate))
                continue
            network.add(inst)
            for next_net in output_net[inst].values():
                stack.append((next_net, gate))
    return network, sinks, loads, output_net


def owner_unit(inst, design, loads, output_net, cache, depth=0):
    """The unit that a top-level cell serves: that of the cells its output reaches."""
    name = bare(inst)
    unit = unit_of(name)
    if unit or depth > 12:
        return unit or "top"
    if inst in cache:
        return cache[inst]
    found = Counter()
    for net in output_net.get(inst, {}).values():
        for load, _ in loads.get(net, [])[:16]:
            found[owner_unit(load, design, loads, output_net, cache, depth + 1)] += 1
    unit = found.most_common(1)[0][0] if found else "top"
    cache[inst] = unit
    return unit


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def mw(watts):
    return watts * 1e3


def table(title, header, rows, widths):
    lines = [title, ""]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power of the sign-off's power run")
    sources = parser.add_mutually_exclusive_group(required=True)
    sources.add_argument("--activity", help="workload activity that the power was computed with, as Tcl")
    sources.add_argument("--activity-tsv", help="the same as a table: pin, density_per_s, duty, source")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout that the power was computed on")
    parser.add_argument("--leakage-ss", required=True, help="per-instance leakage at SS")
    parser.add_argument("--limits", required=True, help="limits file with the macros' allowance")
    parser.add_argument("--fill-cells", default="", help="fill and decap masters")
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="Power breakdown of the routed layout")
    args = parser.parse_args()

    try:
        power = read_instances(args.instances)
        if args.activity:
            activity = read_activity(args.activity)
        else:
            activity = read_activity_table(args.activity_tsv)
        leakage_ss = read_leakage(args.leakage_ss)
        design = flowlib.read_def(args.def_file, nets=True)
        network, sinks, loads, output_net = trace_clocks(design)
        macros = sorted(inst for inst, c in design.components.items() if MACRO.match(c["master"]))
        allowance = macro_allowance(args.limits, [design.components[m]["master"] for m in macros])
    except (OSError, ValueError, KeyError, flowlib.FlowError, BreakdownError) as error:
        print(f"FAIL  power_breakdown: {error}")
        return 1

    fill = set(args.fill_cells.split())
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    problems = []
    by_class = defaultdict(lambda: [0.0] * 5)
    by_unit = defaultdict(lambda: defaultdict(float))
    cache = {}
    classes = {}
    for inst, component in design.components.items():
        name = bare(inst)
        master = component["master"]
        if master in fill or physical.match(master):
            continue
        if name not in power:
            problems.append(f"{name} ({master}) has no power figure")
            continue
        if name not in leakage_ss:
            problems.append(f"{name} ({master}) has no leakage at SS")
            continue
        if MACRO.match(master):
            kind = "macros"
        elif inst in network and name.startswith(SOURCE_GATES):
            kind = "clock mux and root"
        elif GATE.match(master):
            kind = "clock gates"
        elif inst in network:
            kind = "clock tree"
        elif REGISTER.match(master):
            kind = "registers"
        elif HOLD.match(name):
            kind = "hold buffers"
        else:
            kind = "logic"
        classes[inst] = kind
        internal, switching, leak, total = power[name][1]
        row = by_class[kind]
        for index, value in enumerate((internal, switching, leak, total, leakage_ss[name])):
            row[index] += value
        if kind in ("clock tree", "clock mux and root"):
            unit = "clock network"
        else:
            unit = owner_unit(inst, design, loads, output_net, cache)
        by_unit[unit][kind] += total
    if problems:
        for problem in problems[:20]:
            print(f"FAIL  {problem}")
        print(f"FAIL  power_breakdown: {len(problems)} instances without figures")
        return 1

    liberty = sum(row[3] for row in by_class.values())
    macro_liberty = by_class["macros"][3]
    cells = liberty - macro_liberty
    lines = [args.title, ""]
    lines += [f"def        {args.def_file}", f"instances  {args.instances}",
              f"activity   {args.activity or args.activity_tsv}", ""]
    lines += table("Totals, typical corner, workload activity", ["Figure", "mW"], [
        ["Liberty power, every instance", f"{mw(liberty):.3f}"],
        ["Macros' Liberty power", f"{mw(macro_liberty):.3f}"],
        ["Specification's macro allowance", f"{allowance:.3f}"],
        ["Sign-off power, Liberty and allowance", f"{mw(liberty) + allowance:.3f}"],
        ["Standard cells", f"{mw(cells):.3f}"],
        ["Leakage at SS, every instance", f"{mw(sum(row[4] for row in by_class.values())):.3f}"],
    ], [38, 10])

    rows = []
    for kind in CLASSES:
        row = by_class[kind]
        count = sum(1 for value in classes.values() if value == kind)
        rows.append([kind, str(count)] + [f"{mw(value):.3f}" for value in row] + [f"{100 * row[3] / liberty:.1f}"])
    rows.append(["allowance", str(len(macros)), "", "", "", f"{allowance:.3f}", "", ""])
    lines += table("Power by class, mW (leakage also at SS)", [
        "Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Leak SS", "Share %"], rows,
        [18, 6, 9, 9, 9, 9, 9, 7])

    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    rows = []
    for unit in units:
        values = by_unit[unit]
        rows.append([unit] + [f"{mw(values[kind]):.3f}" for kind in CLASSES[2:]] +
                    [f"{mw(sum(values.values())):.3f}"])
    lines += table("Power by unit and class, mW (clock tree and root under clock network)",
                   ["Unit", "Gates", "Registers", "Logic", "Hold", "Macros", "Total"], rows,
                   [16, 8, 9, 8, 8, 8, 8])

    registers = [inst for inst, kind in classes.items() if kind == "registers"]
    unclocked = [bare(inst) for inst in registers if inst not in sinks]
    gated = [inst for inst in registers if sinks.get(inst)]
    per_unit = defaultdict(lambda: [0, 0, 0.0, 0.0, 0, 0.0])
    for inst in registers:
        name = bare(inst)
        unit = owner_unit(inst, design, loads, output_net, cache)
        entry = per_unit[unit]
        total = power[name][1][3]
        data = activity.get(f"{name}.D") or activity.get(f"{name}.SI")
        clock = activity.get(f"{name}.CLK")
        quiet = bool(data and clock and clock[0] > 0 and data[0] < 0.01 * clock[0])
        if sinks.get(inst):
            entry[0] += 1
            entry[2] += total
        else:
            entry[1] += 1
            entry[3] += total
            if quiet:
                entry[4] += 1
                entry[5] += total
    rows = []
    for unit in sorted(per_unit, key=lambda unit: -per_unit[unit][3]):
        gated_count, free_count, gated_power, free_power, quiet_count, quiet_power = per_unit[unit]
        rows.append([unit, str(gated_count), str(free_count), f"{mw(gated_power):.3f}", f"{mw(free_power):.3f}",
                     str(quiet_count), f"{mw(quiet_power):.3f}"])
    lines += [f"Registers behind a functional clock gate: {len(gated)} of {len(registers)} "
              f"({100 * len(gated) / max(1, len(registers)):.1f}%). A free register is quiet when its data "
              "input toggles in under 1% of the clock's edges.", ""]
    lines += table("Registers by unit, gated and free, mW", [
        "Unit", "Gated", "Free", "Gated mW", "Free mW", "Quiet", "Quiet mW"], rows, [16, 6, 6, 9, 9, 6, 9])
    if unclocked:
        lines += [f"Registers that no clock port reaches: {len(unclocked)}", ""]

    fanout = Counter(gate for gate in sinks.values() if gate)
    rows = []
    gates = sorted((inst for inst, kind in classes.items() if kind == "clock gates"), key=bare)
    for inst in gates:
        name = bare(inst)
        clock = activity.get(f"{name}.CLK")
        gclk = activity.get(f"{name}.GCLK")
        if not clock or not gclk or clock[0] <= 0:
            problems.append(f"clock gate {name} has no clock activity")
            continue
        rows.append([name, str(fanout[inst]), f"{100 * gclk[0] / clock[0]:.1f}"])
    lines += table("Functional clock gates: registers and macros below, share of edges passed",
                   ["Gate", "Sinks", "Open %"], rows, [64, 6, 7])

    rows = []
    for inst in macros:
        name = bare(inst)
        enables = [f"{pin} {100 * activity[f'{name}.{pin}'][1]:.1f}" for pin in MACRO_ENABLE_PINS
                   if f"{name}.{pin}" in activity]
        if not enables:
            problems.append(f"macro {name} has no enable activity")
            continue
        gate = sinks.get(inst)
        rows.append([name, design.components[inst]["master"], f"{mw(power[name][1][3]):.3f}",
                     ", ".join(enables), bare(gate) if gate else "none"])
    name_width = max([48] + [len(row[0]) for row in rows])
    lines += table("Macros: Liberty power, share of cycles with each enable high, gate above the clock pin",
                   ["Macro", "Master", "mW", "Enables %", "Gate"], rows, [name_width, 18, 6, 28, 24])

    if problems:
        for problem in problems[:20]:
            print(f"FAIL  {problem}")
        print(f"FAIL  power_breakdown: {len(problems)} items without activity")
        return 1
    Path(args.report).write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"PASS  power_breakdown: {len(classes)} instances in {len(by_unit)} units, report {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
