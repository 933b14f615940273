#!/usr/bin/env python3
# ------------------------------------------------------------------
# eqcheck_run.py  Netlist against RTL proof, unit by unit
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOOLS = Path(__file__).resolve().parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

CELL_LIBRARIES = [
    f"asap7sc7p5t_{group}_{flavor}_SS_nldm_{stamp}.{suffix}"
    for flavor in ("LVT", "SLVT", "RVT")
    for group, stamp, suffix in (
        ("AO", "211120", "lib.gz"),
        ("INVBUF", "220122", "lib.gz"),
        ("OA", "211120", "lib.gz"),
        ("SIMPLE", "211120", "lib.gz"),
        ("SEQ", "220123", "lib"),
    )
]
MACRO_LIBRARIES = [
    "fakeram_256x128.lib",
    "fakeram_256x64.lib",
    "fakeram7_64x256.lib",
    "fakeregfile_128x64.lib",
]

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# The chains are stitched in layout only, so the scan outputs are compared
# nowhere and scan_en is held at 0
REMOVED_PORTS = ["scan_out"]
TOP_CLOCKS = ["clk_rf", "clk_bb", "scan_clk"]
TOP_RESET = "rst_n"
SCAN_ENABLE = "scan_en"

# Units run on the core clock and take the core resets synchronously. At
# the top the core clock is stopped while rst_n is low, so a reset held
# there leaves most unit registers unset; at a unit's own ports the reset
# is held over running clock edges instead. Two edges is what the units
# get after rst_n rises, so no more are assumed.
UNIT_CLOCK = "clk"
UNIT_RESETS = ["rst_core_n", "ident_rst_n"]
RESET_CYCLES = 2

# Findings after which an x of the RTL may take any value in the netlist
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}

VERDICTS = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}


def fail(message):
    """A run that can't be set up ends with 3, never with a verdict."""
    print(f"eqcheck_run: {message}", file=sys.stderr)
    sys.exit(3)


# ------------------------------------------------------------------
# Netlist text
# ------------------------------------------------------------------

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\\?[\w$]+)\s+(\\\S+|[\w$]+)\s*\(", re.M)


def read_modules(path):
    text = path.read_text()
    return {match.group(1): match.group(0) for match in MODULE.finditer(text)}


def kept_instances(modules, parent):
    """Instances in a module whose module the netlist defines, as name: module."""
    found = {}
    for kind, name in INSTANCE.findall(modules[parent]):
        if kind in modules and kind != parent:
            found[name.lstrip("\\")] = kind
    return found


def unit_tree(modules, top):
    """Every kept instance below the top, by its path, as path: (module, parent path)."""
    tree = {}
    pending = [(path, module, "") for path, module in kept_instances(modules, top).items()]
    while pending:
        path, module, parent = pending.pop()
        tree[path] = (module, parent)
        for name, child in kept_instances(modules, module).items():
            pending.append((f"{path}.{name}", child, path))
    return tree


def base_module(name):
    return re.sub(r"\$\d+$", "", name)


def strip_ports(text, top, ports):
    """Turn the given outputs of the top into plain wires."""
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"\boutput(\s+(\[[^\]]*\]\s*)?){port}\s*;", rf"wire\1{port};", text, count=1)
        if count != 1:
            fail(f"no output {port} in the netlist")
    return text


# Two-input gates and the cell that inverts their output, for a run that must fail
INVERTED = {"NAND2": "AND2x2", "AND2": "NAND2x1", "NOR2": "OR2x2", "OR2": "NOR2x1"}


def break_gate(text):
    """Invert the output of the first two-input gate that synthesis made."""
    match = re.search(r"^(\s*)(NAND2|AND2|NOR2|OR2)x\w+?_ASAP7_75t_(\w+)\s+(\\?\S*?_\d+_)(?=\s)", text, re.M)
    if match is None:
        fail("no two-input gate to change")
    cell = f"{INVERTED[match.group(2)]}_ASAP7_75t_{match.group(3)}"
    print(f"eqcheck_run: gate {match.group(4).lstrip(chr(92))} changed from {match.group(2)} to {cell}", flush=True)
    return text[: match.start()] + f"{match.group(1)}{cell} {match.group(4)}" + text[match.end():]


# ------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------

