#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_cases.py  Damaged copy of the built views, for the timing check
# ------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy one mode's views with the slow model standing in for the fast one")
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for name in (f"{args.design}.lef", f"{args.design}.v", f"{args.design}.{args.mode}.sdc"):
        shutil.copy(views / name, out / name)

    # The fault of a model written with both corners loaded: the fast view
    # carries the slow corner's arcs, which hides hold misses at the top.
    slow = f"{args.design}_{args.mode}_slow"
    fast = f"{args.design}_{args.mode}_fast"
    text = (views / f"{slow}.lib").read_text()
    text, count = re.subn(rf"^library \({slow}\)", f"library ({fast})", text, count=1, flags=re.M)
    if count != 1:
        print(f"make_cases: no library {slow} in {views / (slow + '.lib')}", file=sys.stderr)
        return 1
    shutil.copy(views / f"{slow}.lib", out / f"{slow}.lib")
    (out / f"{fast}.lib").write_text(text)
    print(f"make_cases: {out} holds the slow model of {args.mode} as its fast one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
