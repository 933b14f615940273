#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_clock_tree.py  Insertion delay, mode match and skew limits
# ------------------------------------------------------------------

import argparse
import re
import sys

INSERTION_MAX = 350.0
MATCH_MAX = 25.0
SKEW_MAX = 80.0
CORE_CLOCK = {"func_a": "core_rf", "func_b": "core_bb"}
SOURCE_CLOCK = {"func_a": "clk_rf", "func_b": "clk_bb"}

LINE = re.compile(
    r"^clock (\S+)\s+(register|macro)\s+pins\s+(\d+) latest\s+(\S+) least\s+(\S+) mean\s+(\S+)"
    r" earliest\s+(\S+) root\s+(\S+)$")
REFERENCE = re.compile(r"^clock (\S+)\s+reference mean\s+(\S+) pin (\S+)$")


class CheckError(Exception):
    pass


def read_report(path):
    rows = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text:
                continue
            reference = REFERENCE.match(text)
            if reference:
                rows[(reference.group(1), "reference")] = {"mean": float(reference.group(2)), "pin": reference.group(3)}
                continue
            match = LINE.match(text)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            clock, kind, count = match.group(1), match.group(2), int(match.group(3))
            values = [float(v) for v in match.groups()[3:]]
            rows[(clock, kind)] = dict(zip(("latest", "least", "mean", "earliest", "root"), values), pins=count)
    return rows


def mode_figures(mode, rows):
    core = CORE_CLOCK[mode]
    source = SOURCE_CLOCK[mode]
    arrivals = [key for key in rows if key[1] != "reference"]
    core_rows = [rows[key] for key in arrivals if key[0] == core]
    kinds = {key[1] for key in arrivals if key[0] == core}
    if kinds != {"register", "macro"}:
        raise CheckError(f"{mode}: no register and macro arrivals of {core}")
    every = core_rows + [rows[key] for key in arrivals if key[0] == source]
    pins = sum(row["pins"] for row in core_rows)
    mean = sum(row["mean"] * row["pins"] for row in core_rows) / pins
    return {
        "insertion": max(row["latest"] for row in every),
        "skew": max(row["latest"] for row in core_rows) - min(row["least"] for row in core_rows),
        "mean": mean,
        "pins": pins,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func-a", required=True)
    parser.add_argument("--func-b", required=True)
    args = parser.parse_args()

    failed = 0
    try:
        figures = {mode: mode_figures(mode, read_report(path))
                   for mode, path in (("func_a", args.func_a), ("func_b", args.func_b))}
    except (OSError, CheckError, ValueError) as error:
        print(f"FAIL  report could not be read: {error}")
        return 1

    def expect(ok, text):
        nonlocal failed
        print(("PASS  " if ok else "FAIL  ") + text)
        failed += 0 if ok else 1

    for mode, values in figures.items():
        expect(values["insertion"] <= INSERTION_MAX,
               f"{mode} insertion delay {values['insertion']:.1f} ps, limit {INSERTION_MAX:.0f}")
        expect(values["skew"] <= SKEW_MAX,
               f"{mode} skew over {values['pins']} flop and macro pins {values['skew']:.1f} ps, limit {SKEW_MAX:.0f}")
    match = max(abs(figures["func_a"]["insertion"] - figures["func_b"]["insertion"]),
                abs(figures["func_a"]["mean"] - figures["func_b"]["mean"]))
    expect(match <= MATCH_MAX, f"mode match {match:.1f} ps, limit {MATCH_MAX:.0f}")
    print(f"check_clock_tree: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
