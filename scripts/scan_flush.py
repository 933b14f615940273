#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_flush.py  Scan shift simulation of the stitched netlist
# ------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v")
FLAVORS = ("R", "L", "SL")
OWN_MODELS = [ROOT / "tests/scan_cells.sv", ROOT / "tb/cells/asap7_cells.sv"]
MACRO_MODELS = sorted((ROOT / "tb/macros").glob("*.sv"))
TESTBENCH = ROOT / "tests/scan_flush_tb.sv"
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

PREAMBLE = 64
WALK = 64

# The testbench's clock and the cycles that it resets before the first shift.
# Its shift cycle n starts at the falling edge (RESET_CYCLES + 1 + n) * PERIOD_PS.
PERIOD_PS = 10000
RESET_CYCLES = 4


class FlushError(Exception):
    pass


# ------------------------------------------------------------------
# Chains and pattern
# ------------------------------------------------------------------

def port_index(name, prefix):
    match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", name)
    if not match:
        raise FlushError(f"chain port {name} is not {prefix}[N]")
    return int(match.group(1))


def read_chains(path):
    chains = []
    for chain in json.loads(Path(path).read_text())["chains"]:
        if chain["length"] != len(chain["flops"]) or chain["length"] < 1:
            raise FlushError(f"{chain['scan_in']}: length {chain['length']} for {len(chain['flops'])} flops")
        chains.append({
            "input": port_index(chain["scan_in"], "scan_in"),
            "output": port_index(chain["scan_out"], "scan_out"),
            "length": chain["length"],
            "inverted": bool(chain["scan_out_inverted"]),
        })
    if not chains:
        raise FlushError(f"{path} lists no chain")
    return chains


