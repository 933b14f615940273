#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_line_proofs.py  Circular delay lines proved against shift form
# ------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
FORMAL = Path(__file__).resolve().parent
LINE_SOURCE = ROOT / "rtl" / "dpd_delay_line.sv"
GATE_SOURCE = ROOT / "rtl" / "dpd_clock_gate.sv"
CELL_MODELS = ROOT / "tb" / "cells" / "asap7_cells.sv"
MITER_SOURCES = [FORMAL / "line_shift.sv", FORMAL / "line_part_check.sv", FORMAL / "line_miter.sv"]

# Each proof names the geometry of the miter and the line geometries that it
# holds. A tapped line is two lines in a row, as in the basis generator.
PROOFS = {
    "main":  {"stages": 34, "width": 32, "tap": 0, "lines": [(34, 32)]},
    "basis": {"stages": 8,  "width": 32, "tap": 4, "lines": [(4, 32), (4, 32)]},
    "index": {"stages": 17, "width": 10, "tap": 0, "lines": [(17, 10)]},
    "error": {"stages": 7,  "width": 32, "tap": 0, "lines": [(7, 32)]},
}

# Each failing case breaks a copy of the line by one replacement, which must
# match exactly once.
CASES = ROOT / "tests" / "cases" / "line_proofs"

# Gated clocks become clock enables, and the script stops if a latch or a
# clock other than clk is left, since the proof would then be unsound.
PREPARE = """prep -top line_miter
flatten
memory_map
opt -fast
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
select -assert-none t:*dff* %x:+[CLK] w:* %i w:clk %d
"""


class ProofError(Exception):
    pass


# ------------------------------------------------------------------
# Lines in the design
# ------------------------------------------------------------------

# Every instance of the line in the elaborated top is found by its pointer,
# its output gate's clock and its entries, and its geometry is read from the
# entries' count and width.
def design_lines(design, models, work):
    files = [ROOT / path for path in design["files"]] + models
    dump = work / "lines.il"
    script = (f"read_slang --top {design['top']} {' '.join(map(str, files))}; "
              f"dump -o {dump} w:*.pointer w:*.output_clk w:*.g_entry[*].word")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0 or not dump.is_file():
        raise ProofError(f"the design could not be elaborated: {(result.stderr or result.stdout).strip()[-400:]}")

    wires = [(int(width or 1), name) for width, name in
             re.findall(r"^\s*wire (?:width (\d+) )?(?:\w+ \d+ )*\\(\S+)$", dump.read_text(), re.M)]
    names = {name for _, name in wires}
    lines = {}
    for width, name in wires:
        match = re.fullmatch(r"(.+)\.g_entry\[(\d+)\]\.word", name)
        if match and f"{match.group(1)}.pointer" in names and f"{match.group(1)}.output_clk" in names:
            entry = lines.setdefault(match.group(1), {"entries": set(), "widths": set()})
            entry["entries"].add(int(match.group(2)))
            entry["widths"].add(width)
    if not lines:
        raise ProofError("no circular line found in the design")

    found = {}
    for path, entry in sorted(lines.items()):
        count = len(entry["entries"])
        if entry["entries"] != set(range(count)) or len(entry["widths"]) != 1:
            raise ProofError(f"{path}: entries {sorted(entry['entries'])} of widths {sorted(entry['widths'])}")
        found[path] = (count + 1, entry["widths"].pop())
    return found


# ------------------------------------------------------------------
# Proof jobs
# ------------------------------------------------------------------

def line_source(work, fault):
    text = LINE_SOURCE.read_text()
    if fault:
        case = tomllib.loads((CASES / f"{fault}.toml").read_text())
        if ROOT / case["source"] != LINE_SOURCE:
            raise ProofError(f"case {fault} breaks {case['source']}, not {LINE_SOURCE.relative_to(ROOT)}")
        text, count = re.subn(case["pattern"], case["replacement"], text)
        if count != 1:
            raise ProofError(f"{LINE_SOURCE.relative_to(ROOT)} no longer matches case {fault} ({count} matches)")
    copy = work / "src" / LINE_SOURCE.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return copy


# One job a proof and bit, each in a folder of its own. The bit is fixed for
# each job, so that the solver sees one bit of every word, and the jobs of a
# proof cover all bits. A broken copy gets two jobs on bit 0: the proof, which
# must not pass, and a search from the reset for a real trace through the
# ports' assertions alone, which must find one.
def write_job(folder, proof, sources, bit, mode, depth, checks, timeout):
    names = " ".join(path.name for path in sources)
    folder.mkdir(parents=True)
    text = f"[options]\nmode {mode}\nmulticlock off\ndepth {depth}\ntimeout {timeout}\n\n"
    text += "[engines]\nsmtbmc yices\n\n"
    text += (f"[script]\nread_slang -G STAGES={proof['stages']} -G WIDTH={proof['width']} -G TAP={proof['tap']} "
             f"-G BIT={bit} -G CHECKS={checks} --top line_miter {names}\n" + PREPARE + "\n")
    text += "[files]\n" + "\n".join(str(path) for path in sources) + "\n"
    (folder / "line.sby").write_text(text)


