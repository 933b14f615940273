#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_vt_recover.py  Margins and swap list of the threshold stage
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import flowlib  # noqa: E402

FLAVOR = re.compile(r"^(.+)_ASAP7_75t_(SL|L|R)$")
RANK = {"R": 0, "L": 1, "SL": 2}
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KEPT_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP|ICG)")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLASSES = ("register", "logic")
HEADER = re.compile(r"^vt_recover check mode (\S+) corner (slow|fast) swaps (\d+) reverted (\d+)$")
LIMITS = re.compile(r"^limits before (\d+) after (\d+) new (\d+)$")
WORST = re.compile(r"^worst (max|min) margin (-?[\d.]+) before (-?[\d.]+|INF) after (-?[\d.]+|INF)$")
SLACK = re.compile(r"^-?\d+(\.\d+)?$")


class CheckError(Exception):
    pass


def read_swaps(path):
    swaps = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: cannot be read ({error.strerror})")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckError(f"{path}:{number}: not four fields: {line!r}")
        name, original, current, kind = fields
        if name in swaps:
            raise CheckError(f"{path}:{number}: {name} listed twice")
        swaps[name] = (original, current, kind)
    return swaps


def read_session(path, mode, corner):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: cannot be read ({error.strerror})")
    if not lines or lines[-1] != "end of check":
        raise CheckError(f"{path}: not a whole session record")
    header = HEADER.match(lines[0])
    if not header or header.group(1) != mode or header.group(2) != corner:
        raise CheckError(f"{path}: first line is not the record of {mode} at {corner}")
    limits = LIMITS.match(lines[1]) if len(lines) > 1 else None
    if not limits:
        raise CheckError(f"{path}:2: no limits line")
    session = {"swaps": int(header.group(3)), "reverted": int(header.group(4)),
               "new_limits": int(limits.group(3)), "worst": {}, "ends": []}
    for number, line in enumerate(lines[2:-1], 3):
        worst = WORST.match(line)
        if worst:
            session["worst"][worst.group(1)] = (float(worst.group(2)), worst.group(3), worst.group(4))
            continue
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 5 and fields[1] in session["worst"] and \
                all(value == "-" or SLACK.match(value) for value in fields[3:]) and fields[3:] != ["-", "-"]:
            session["ends"].append((fields[1], fields[2], fields[3], fields[4]))
        elif fields[0] == "reverted" and len(fields) == 3:
            continue
        else:
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
    expected = ("max", "min") if corner == "slow" else ("min",)
    if tuple(sorted(session["worst"])) != expected:
        raise CheckError(f"{path}: checks {' '.join(session['worst']) or 'none'}, expected {' '.join(expected)}")
    return session