def instance_parameters(sources, top, parameters):
    """Parameter values that the RTL top gives each of its instances."""
    text = None
    for line in sources.read_text().splitlines():
        path = Path(line.strip())
        if line.strip() and re.search(rf"^\s*module\s+{top}\b", path.read_text(), re.M):
            text = path.read_text()
    if text is None:
        fail(f"no source holds module {top}")
    text = re.sub(r"//[^\n]*", "", text)
    result = {}
    for match in re.finditer(r"\b(\w+)\s*#\s*\(", text):
        depth, position = 1, match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        name = re.match(r"\s*(\w+)\s*\(", text[position:])
        if name is None:
            continue
        values = []
        for key, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", text[match.end():position - 1]):
            if expression in parameters:
                values.append(f"{key}={parameters[expression]}")
            elif re.fullmatch(r"\d+", expression):
                values.append(f"{key}={expression}")
            else:
                fail(f"parameter {key} of {name.group(1)} is not a plain value")
        result[name.group(1)] = values
    return result


def parameterized_modules(sources):
    """Modules that some source instantiates with parameters."""
    found = set()
    for line in sources.read_text().splitlines():
        if line.strip():
            text = re.sub(r"//[^\n]*", "", Path(line.strip()).read_text())
            found.update(re.findall(r"^\s*(\w+)\s*#\s*\(", text, re.M))
    return found


# ------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------

def run(command, log, cwd=None):
    words = [str(word) for word in command]
    with open(log, "w") as stream:
        stream.write("+ " + " ".join(words) + "\n")
        stream.flush()
        return subprocess.run(words, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


def write_reference(folder, top, libraries, args, parameters=(), boxes=(), removed=()):
    reference = folder / "in" / "ref.v"
    findings = folder / "in" / "ref.findings"
    command = ["gatesyn", "ref", "--top", top, "--threads", "1", "-o", reference, "--findings", findings]
    for parameter in parameters:
        command += ["-G", parameter]
    for library in libraries:
        command += ["--lib", library]
    for box in boxes:
        command += ["--blackbox", box]
    for port in removed:
        command += ["--remove-port", port]
    command += ["-f", args.sources.resolve()]
    if run(command, folder / "ref.log") != 0:
        fail(f"no reference for {top}, see {folder / 'ref.log'}")
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip() and not line.startswith("#")}
    return "dont_care" if kinds & DONT_CARE_KINDS else "free"


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def as_map(pairs):
    return "{" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}"


def write_job(folder, libraries, args, golden, candidate, golden_top, candidate_top, claim, clocks, constants):
    template = (TOOLS / "eqcheck_job.yaml").read_text()
    (folder / "job.yaml").write_text(template.format(
        golden=golden,
        candidate=candidate,
        golden_top=golden_top,
        candidate_top=candidate_top,
        liberty_files=quoted(libraries),
        claim=claim,
        clocks=quoted(clocks),
        constants=as_map(constants),
        threads=args.job_threads,
        wall=args.wall,
    ))


def replace_claim(golden_x, resets):
    lines = ["mode: replace", f"golden_x: {golden_x}", "coarse_cells: true", "clock_gates: as_enables"]
    if resets:
        lines += [f"reset: {as_map((name, 0) for name in resets)}", f"reset_cycles: {RESET_CYCLES}"]
    return "\n".join(lines)


def with_boxes(text, children):
    """Name the kept modules inside a module as the reference's boxes."""
    for module in set(children.values()):
        text = re.sub(rf"^(\s*){re.escape(module)}(\s)", rf"\g<1>{base_module(module)}\2", text, flags=re.M)
    return text


def prepare_unit(name, module, modules, parameters, libraries, args, broken):
    folder = args.work / folder_name(name)
    (folder / "in").mkdir(parents=True)
    base = base_module(module)
    children = kept_instances(modules, module)
    boxes = sorted({base_module(child) for child in children.values()})
    golden_x = write_reference(folder, base, libraries, args, parameters.get(name, []), boxes)
    text = with_boxes(modules[module], children)
    if broken:
        text = break_gate(text)
    (folder / "in" / "net.v").write_text(text + "\n")
    ports = re.search(r"\((.*?)\);", text, re.S).group(1)
    resets = [reset for reset in UNIT_RESETS if re.search(rf"\b{reset}\b", ports)]
    write_job(folder, libraries, args,
              golden="['in/ref.v', 'in/ref.v.boxes']", candidate="['in/net.v', 'in/ref.v.boxes']",
              golden_top=base, candidate_top=module,
              claim=replace_claim(golden_x, resets), clocks=[UNIT_CLOCK], constants=[])