def write_jobs(work, proofs, line, fault, timeout):
    sources = [line, GATE_SOURCE, CELL_MODELS] + MITER_SOURCES
    jobs = []
    for name in proofs:
        proof = PROOFS[name]
        if fault:
            write_job(work / f"{name}_proof", proof, sources, 0, "prove", 1, 1, timeout)
            write_job(work / f"{name}_trace", proof, sources, 0, "bmc", proof["stages"] + 6, 0, timeout)
            jobs += [(name, work / f"{name}_proof", {"FAIL", "UNKNOWN"}), (name, work / f"{name}_trace", {"FAIL"})]
            continue
        for bit in range(proof["width"]):
            write_job(work / f"{name}_bit{bit:02d}", proof, sources, bit, "prove", 1, 1, timeout)
            jobs.append((name, work / f"{name}_bit{bit:02d}", {"PASS"}))
    return jobs


# Status, seconds and the first assertion that a trace broke, as file:line
def run_job(folder, limit):
    start = time.monotonic()
    try:
        with open(folder / "sby.log", "w") as log:
            subprocess.run(["sby", "-f", "line.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                           timeout=limit)
    except subprocess.TimeoutExpired:
        return "KILLED", time.monotonic() - start, ""
    status = folder / "line" / "status"
    fields = status.read_text().split() if status.is_file() else []
    log = folder / "line" / "logfile.txt"
    broken = re.findall(r"failed assertion \S+ at ([\w.]+:\d+)\S* step (\d+)",
                        log.read_text(errors="replace")) if log.is_file() else []
    detail = f"{broken[0][0]} at step {broken[0][1]}" if broken else ""
    return (fields[0] if fields else "NONE"), time.monotonic() - start, detail


# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prove each circular delay line equal to its shift form")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models for the elaboration")
    parser.add_argument("--work", default="build/line_proofs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120, help="seconds a job")
    parser.add_argument("--only", nargs="+", choices=sorted(PROOFS), help="proofs to run, all by default")
    parser.add_argument("--break", dest="fault", choices=sorted(path.stem for path in CASES.glob("*.toml")),
                        help="a case of tests/cases/line_proofs that breaks the copy of the line")
    args = parser.parse_args()

    work = ROOT / args.work
    proofs = args.only or list(PROOFS)
    try:
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        design = json.loads((ROOT / args.design).read_text())
        models = sorted({path for pattern in args.models for path in ROOT.glob(pattern)})
        if not models:
            raise ProofError(f"no model matches {' '.join(args.models)}")

        proved = {line for proof in PROOFS.values() for line in proof["lines"]}
        found = design_lines(design, models, work)
        unproved = {path: geometry for path, geometry in found.items() if geometry not in proved}
        for path, (stages, width) in found.items():
            print(f"line-proofs: {path}, {stages} stages of {width} bits")
        if unproved:
            raise ProofError("no proof holds " + ", ".join(f"{path} ({stages} x {width})"
                                                             for path, (stages, width) in unproved.items()))

        line = line_source(work, args.fault)
        jobs = write_jobs(work, proofs, line, args.fault, args.timeout)
    except (ProofError, OSError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError, re.error) as error:
        print(f"line-proofs: could not run: {type(error).__name__}: {error}")
        return 2

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda job: run_job(job[1], args.timeout + 60), jobs))
    wall = time.monotonic() - start

    failed = 0
    for name in proofs:
        proof = PROOFS[name]
        results = [(folder.name, wanted, *outcome) for (proof_name, folder, wanted), outcome in zip(jobs, outcomes)
                   if proof_name == name]
        misses = [(job, status) for job, wanted, status, *_ in results if status not in wanted]
        slowest = max(seconds for *_, seconds, _ in results)
        broken = [detail for job, *_, detail in results if job.endswith("_trace") and detail]
        geometry = f"{proof['stages']} x {proof['width']}" + (f", tap {proof['tap']}" if proof["tap"] else "")
        if misses:
            failed += 1
            shown = ", ".join(f"{job} {status}" for job, status in misses[:6])
            print(f"line-proofs: {name} ({geometry}) FAILED, {len(misses)} of {len(results)} jobs ended "
                  f"otherwise than they must: {shown}; see {work.relative_to(ROOT)}/<job>/line/logfile.txt")
        elif args.fault:
            if not broken:
                failed += 1
                print(f"line-proofs: {name} ({geometry}) FAILED, the trace names no broken assertion")
                continue
            print(f"line-proofs: {name} ({geometry}) with {args.fault}: the proof does not hold, and a trace "
                  f"from the reset breaks {broken[0]}, slowest job {slowest:.0f} s")
        else:
            print(f"line-proofs: {name} ({geometry}) proved by induction for all {len(results)} bits, "
                  f"slowest bit {slowest:.0f} s")

    print(f"line-proofs: {len(proofs) - failed} of {len(proofs)} proofs "
          f"{'failed as they must' if args.fault else 'passed'} in {wall:.0f} s, {args.jobs} side by side")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