def main():
    parser = argparse.ArgumentParser(description="Margins and swap list of the threshold recovery stage")
    parser.add_argument("--work", required=True, help="folder of the stage's sessions")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the database the swaps apply to")
    parser.add_argument("--sessions", required=True, help="MODE:CORNER of every session that must be recorded")
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    work = Path(args.work)
    margins = {"max": args.setup_margin, "min": args.hold_margin}
    failures = []
    out = ["Threshold recovery of fordyce_dpd", f"swaps checked against {args.def_file}", ""]

    try:
        swaps = read_swaps(work / "swaps.tsv")
        final_text = (work / "swaps.tsv").read_text()
        kept = set((work / "clock_cells.txt").read_text().split())
        design = flowlib.read_def(args.def_file)
        sessions = {}
        for entry in args.sessions.split():
            mode, corner = entry.split(":")
            sessions[entry] = read_session(work / f"check.{mode}.{corner}.tsv", mode, corner)
            copy = work / f"swaps.{mode}.{corner}.tsv"
            if not copy.exists() or copy.read_text() != final_text:
                failures.append(f"{mode} at {corner} checked another swap list than the final one")
    except (CheckError, flowlib.FlowError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    if not kept:
        failures.append("no clock cells were kept, so the clock network was not found")

    # Swap list
    masters = {name.replace("\\", ""): component["master"] for name, component in design.components.items()}
    steps = Counter()
    for name, (original, current, kind) in sorted(swaps.items()):
        old, new = FLAVOR.match(original), FLAVOR.match(current)
        if masters.get(name) != original:
            failures.append(f"{name}: listed as {original}, the layout holds {masters.get(name, 'no such cell')}")
        elif not old or not new or old.group(1) != new.group(1) or RANK[new.group(2)] >= RANK[old.group(2)]:
            failures.append(f"{name}: {original} to {current} is no step to a slower threshold of one cell")
        elif name in kept or name.startswith("u_clock.") or KEPT_MASTER.match(original):
            failures.append(f"{name}: {original} is on the clock or in the clock unit, which keep their threshold")
        elif kind not in CLASSES:
            failures.append(f"{name}: class {kind} is not one of {', '.join(CLASSES)}")
        else:
            steps[(old.group(2), new.group(2), kind)] += 1

    # Margins in every session
    for entry, session in sessions.items():
        mode, corner = entry.split(":")
        if session["swaps"] != len(swaps):
            failures.append(f"{mode} at {corner} records {session['swaps']} swaps, the list holds {len(swaps)}")
        if session["new_limits"]:
            failures.append(f"{mode} at {corner}: {session['new_limits']} pins newly over a slew or capacitance limit")
        for delay, name, before, after in session["ends"]:
            if after == "-":
                continue
            floor = margins[delay] if before == "-" else min(float(before), margins[delay])
            if float(after) < floor - args.tolerance:
                check = "setup" if delay == "max" else "hold"
                failures.append(f"{mode} at {corner} {check}: {name} at {after} ps, "
                                f"{'before ' + before + ' ps' if before != '-' else 'before at or above the margin'}, "
                                f"margin {margins[delay]:.1f} ps")

    # Report
    out.append("1 Cells swapped by step and class")
    out.append(f"{'step':<12} {'register':>9} {'logic':>9} {'total':>9}")
    for first, second in (("SL", "L"), ("SL", "R"), ("L", "R")):
        row = [steps[(first, second, kind)] for kind in CLASSES]
        out.append(f"{NAMES[first] + ' to ' + NAMES[second]:<12} {row[0]:>9} {row[1]:>9} {sum(row):>9}")
    out.append(f"{'total':<12} " + " ".join(f"{sum(v for k, v in steps.items() if k[2] == kind):>9}"
                                             for kind in CLASSES) + f" {sum(steps.values()):>9}")

    before, after = Counter(), Counter()
    for name, master in masters.items():
        flavor = FLAVOR.match(master)
        if NOT_LOGIC.match(master) or not flavor:
            continue
        before[flavor.group(2)] += 1
        after[FLAVOR.match(swaps[name][1]).group(2) if name in swaps else flavor.group(2)] += 1
    cells = sum(before.values())
    out += ["", "2 Cells by threshold, taps, fillers and decaps left out",
            f"{'threshold':<12} {'before':>9} {'after':>9}"]
    for flavor in ("SL", "L", "R"):
        out.append(f"{NAMES[flavor]:<12} {before[flavor]:>9} {after[flavor]:>9}")
    if cells:
        out.append(f"{'SLVT share':<12} {100.0 * before['SL'] / cells:>8.1f}% {100.0 * after['SL'] / cells:>8.1f}%")

    out += ["", "3 Worst slack and ends under the margin by session, ps",
            f"{'mode':<8} {'corner':<6} {'check':<6} {'margin':>7} {'before':>9} {'after':>9} {'under':>6} "
            f"{'reverted':>9}"]
    for entry, session in sessions.items():
        mode, corner = entry.split(":")
        for delay, (margin, worst_before, worst_after) in session["worst"].items():
            under = sum(1 for end in session["ends"] if end[0] == delay and end[3] != "-")
            out.append(f"{mode:<8} {corner:<6} {'setup' if delay == 'max' else 'hold':<6} {margin:>7.1f} "
                       f"{worst_before:>9} {worst_after:>9} {under:>6} {session['reverted']:>9}")

    out.append("")
    for failure in failures:
        out.append(f"FAIL  {failure}")
    out.append(("PASS  " if not failures else "FAIL  ") +
               f"{len(swaps)} swaps, {len(sessions)} sessions, {len(failures)} failures")
    text = "\n".join(out) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