def prepare_top(units, modules, libraries, args, broken):
    folder = args.work / "top"
    (folder / "in").mkdir(parents=True)
    boxes = sorted({base_module(module) for module in units.values()})
    golden_x = write_reference(folder, args.top, libraries, args, args.param, boxes, REMOVED_PORTS)

    # The units become boxes of the reference's own names
    text = with_boxes(strip_ports(modules[args.top], args.top, REMOVED_PORTS), units)
    if broken:
        text = break_gate(text)
    (folder / "in" / "net.v").write_text(text + "\n")
    write_job(folder, libraries, args,
              golden="['in/ref.v', 'in/ref.v.boxes']", candidate="['in/net.v', 'in/ref.v.boxes']",
              golden_top=args.top, candidate_top=args.top,
              claim=replace_claim(golden_x, [TOP_RESET]), clocks=TOP_CLOCKS, constants=[(SCAN_ENABLE, 0)])


CELL_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;[ \t]*\n?", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")


def drop_spares(text, prefix):
    """Take off the spare cells that drive nothing but scan inputs and other such spares.

    A spare flop has no partner in the synthesis netlist, and the checker stops on it.
    A spare that the netlist uses drives a function pin and stays."""
    cells = {}
    for match in CELL_INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        cells[name] = (match.group(1), dict(PIN.findall(match.group(3))), match)
    loads = {}
    for name, (_, pins, _) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    dropped = set()
    while True:
        added = False
        for name, (master, pins, _) in cells.items():
            if not name.startswith(prefix) or name in dropped:
                continue
            outputs = [net for pin, net in pins.items() if pin in ("Y", "QN", "L", "H")]
            if all(load in dropped or load == name or pin == "SI" or pin in ("Y", "QN", "L", "H")
                   for net in outputs for load, pin in loads.get(net, [])):
                dropped.add(name)
                added = True
        if not added:
            break
    spans = sorted((cells[name][2].start(), cells[name][2].end()) for name in dropped)
    parts = []
    last = 0
    for start, end in spans:
        parts.append(text[last:start])
        last = end
    parts.append(text[last:])
    text = "".join(parts)

    # The chain runs past a dropped spare flop, from its scan input to the next flop.
    bypass = {}
    for name in dropped:
        pins = cells[name][1]
        if "QN" in pins and "SI" in pins:
            bypass[pins["QN"]] = pins["SI"]
    for net in bypass:
        source = bypass[net]
        while source in bypass:
            source = bypass[source]
        text = re.sub(rf"\(\s*{re.escape(net)}\s*\)", lambda match, source=source: f"({source} )", text)
    print(f"eqcheck_run: {len(dropped)} unused spare cells taken off the netlist under test, "
          f"{len(bypass)} scan links run past them", flush=True)
    return text


def prepare_netlist(libraries, args, broken):
    """The netlist against the synthesis netlist that keeps the units, register by register."""
    folder = args.work / "netlist"
    (folder / "in").mkdir(parents=True)
    (folder / "in" / "units.v").write_text(strip_ports(args.units.read_text(), args.top, REMOVED_PORTS))
    text = strip_ports(args.netlist.read_text(), args.top, REMOVED_PORTS)
    if args.spares:
        text = drop_spares(text, args.spares)
    if broken:
        text = break_gate(text)
    (folder / "in" / "net.v").write_text(text)
    write_job(folder, libraries, args, golden="['in/units.v']", candidate="['in/net.v']",
              golden_top=args.top, candidate_top=args.top,
              claim="registers: paired\ncoarse_cells: false", clocks=TOP_CLOCKS, constants=[(SCAN_ENABLE, 0)])


def folder_name(name):
    return re.sub(r"[^\w.]", "_", name)


