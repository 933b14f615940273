#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_line_stale.py  Stale word checks on patched copies of the RTL
# ------------------------------------------------------------------

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases" / "line_stale"
REPORT = re.compile(r"LINE STALE REPORT (\S+): (\d+) advances with a stale word read, (\d+) (converter pushes|capture writes)")


class StaleError(Exception):
    pass


# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# The design's files are copied, and the case's one replacement must match
# exactly once in its source.
def design_copy(design, work, case):
    folder = work / "rtl"
    folder.mkdir(parents=True)
    patched = 0
    copies = []
    for path in design["files"]:
        text = (ROOT / path).read_text()
        if case and path == case["source"]:
            text, count = re.subn(case["pattern"], case["replacement"], text)
            if count != 1:
                raise StaleError(f"{path} no longer matches the case ({count} matches)")
            patched += 1
        copy = folder / Path(path).name
        if copy in copies:
            raise StaleError(f"two files of the design are named {copy.name}")
        copy.write_text(text)
        copies.append(copy)
    if case and patched != 1:
        raise StaleError(f"the case's source {case['source']} is not a file of the design")
    return copies


def run(simulator, files, top, arguments, period, log, limit):
    command = shlex.split(simulator) + ["-f", str(files), "--top", top, *arguments, f"+period_ns={period}"]
    try:
        with open(log, "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return "time-out"


# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run a testbench run with the stale word checks")
    parser.add_argument("--simulator", required=True, help="bench command that compiles and runs -f FILES --top TOP")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--checks", nargs="+", required=True, help="the checker and its bind statements")
    parser.add_argument("--case", help="a case of tests/cases/line_stale that removes a mask; none runs the RTL")
    parser.add_argument("--test", default="+test=reset", help="testbench run without a case")
    parser.add_argument("--work", default="build/line_stale")
    parser.add_argument("--timeout", type=int, default=400)
    args = parser.parse_args()

    name = args.case or "unpatched"
    work = ROOT / args.work / name
    try:
        design = json.loads((ROOT / args.design).read_text())
        case = tomllib.loads((CASES / f"{args.case}.toml").read_text()) if args.case else None
        if work.exists():
            shutil.rmtree(work)
        sources = design_copy(design, work, case)
        others = [ROOT / path for path in args.models + args.checks + design["bench"]["files"]]
        missing = [str(path) for path in others if not path.is_file()]
        if missing:
            raise StaleError(f"missing {' '.join(missing)}")
        files = work / "files.f"
        files.write_text("".join(f"{path}\n" for path in sources + others))
        test = case["test"] if case else args.test
        period = design["clocks"][0]["period_ns"]
        top = design["bench"]["top"]
    except (StaleError, OSError, KeyError, IndexError, json.JSONDecodeError, tomllib.TOMLDecodeError,
            re.error) as error:
        print(f"line-stale: could not run: {type(error).__name__}: {error}")
        return 2

    log = work / "bench.log"
    arguments = test.split() + ([] if case else ["+line_stale_report"])
    status = run(args.simulator, files, top, arguments, period, log, args.timeout)
    lines = log.read_text(errors="replace").splitlines()
    shown = log.relative_to(ROOT)

    # A case must stop on the checker's own message
    if case:
        fired = [line for line in lines if re.search(case["message"], line)]
        if status not in (0, "time-out") and fired:
            print(f"line-stale: {args.case} ({test}) failed as it must (exit {status}): {fired[0].strip()}")
            return 0
        print(f"line-stale: {args.case} ({test}) was not caught (exit {status}, {len(fired)} messages), see {shown}")
        for line in [line for line in lines if "LINE STALE" in line][:4] or lines[-4:]:
            print(f"  {line}")
        return 1

    # The unpatched run must pass and must have read stale words at both consumers
    reports = [REPORT.search(line) for line in lines]
    reports = [match for match in reports if match]
    passed = status == 0 and "BENCH PASS" in lines and not any("LINE STALE:" in line for line in lines)
    read = {match.group(4): int(match.group(2)) for match in reports}
    if passed and len(read) == 2 and all(read.values()):
        for match in reports:
            print(f"line-stale: {test}, {match.group(1)}: {match.group(2)} advances with a stale word read, "
                  f"none taken in {match.group(3)} {match.group(4)}")
        return 0
    print(f"line-stale: {test} on the RTL FAILED (exit {status}, reports {read}), see {shown}")
    for line in [line for line in lines if "LINE STALE" in line][:4] or lines[-4:]:
        print(f"  {line}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
