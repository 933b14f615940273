#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_mutant_proofs.py  Proofs of the sign-off's equivalent mutants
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
TOP_SOURCE = Path(__file__).resolve().parent / "state_hold_top.sv"
CASES = ROOT / "tests" / "cases" / "mutant_proofs"

# Mutant 25 inverts bit 3 of the bank-0 state field at every bank-1 finish.
# The hold proof shows that no bank-1 finish comes between a bank-0 finish
# and the LMS start that takes the field.
MUTANT = "25"
STAGES = {"lemma": 0, "hold": 1, "trace": 2, "serial": 3, "capture_trace": 4}
PROOFS = ("lemma", "serial", "hold")
SUBBAND_COUNTS = (1, 2)
INDUCTION_DEPTH = 4
TRACE_DEPTH = 560
CAPTURE_TRACE_DEPTH = 240

# The assertion that each trace must break
TRACED = {"trace": "assert (!bank1_finished);", "capture_trace": "assert (serial_rule);"}

# Data paths are cut: their outputs become free inputs, which only adds
# behavior. The packet unit and the store's arbiter are cut too, so the
# LMS may wait any number of cycles for the store.
CUT = ["dpd_analysis_lane", "dpd_analysis_ram", "dpd_lms_update", "dpd_sram_64x256", "dpd_status_fifo",
       "dpd_capture_error", "dpd_gain_estimate", "dpd_sram_256x128", "dpd_packet", "dpd_coef_store"]

# Gated clocks become clock enables, and the script stops if a latch or a
# clock other than clk is left, since the proof would then be unsound.
PREPARE = """hierarchy -top state_hold_top
cutpoint -blackbox
prep -top state_hold_top
flatten
memory_map
opt -fast
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
select -assert-none t:*dff* %x:+[CLK] w:* %i w:clk %d
"""

ENGINES = {
    "lemma":         ("prove", "smtbmc yices", INDUCTION_DEPTH),
    "serial":        ("prove", "abc pdr", None),
    "hold":          ("prove", "smtbmc yices", INDUCTION_DEPTH),
    "trace":         ("bmc", "abc bmc3", TRACE_DEPTH),
    "capture_trace": ("bmc", "abc bmc3", CAPTURE_TRACE_DEPTH),
}


class ProofError(Exception):
    pass


# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

def sources(design, models, work, fault):
    files = [ROOT / path for path in design["files"]]
    if fault:
        case = tomllib.loads((CASES / f"{fault}.toml").read_text())
        target = ROOT / case["source"]
        if target not in files:
            raise ProofError(f"case {fault} breaks {case['source']}, which the design does not read")
        text = target.read_text()
        trace = case.get("trace", "trace")
        if trace not in TRACED:
            raise ProofError(f"case {fault} names the trace {trace}, not one of {', '.join(TRACED)}")
        for change in case["change"]:
            text, count = re.subn(change["pattern"], change["replacement"], text)
            if count != 1:
                raise ProofError(f"{case['source']} no longer matches case {fault} ({count} matches)")
        copy = work / "src" / target.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        files = [copy if path == target else path for path in files]
    return [TOP_SOURCE] + files + models


def case_trace(fault):
    return tomllib.loads((CASES / f"{fault}.toml").read_text()).get("trace", "trace")


def write_job(folder, stage, subbands, files, timeout):
    mode, engine, depth = ENGINES[stage]
    folder.mkdir(parents=True)
    text = f"[options]\nmode {mode}\nmulticlock off\ntimeout {timeout}\n"
    text += f"depth {depth}\n" if depth else ""
    text += f"\n[engines]\n{engine}\n\n[script]\n"
    text += (f"read_slang -G SUBBANDS={subbands} -G STAGE={STAGES[stage]} --top state_hold_top "
             + " ".join(f"--blackboxed-module {name}" for name in CUT) + " "
             + " ".join(str(path) for path in files) + "\n" + PREPARE)
    (folder / "hold.sby").write_text(text)