def prove(name, args):
    folder = args.work / folder_name(name)
    start = time.monotonic()

    # Each job gets what is left of the run's time, so that CI sees an end
    left = int(args.deadline - start)
    if left < 30:
        print(f"eqcheck_run: {name:<16} {'not run, no time left':<16}", flush=True)
        return 2
    job = folder / "job.yaml"
    job.write_text(re.sub(r"(?m)^budget_wall_s: .*$", f"budget_wall_s: {min(args.wall, left)}", job.read_text()))

    status = run(["eqcheck", "--config", "job.yaml"], folder / "run.log", cwd=folder)
    seconds = time.monotonic() - start
    verdict = VERDICTS.get(status, f"refused or failed ({status})")
    print(f"eqcheck_run: {name:<16} {verdict:<16} {seconds:6.0f} s", flush=True)
    return status


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL, unit by unit")
    parser.add_argument("--netlist", required=True, type=Path, help="flat netlist under test")
    parser.add_argument("--units", required=True, type=Path, help="synthesis netlist that keeps the units")
    parser.add_argument("--sources", required=True, type=Path)
    parser.add_argument("--top", default="fordyce_dpd")
    parser.add_argument("--param", action="append", default=[], help="parameter of the top, as NAME=VALUE")
    parser.add_argument("--unit", action="append", default=[], help="instance of a unit that is proved alone")
    parser.add_argument("--work", default="build/equiv", type=Path)
    parser.add_argument("--threads", default=4, type=int)
    parser.add_argument("--wall", default=240, type=int, help="seconds for each job")
    parser.add_argument("--total", default=300, type=int, help="seconds for all jobs")
    parser.add_argument("--only", action="append", help="job to run: a unit, top or netlist")
    parser.add_argument("--spares", help="name prefix of spare cells, taken off the netlist while unused")
    parser.add_argument("--break", dest="broken", help="job whose netlist gets one changed gate")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder
    args.work = args.work.resolve()
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)

    libraries = [KIT / name for name in CELL_LIBRARIES + MACRO_LIBRARIES]
    for library in libraries:
        if not library.is_file():
            fail(f"missing library {library}")

    # Units of the netlist against the list
    modules = read_modules(args.units)
    if args.top not in modules:
        fail(f"no module {args.top} in {args.units}")
    units = kept_instances(modules, args.top)
    unlisted = sorted(set(units) - set(args.unit))
    missing = sorted(set(args.unit) - set(units))
    if unlisted:
        fail(f"units that no job proves: {' '.join(unlisted)}")
    if missing:
        fail(f"listed units that the netlist does not keep: {' '.join(missing)}")

    # Modules kept inside a unit are proved alone too, and are boxes in its job.
    # Only the top's parameters are passed on, so such modules may take none.
    tree = unit_tree(modules, args.top)
    parameterized = parameterized_modules(args.sources)
    for path, (module, parent) in sorted(tree.items()):
        if parent and base_module(module) in parameterized:
            fail(f"{path} is kept inside a unit and takes parameters")
    jobs = sorted(tree) + ["top", "netlist"]
    chosen = args.only or ([args.broken] if args.broken else jobs)
    unknown = sorted(set(chosen) - set(jobs))
    if unknown:
        fail(f"no job named {' '.join(unknown)}")
    if args.broken and args.broken not in chosen:
        fail(f"the changed job {args.broken} is not run")

    # Jobs share the threads
    parallel = min(len(chosen), args.threads)
    args.job_threads = max(1, args.threads // parallel)
    parameters = instance_parameters(args.sources, args.top, dict(item.split("=", 1) for item in args.param))
    for name in chosen:
        broken = name == args.broken
        if name == "top":
            prepare_top(units, modules, libraries, args, broken)
        elif name == "netlist":
            prepare_netlist(libraries, args, broken)
        else:
            prepare_unit(name, tree[name][0], modules, parameters, libraries, args, broken)

    # Longest first, by the size of the candidate
    args.deadline = time.monotonic() + args.total
    order = sorted(chosen, key=lambda name: -(args.work / folder_name(name) / "in" / "net.v").stat().st_size)
    with ThreadPoolExecutor(parallel) as pool:
        statuses = dict(zip(order, pool.map(lambda name: prove(name, args), order)))

    # Only a pass counts; 2 is no answer, which may hide a real fault
    failed = sorted(name for name, status in statuses.items() if status != 0)
    print(f"eqcheck_run: {args.netlist} against the RTL: {len(chosen) - len(failed)} of {len(chosen)} jobs equivalent"
          + (f", failed: {' '.join(failed)}" if failed else ""))
    if not failed:
        return 0
    if any(statuses[name] == 1 for name in failed):
        return 1
    return 2 if all(statuses[name] == 2 for name in failed) else 3


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        fail("the run broke off")
    sys.exit(status)
