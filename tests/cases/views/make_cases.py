#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_cases.py  Damaged copies of the built views, for the timing check
# ------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy one mode's views with one fault in its timing models")
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=("fast-as-slow", "late-reset"), default="fast-as-slow")
    parser.add_argument("--reset", default="rst_n", help="asynchronous input whose arcs the late-reset fault delays")
    parser.add_argument("--late-ps", type=float, default=20.0)
    args = parser.parse_args()

    views = Path(args.views)
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for name in (f"{args.design}.lef", f"{args.design}.v", f"{args.design}.{args.mode}.sdc"):
        shutil.copy(views / name, out / name)

    slow = f"{args.design}_{args.mode}_slow"
    fast = f"{args.design}_{args.mode}_fast"
    if args.fault == "late-reset":
        return late_reset(args, views, out, slow, fast)

    # The fault of a model written with both corners loaded: the fast view
    # carries the slow corner's arcs, which hides hold misses at the top.
    text = (views / f"{slow}.lib").read_text()
    text, count = re.subn(rf"^library \({slow}\)", f"library ({fast})", text, count=1, flags=re.M)
    if count != 1:
        print(f"make_cases: no library {slow} in {views / (slow + '.lib')}", file=sys.stderr)
        return 1
    shutil.copy(views / f"{slow}.lib", out / f"{slow}.lib")
    (out / f"{fast}.lib").write_text(text)
    print(f"make_cases: {out} holds the slow model of {args.mode} as its fast one")
    return 0


# The slow model's arcs from the asynchronous input, through to the outputs, come
# later by the given time. Their paths are judged apart from the clocked ones.
def late_reset(args, views, out, slow, fast):
    text = (views / f"{slow}.lib").read_text()
    shifted = 0

    def shift(match):
        nonlocal shifted
        shifted += 1
        return re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                      lambda number: f"{float(number.group(0)) + args.late_ps:g}", match.group(0))

    def arc(match):
        group = match.group(0)
        if f'related_pin : "{args.reset}";' not in group:
            return group
        return re.sub(r"cell_(?:rise|fall)\(\w+\) \{\s*values\([^;]*\);", shift_values, group)

    def shift_values(match):
        head, values = match.group(0).split("values(", 1)
        return head + "values(" + re.sub(r'"[^"]*"', shift, values)

    text = re.sub(r"timing\(\) \{(?:[^{}]|\{[^{}]*\})*\}", arc, text)
    if shifted == 0:
        print(f"make_cases: no arc from {args.reset} in {views / (slow + '.lib')}", file=sys.stderr)
        return 1
    (out / f"{slow}.lib").write_text(text)
    shutil.copy(views / f"{fast}.lib", out / f"{fast}.lib")
    print(f"make_cases: {out} holds the {args.mode} slow model with its {args.reset} arcs {args.late_ps:g} ps late "
          f"({shifted} table rows)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
