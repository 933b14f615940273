#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_lockstep.py  Testbench runs with two releases in lockstep
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
WRAPPER = Path(__file__).resolve().parent / "lockstep_wrapper.sv"
CANDIDATE_PREFIX = "dut_"
REFERENCE_PREFIX = "ref_"
SHOWN_MISMATCHES = 4

RESULT_LINE = re.compile(r"LOCKSTEP (PASS|FAIL): (\d+) mismatches at (\d+) edges "
                         r"\(clk_rf (\d+), clk_bb (\d+), scan_clk (\d+)\)")


class LockstepError(Exception):
    pass


# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise LockstepError(f"git {' '.join(arguments)} failed: {result.stderr.strip() or result.returncode}")
    return result.stdout


def declared_modules(text):
    return re.findall(r"^\s*module\s+(\w+)", text, re.M)


# Both copies share one compilation, so the reference may hold nothing global
# beside its modules.
def refuse_globals(text, path):
    for keyword in ("package", "interface", "program", "class", "`define"):
        if re.search(rf"^\s*{keyword}\b", text, re.M):
            raise LockstepError(f"{path} declares a {keyword.lstrip('`')}, which the renaming does not cover")


def rename(texts, names, prefix):
    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")
    return {path: pattern.sub(lambda match: prefix + match.group(1), text) for path, text in texts.items()}


def reference_sources(commit, work):
    try:
        git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}")
    except LockstepError as error:
        raise LockstepError(f"commit {commit} is not in the history of this clone ({error})") from None
    paths = [path for path in git("ls-tree", "--name-only", f"{commit}", "rtl/").split() if path]
    if not paths:
        raise LockstepError(f"commit {commit} holds no file in rtl/")
    odd = [path for path in paths if not path.endswith(".sv")]
    if odd:
        raise LockstepError(f"commit {commit} holds files in rtl/ that are not SystemVerilog: {' '.join(odd)}")

    texts = {Path(path).name: git("show", f"{commit}:{path}") for path in paths}
    for path, text in texts.items():
        refuse_globals(text, f"{commit}:rtl/{path}")
    names = [name for text in texts.values() for name in declared_modules(text)]
    if len(set(names)) != len(names) or "fordyce_dpd" not in names:
        raise LockstepError(f"commit {commit}: modules of rtl/ repeat or lack fordyce_dpd: {' '.join(names)}")

    folder = work / "reference"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in rename(texts, names, REFERENCE_PREFIX).items():
        left = [name for name in names if re.search(rf"\b{name}\b", text)]
        if left:
            raise LockstepError(f"{path} of {commit} still names {' '.join(left)} after renaming")
        (folder / path).write_text(text)
        written.append(folder / path)
    print(f"lockstep: reference {commit}, {len(paths)} files, {len(names)} modules renamed {REFERENCE_PREFIX}*")
    return written


# The fault for the failing case: bit 0 of the converter data is inverted
# while its TVALID is low, which the bench never reads.
def break_dac_idle_bit(text):
    text, connected = re.subn(r"\.m_dac_tdata(\s*)\(\s*m_dac_tdata\s*\)", r".m_dac_tdata\1(dac_tdata)", text)
    text, declared = re.subn(r"^\);\n", ");\n\n  logic [31:0] dac_tdata;\n\n"
                             "  assign m_dac_tdata = dac_tdata ^ {31'd0, ~m_dac_tvalid & (|dac_tdata)};\n",
                             text, count=1, flags=re.M)
    if connected != 1 or declared != 1:
        raise LockstepError("the top no longer matches the fault of the failing case "
                            f"({connected} data connections, {declared} port lists)")
    return text


BREAKS = {"dac-idle-bit": break_dac_idle_bit}


def candidate_sources(design, work, fault):
    top = design["top"]
    folder = work / "candidate"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    renamed = 0
    for path in design["files"]:
        text = (ROOT / path).read_text()
        if top in declared_modules(text):
            text = re.sub(rf"\b{top}\b", CANDIDATE_PREFIX + top, text)
            if fault:
                text = BREAKS[fault](text)
            renamed += 1
        if (folder / Path(path).name) in written:
            raise LockstepError(f"two files of design.json are named {Path(path).name}")
        (folder / Path(path).name).write_text(text)
        written.append(folder / Path(path).name)
    if renamed != 1:
        raise LockstepError(f"{renamed} files of design.json declare {top}")
    print(f"lockstep: current RTL, {len(written)} files, top renamed {CANDIDATE_PREFIX}{top}"
          + (f", fault {fault}" if fault else ""))
    return written


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def simulate(command, files, top, arguments, period, log, limit):
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command + ["-f", str(files), "--top", top, *arguments.split(),
                                              f"+period_ns={period}"],
                                   stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            status = "time-out"
    return status, time.monotonic() - start