def pattern_bit(cycle, port):
    # 0011 repeated, with one walking one across the ports in between
    if PREAMBLE <= cycle < PREAMBLE + WALK:
        return int(cycle - PREAMBLE == port)
    return (cycle // 2) % 2


def make_stimulus(args, chains):
    longest = max(c["length"] for c in chains)
    if args.pattern == "flush":
        cycles = longest + PREAMBLE + WALK
        return [[pattern_bit(cycle, port) for port in range(8)] for cycle in range(cycles)]

    # Random bits fill the chains for the preamble and one chain length, and keep
    # shifting through the recorded window.
    draw = random.Random(args.seed)
    cycles = PREAMBLE + longest + args.window
    return [[draw.getrandbits(1) for port in range(8)] for cycle in range(cycles)]


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

def netlist_cells(path):
    text = Path(path).read_text()
    if not re.search(r"^\s*module\s+fordyce_dpd\b", text, re.M):
        raise FlushError(f"{path} holds no module fordyce_dpd")
    cells = set(re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    return cells - KEYWORDS


def own_modules():
    names = set()
    for path in OWN_MODELS:
        text = path.read_text()
        names.update(re.findall(r"^module\s+(\w+)", text, re.M))
        names.update(re.findall(r"^`\w+_(?:FLOP|CELL)\((\w+)\)", text, re.M))
    return names


def write_kit_models(kit, used, skip, path):
    # Combinational cells only, under each flavor's name, with the zero-delay specify blocks dropped
    blocks = ["`timescale 1ns/1ps"]
    for name in KIT_FILES:
        text = (Path(kit) / name).read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(0), flags=re.S)
            for flavor in FLAVORS:
                cell = f"{match.group(1)}_ASAP7_75t_{flavor}"
                if cell in used and cell not in skip:
                    blocks.append(body.replace(f"{match.group(1)}_ASAP7_75t_R", cell, 1))
    Path(path).write_text("\n\n".join(blocks) + "\n")


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

def activity_arguments(args, work, first):
    # The simulator's own options come from the caller, with the file, scope and
    # start time filled in.
    if not args.window:
        return []
    if "{file}" not in args.activity or "{start}" not in args.activity:
        raise FlushError("the activity arguments need {file} and {start}")
    (work / "shift.saif").unlink(missing_ok=True)
    return shlex.split(args.activity.format(file=work / "shift.saif", scope="scan_flush_tb.dut",
                                            start=(RESET_CYCLES + 1 + first) * PERIOD_PS))


def check_activity(path, window):
    if not path.exists():
        raise FlushError(f"the simulator wrote no {path}")
    with open(path) as saif:
        head = saif.read(4096)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration:
        raise FlushError(f"{path} gives no TIMESCALE or DURATION")
    ticks = int(duration.group(1)) * int(scale.group(1)) * (1000 if scale.group(2) == "ns" else 1)
    if ticks != window * PERIOD_PS:
        raise FlushError(f"{path} lasts {ticks} ps, not the {window} cycles of the window")
    print(f"activity: {window} shift cycles recorded in {path}")


def simulate(args, work, cycles, extra):
    if not args.simulator.strip():
        raise FlushError("no simulator command given")
    command = shlex.split(args.simulator) + extra + [
        "-f", str(work / "files.f"), "--top", "scan_flush_tb",
        f"+stimulus={work / 'stimulus.txt'}", f"+response={work / 'response.txt'}", f"+cycles={cycles}"]
    (work / "response.txt").unlink(missing_ok=True)
    start = time.monotonic()
    with open(work / "simulation.log", "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise FlushError(f"simulation passed its {args.timeout} s limit, see {work / 'simulation.log'}")
    seconds = time.monotonic() - start
    log_text = (work / "simulation.log").read_text(errors="replace")
    if status != 0 or "SCAN FLUSH DONE" not in log_text:
        tail = "\n".join(log_text.splitlines()[-15:])
        raise FlushError(f"simulation failed (exit {status}) after {seconds:.0f} s:\n{tail}")
    print(f"simulation: {cycles} shift cycles, build and run {seconds:.0f} s")
    return [line.strip() for line in (work / "response.txt").read_text().splitlines()]


def misses(stimulus, response, chain, delay, inverted):
    port = 7 - chain["output"]
    return [cycle for cycle in range(delay, len(response))
            if response[cycle][port] != str(stimulus[cycle - delay][chain["input"]] ^ inverted)]


def check_chain(stimulus, response, chain):
    length = chain["length"]
    label = f"scan_in[{chain['input']}] to scan_out[{chain['output']}], {length} flops"
    label += ", inverted" if chain["inverted"] else ""
    missed = misses(stimulus, response, chain, length, chain["inverted"])
    if not missed:
        print(f"PASS  {label}")
        return True

    # Name the shift that the response does show, if any near the expected one
    seen = [f"{delay} flops{', inverted' if inverted else ''}"
            for delay in range(max(1, length - PREAMBLE), length + PREAMBLE) for inverted in (0, 1)
            if not misses(stimulus, response, chain, delay, inverted)]
    found = f", seen as {' or '.join(seen)}" if seen else ""
    print(f"FAIL  {label}: {len(missed)} of {len(response) - length} cycles differ from cycle {missed[0]}{found}")
    return False


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs -f FILES --top TOP")
    parser.add_argument("--kit", help="folder of the kit's cell models",
                        default=os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/verilog/stdcell")
    parser.add_argument("--work", default="build/scan_flush")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for build and run")
    parser.add_argument("--pattern", choices=("flush", "random"), default="flush")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random pattern")
    parser.add_argument("--window", type=int, default=0,
                        help="shift cycles recorded after the chains fill, random pattern only")
    parser.add_argument("--activity", default="",
                        help="simulator arguments that record activity from {start} into {file} under {scope}")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(args.chains)
        if args.window and args.pattern != "random":
            raise FlushError("a recorded window needs the random pattern")
        stimulus = make_stimulus(args, chains)
        cycles = len(stimulus)
        (work / "stimulus.txt").write_text("".join("".join(str(b) for b in reversed(bits)) + "\n" for bits in stimulus))

        used = netlist_cells(args.netlist)
        write_kit_models(args.kit, used, own_modules(), work / "kit_cells.v")
        sources = OWN_MODELS + MACRO_MODELS + [work / "kit_cells.v", Path(args.netlist).resolve(), TESTBENCH]
        (work / "files.f").write_text("".join(f"{path}\n" for path in sources))

        response = simulate(args, work, cycles, activity_arguments(args, work, cycles - args.window))
        if len(response) != cycles or any(not re.fullmatch(r"[01xz]{8}", line) for line in response):
            raise FlushError(f"response has {len(response)} lines of 8 bits for {cycles} cycles")
        if args.window:
            check_activity(work / "shift.saif", args.window)
    except (FlushError, OSError, KeyError, ValueError, TypeError, json.JSONDecodeError) as error:
        print(f"FAIL  scan flush could not run: {type(error).__name__}: {error}")
        return 1

    failures = sum(not check_chain(stimulus, response, chain) for chain in chains)
    print(f"scan_flush: {len(chains) - failures} chains passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