# Status, seconds and the first assertion that a trace broke, as file:line
def run_job(folder, limit):
    start = time.monotonic()
    try:
        with open(folder / "sby.log", "w") as log:
            subprocess.run(["sby", "-f", "hold.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                           timeout=limit)
    except subprocess.TimeoutExpired:
        return "KILLED", time.monotonic() - start, ""
    status = folder / "hold" / "status"
    fields = status.read_text().split() if status.is_file() else []
    log = folder / "hold" / "logfile.txt"
    broken = re.findall(r"failed assertion \S+ at \S*?([\w.]+\.sv:\d+)\S* step (\d+)",
                        log.read_text(errors="replace")) if log.is_file() else []
    detail = f"{broken[0][0]} at step {broken[0][1]}" if broken else ""
    return (fields[0] if fields else "NONE"), time.monotonic() - start, detail


# The implication from the hold to equal outputs needs dec_state to be read
# at the LMS start alone, so any other use outside the analysis stops the run.
READS = {
    "fordyce_dpd.sv": [r"logic \[11:0\]\s+dec_state;", r"\.dec_state\s+\(dec_state\),", r"\.dec_state\s+\(dec_state\),"],
    "dpd_lms.sv":     [r"input\s+logic \[11:0\]\s+dec_state,", r"pass_state\s+<= dec_state\[6\*bank_next \+: 6\];"],
}


def check_reads(design):
    for path in design["files"]:
        name = Path(path).name
        if name == "dpd_analysis.sv":
            continue
        lines = [line.strip() for line in (ROOT / path).read_text().splitlines() if re.search(r"\bdec_state\b", line)]
        wanted = READS.get(name, [])
        if len(lines) != len(wanted) or not all(re.fullmatch(pattern, line) for pattern, line in zip(wanted, lines)):
            raise ProofError(f"{path} uses dec_state otherwise than the proof assumes: {lines}")


# The line of the assertion that a trace of a broken copy must name
def traced_line(trace):
    for number, line in enumerate(TOP_SOURCE.read_text().splitlines(), 1):
        if TRACED[trace] in line:
            return f"{TOP_SOURCE.name}:{number}"
    raise ProofError(f"{TOP_SOURCE.name} holds no line '{TRACED[trace]}'")


# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prove the sign-off's mutant 25 equivalent")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models for the elaboration")
    parser.add_argument("--work", default="build/mutant_proofs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=480, help="seconds a job")
    parser.add_argument("--break", dest="fault", choices=sorted(path.stem for path in CASES.glob("*.toml")),
                        help="a case of tests/cases/mutant_proofs that breaks a copy of the RTL")
    args = parser.parse_args()

    work = ROOT / args.work
    try:
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        design = json.loads((ROOT / args.design).read_text())
        models = sorted({path for pattern in args.models for path in ROOT.glob(pattern)})
        if not models:
            raise ProofError(f"no model matches {' '.join(args.models)}")
        check_reads(design)
        files = sources(design, models, work, args.fault)
        trace = case_trace(args.fault) if args.fault else None
        wanted_line = traced_line(trace) if trace else None

        # A broken copy is tried at SUBBANDS = 1 alone
        counts = SUBBAND_COUNTS[:1] if args.fault else SUBBAND_COUNTS
        jobs = []
        for subbands in counts:
            for stage in PROOFS:
                jobs.append((stage, subbands, work / f"{stage}_s{subbands}"))
        if args.fault:
            jobs.append((trace, 1, work / f"{trace}_s1"))
        for stage, subbands, folder in jobs:
            write_job(folder, stage, subbands, files, args.timeout)
    except (ProofError, OSError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError, re.error) as error:
        print(f"mutant-proofs: could not run: {type(error).__name__}: {error}")
        return 2

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda job: run_job(job[2], args.timeout + 60), jobs))
    wall = time.monotonic() - start

    results = {(stage, subbands): outcome for (stage, subbands, _), outcome in zip(jobs, outcomes)}
    for (stage, subbands), (status, seconds, detail) in results.items():
        shown = f", {detail}" if detail else ""
        print(f"mutant-proofs: {stage} at SUBBANDS = {subbands}: {status} in {seconds:.0f} s{shown}")

    proved = all(results[(stage, subbands)][0] == "PASS" for subbands in counts for stage in PROOFS)
    where = f"see {work.relative_to(ROOT)}/<job>/hold/logfile.txt"
    if not args.fault:
        if proved:
            print(f"mutant-proofs: mutant {MUTANT} is equivalent: the bank-0 field is held until the LMS takes "
                  f"it, at SUBBANDS = 1 and 2, in {wall:.0f} s")
            return 0
        print(f"mutant-proofs: mutant {MUTANT} FAILED, a proof did not pass; {where}")
        return 1

    status, _, detail = results[(trace, 1)]
    if proved:
        print(f"mutant-proofs: {args.fault} FAILED, the proofs passed on the broken copy")
        return 1
    if status != "FAIL" or not detail.startswith(wanted_line + " "):
        print(f"mutant-proofs: {args.fault} FAILED, the trace from the reset did not break {wanted_line} "
              f"({status}{', ' + detail if detail else ''}); {where}")
        return 1
    print(f"mutant-proofs: {args.fault}: the proofs do not hold, and a trace from the reset breaks "
          f"{detail}, in {wall:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