def judge(name, status, seconds, log):
    lines = log.read_text(errors="replace").splitlines()
    mismatch_lines = [re.sub(r"^.*?(?=\[\d+\] LOCKSTEP)", "", line) for line in lines if "LOCKSTEP MISMATCH" in line]
    result = RESULT_LINE.fullmatch(lines[-1].strip()) if lines else None
    bench_passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)

    reasons = []
    if status != 0:
        reasons.append(f"exit {status}")
    if not bench_passed:
        reasons.append("bench failed")
    if not result:
        reasons.append("no lockstep result as the last line")
    else:
        mismatches, edges = int(result.group(2)), int(result.group(3))
        if mismatches or mismatch_lines:
            reasons.append(f"{max(mismatches, len(mismatch_lines))} mismatches")
        if edges == 0:
            reasons.append("no clock edge compared")
        if result.group(1) != "PASS" and not reasons:
            reasons.append("lockstep result FAIL")

    if not reasons:
        print(f"lockstep: {name} passed, {result.group(3)} edges (clk_rf {result.group(4)}, "
              f"clk_bb {result.group(5)}, scan_clk {result.group(6)}), {seconds:.1f} s")
        return True
    note = ", bench passed" if bench_passed else ""
    print(f"lockstep: {name} FAILED ({', '.join(reasons)}{note}), see {os.path.relpath(log, ROOT)}")
    for line in mismatch_lines[:SHOWN_MISMATCHES] or lines[-4:]:
        print(f"  {line}")
    return False


# Each mask is REGISTER:BITS in hex, the bits of m_sts_tdata left out of the
# comparison in the data word of a READ_REG response to that register
def read_masks(texts):
    masks = {}
    for text in texts:
        match = re.fullmatch(r"(?:0x)?([0-9a-fA-F]{1,2}):(?:0x)?([0-9a-fA-F]{1,8})", text)
        if not match or int(match.group(2), 16) == 0:
            raise LockstepError(f"--mask {text}: expected REGISTER:BITS in hex with a bit set, such as 08:00000800")
        register = int(match.group(1), 16)
        if register in masks:
            raise LockstepError(f"--mask {text}: register {register:02x} is masked twice")
        masks[register] = int(match.group(2), 16)
    return masks


def main():
    parser = argparse.ArgumentParser(description="Run every testbench run with the current RTL beside a reference")
    parser.add_argument("--simulator", required=True, help="bench command that compiles and runs -f FILES --top TOP")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--reference", required=True, help="commit whose rtl/ is the reference")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models shared by both")
    parser.add_argument("--work", default="build/lockstep")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=400, help="seconds a run")
    parser.add_argument("--break", dest="fault", choices=sorted(BREAKS), help="a fault in the current copy")
    parser.add_argument("--mask", action="append", default=[], metavar="REGISTER:BITS",
                        help="bits of m_sts_tdata left out in READ_REG responses to a register, hex (08:00000800)")
    args = parser.parse_args()

    work = ROOT / args.work
    try:
        if not args.simulator.strip():
            raise LockstepError("no simulator command given")
        design = json.loads((ROOT / args.design).read_text())
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        runs = bench["plusargs"]
        if not runs:
            raise LockstepError(f"{args.design} lists no testbench run")
        masks = read_masks(args.mask)

        if work.exists():
            shutil.rmtree(work)
        sources = candidate_sources(design, work, args.fault) + reference_sources(args.reference, work)
        models = [ROOT / path for path in args.models]
        missing = [str(path) for path in models + [WRAPPER] if not path.is_file()]
        if missing:
            raise LockstepError(f"missing {' '.join(missing)}")
        files = work / "files.f"
        files.write_text(("+define+LOCKSTEP_MASKS\n" if masks else "") +
                         "".join(f"{path}\n" for path in
                                 sources + models + [WRAPPER] + [ROOT / path for path in bench["files"]]))
    except (LockstepError, OSError, KeyError, IndexError, TypeError, json.JSONDecodeError) as error:
        print(f"lockstep: could not run: {type(error).__name__}: {error}")
        return 2

    (work / "runs").mkdir()
    command = shlex.split(args.simulator)
    masked = ",".join(f"{register:02x}:{bits:08x}" for register, bits in sorted(masks.items()))
    if masks:
        print(f"lockstep: m_sts_tdata masked in READ_REG responses (register:bits) {masked}")
    jobs = max(1, args.jobs)
    names = [arguments.replace("+", "").replace(" ", ",") for arguments in runs]
    logs = [work / "runs" / f"{name}.log" for name in names]
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(lambda job: simulate(command, files, bench["top"],
                                                      job[0] + (f" +lockstep_masks={masked}" if masks else ""),
                                                      period, job[1], args.timeout), zip(runs, logs)))
    passed = sum(judge(name, status, seconds, log) for name, (status, seconds), log in zip(names, outcomes, logs))

    print(f"lockstep: {passed} of {len(runs)} runs passed against {args.reference} "
          f"in {time.monotonic() - start:.0f} s, {jobs} side by side")
    return 0 if passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
