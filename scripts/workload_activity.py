#!/usr/bin/env python3
# ------------------------------------------------------------------
# workload_activity.py  Workload activity of a stage netlist as SAIF
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

import scan_flush

ROOT = Path(__file__).resolve().parent.parent
SCOPE = "{top}.dut"
RUN = "+test=workload"
FROM_FILE = "saif"
PIN_COLUMNS = ["pin", "density_per_s", "duty", "source"]


class ActivityError(Exception):
    pass


# ------------------------------------------------------------------
# Bench and models
# ------------------------------------------------------------------

def read_design(path):
    design = json.loads(Path(path).read_text())
    bench = design["bench"]
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_rf"]
    if len(periods) != 1:
        raise ActivityError(f"{path} gives no single clk_rf period")
    if RUN not in bench["plusargs"]:
        raise ActivityError(f"{path} holds no {RUN} run")
    return bench, float(periods[0])


def write_files(args, bench, work):
    used = scan_flush.netlist_cells(args.netlist)
    scan_flush.write_kit_models(args.kit, used, scan_flush.own_modules(), work / "kit_cells.v")
    sources = scan_flush.OWN_MODELS + scan_flush.MACRO_MODELS + [work / "kit_cells.v", Path(args.netlist).resolve()]
    sources += [ROOT / name for name in bench["files"]]
    (work / "files.f").write_text("".join(f"{path}\n" for path in sources))

    # The bench opens its vectors by paths relative to the project root
    for folder in bench.get("data", []):
        link = work / folder
        link.parent.mkdir(parents=True, exist_ok=True)
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(ROOT / folder)


def activity_arguments(template, saif, scope):
    if "{file}" not in template or "{scope}" not in template:
        raise ActivityError("the activity arguments need {file} and {scope}")
    return shlex.split(template.format(file=saif, scope=scope, start=0))


# ------------------------------------------------------------------
# Run and judgment
# ------------------------------------------------------------------

