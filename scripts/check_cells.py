#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_cells.py  SLVT share and cell counts of a layout
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import flowlib  # noqa: E402

# The product's leakage budget allows SLVT on at most a quarter of the cells.
SLVT_SHARE_MAX = 25.0
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        design = flowlib.read_def(args.def_file)
    except (OSError, flowlib.FlowError) as error:
        print(f"FAIL  input could not be read: {error}")
        return 1

    counts = {"SL": 0, "L": 0, "R": 0}
    macros = 0
    unknown = []
    for name, component in design.components.items():
        master = component["master"]
        if NOT_LOGIC.match(master):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            counts[flavor.group(1)] += 1
        elif master.startswith("fake"):
            macros += 1
        else:
            unknown.append(f"{name} ({master})")
    if unknown:
        print(f"FAIL  cells of no known threshold: {len(unknown)}, " + " ".join(unknown[:3]))
        return 1

    cells = sum(counts.values())
    if cells == 0:
        print("FAIL  no standard cells in the layout")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"cells {cells} (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}), macros {macros}, "
          "taps, fillers and decaps left out")
    ok = share <= SLVT_SHARE_MAX
    print(("PASS  " if ok else "FAIL  ") + f"SLVT share {share:.1f}% of cells, limit {SLVT_SHARE_MAX:.0f}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