def simulate(args):
    if not args.simulator.strip():
        raise ActivityError("no simulator command given")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench, period = read_design(args.design)
    write_files(args, bench, work)
    saif = work / "workload.saif"
    for name in ("workload.saif", "status.txt", "seconds.txt"):
        (work / name).unlink(missing_ok=True)

    command = shlex.split(args.simulator) + activity_arguments(args.activity, saif, SCOPE.format(top=bench["top"]))
    command += ["-f", str(work / "files.f"), "--top", bench["top"], RUN, f"+period_ns={period}"]
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    with open(work / "workload.out", "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=work, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise ActivityError(f"simulation passed its {args.timeout} s limit, see {work / 'workload.out'}")
    seconds = time.monotonic() - start
    (work / "status.txt").write_text(f"{status}\n")
    (work / "seconds.txt").write_text(f"{seconds:.0f}\n")
    print(f"simulation: {args.netlist}, {RUN} at {period} ns, build and run {seconds:.0f} s")
    run = read_run(work, period)
    print(f"PASS  workload run: BENCH PASS, {run['cycles']} cycles, "
          + ", ".join(f"{name} {value}" for name, value in run["figures"].items() if name != "cycles"))
    print(f"activity: {run['nanoseconds']:.0f} ns recorded in {saif}")
    return 0


def read_run(work, period):
    status = int((work / "status.txt").read_text())
    lines = (work / "workload.out").read_text(errors="replace").splitlines()
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        tail = "\n".join(lines[-15:])
        raise ActivityError(f"the workload run did not pass (exit {status}), see {work / 'workload.out'}:\n{tail}")
    figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE "))
    if "cycles" not in figures:
        raise ActivityError(f"{work / 'workload.out'} gives no FIGURE cycles")
    cycles = int(figures["cycles"])

    saif = work / "workload.saif"
    if not saif.exists():
        raise ActivityError(f"the simulator wrote no {saif}")
    with open(saif) as file:
        head = file.read(4096)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration:
        raise ActivityError(f"{saif} gives no TIMESCALE or DURATION")
    nanoseconds = int(duration.group(1)) * int(scale.group(1)) / (1 if scale.group(2) == "ns" else 1000)
    if nanoseconds < cycles * period:
        raise ActivityError(f"{saif} lasts {nanoseconds:.0f} ns, less than the run's {cycles} cycles")
    return {"cycles": cycles, "figures": figures, "nanoseconds": nanoseconds,
            "seconds": read_seconds(work / "seconds.txt")}


def read_seconds(path):
    text = path.read_text().split()
    if len(text) != 1:
        raise ActivityError(f"{path} holds no single time in seconds")
    return float(text[0])


# ------------------------------------------------------------------
# Annotation of the layout session
# ------------------------------------------------------------------

def read_annotation(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w[\w ]*?)\s+(\d+)\s*", line)
        if not match:
            raise ActivityError(f"{path}: unread line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or sum(counts.values()) == 0:
        raise ActivityError(f"{path} gives no count of unannotated pins")
    return counts


def read_pins(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != PIN_COLUMNS:
        raise ActivityError(f"{path}: not a pin activity table")
    pins = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(PIN_COLUMNS):
                raise ValueError
            pins[fields[0]] = (float(fields[1]), float(fields[2]), fields[3])
        except ValueError:
            raise ActivityError(f"{path}:{number}: unparsed line '{line[:60]}'")
    if not pins:
        raise ActivityError(f"{path}: no pin")
    return pins


def row(label, value):
    return f"{label:<42}  {value}"


def check(args):
    work = Path(args.work)
    run = read_run(Path(args.simulation), read_design(args.design)[1])
    counts = read_annotation(work / "annotation.txt")
    pins = read_pins(work / "pins.tsv")
    session = read_seconds(work / "session.time")

    total = sum(counts.values())
    annotated = counts.get(FROM_FILE, 0)
    share = 100.0 * (total - annotated) / total
    listed = [name for name, (density, duty, source) in pins.items() if source != FROM_FILE]
    failures = []
    if share > args.unannotated_max:
        failures.append(f"FAIL  {total - annotated} of {total} pins ({share:.2f}%) have no activity from the "
                        f"file, limit {args.unannotated_max}%")
    if listed:
        failures.append(f"FAIL  {len(listed)} of {len(pins)} gate, macro and register pins take no activity from "
                        f"the file, such as {', '.join(listed[:4])}")
    print(f"pins: {annotated} of {total} annotated from the file, {total - annotated} ({share:.2f}%) not, "
          f"limit {args.unannotated_max}%")
    print(f"listed pins: {len(pins) - len(listed)} of {len(pins)} annotated")
    for failure in failures:
        print(failure)
    if failures:
        return 1

    others = ", ".join(f"{name} {value}" for name, value in run["figures"].items() if name != "cycles")
    tree = "built, with its buffers and any hold buffers" if args.tree else \
        "not built yet, so neither tree nor hold buffers are counted"
    rule = "=" * 42 + "  " + "=" * 56
    lines = ["Workload run and annotation", "", rule, row("Item", "Value"), rule,
             row("Run", f"{RUN} on {args.netlist}, BENCH PASS"),
             row("Cycles of clk_rf", f"{run['cycles']:,}, from reset to the end of the run"),
             row("Other figures of the run", others),
             row("Activity recorded", f"{run['nanoseconds']:,.0f} ns from time 0"),
             row("Pins annotated from the SAIF", f"{annotated:,} of {total:,} ({share:.2f}% not, "
                                                  f"limit {args.unannotated_max}%)"),
             row("Gate, macro and register pins annotated", f"{len(pins) - len(listed):,} of {len(pins):,}"),
             row("Parasitics", args.parasitics),
             row("Clock tree", tree),
             row("Simulation, build and run", f"{run['seconds']:.0f} s"),
             row("Layout session", f"{session:.0f} s"),
             rule, ""]
    Path(args.summary).write_text("\n".join(lines))
    print("\n".join(lines))
    return 0


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Workload activity of a netlist under the top-level testbench")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("simulate", help="run the workload on the netlist and record SAIF")
    run.add_argument("--netlist", required=True)
    run.add_argument("--simulator", required=True, help="command that compiles and runs -f FILES --top TOP")
    run.add_argument("--activity", required=True,
                     help="simulator arguments that record activity from {start} into {file} under {scope}")
    run.add_argument("--kit", help="folder of the kit's cell models",
                     default=os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/verilog/stdcell")
    run.add_argument("--timeout", type=int, default=1800, help="seconds for build and run")

    annotation = commands.add_parser("check", help="judge the run and the annotation of the layout session")
    annotation.add_argument("--simulation", required=True, help="folder of the workload run")
    annotation.add_argument("--unannotated-max", type=float, default=0.1, help="pins without activity, %%")
    annotation.add_argument("--netlist", required=True, help="netlist that the run simulated")
    annotation.add_argument("--parasitics", required=True, help="parasitics of the layout session")
    annotation.add_argument("--tree", type=int, choices=(0, 1), required=True, help="1 once the clock tree is built")
    annotation.add_argument("--summary", required=True, help="report section written when the check passes")

    for command in (run, annotation):
        command.add_argument("--work", required=True)
        command.add_argument("--design", default=str(ROOT / "design.json"))
    args = parser.parse_args()

    try:
        if args.command == "simulate":
            return simulate(args)
        return check(args)
    except (ActivityError, scan_flush.FlushError, OSError, KeyError, ValueError, TypeError,
            json.JSONDecodeError) as error:
        print(f"FAIL  workload activity: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
