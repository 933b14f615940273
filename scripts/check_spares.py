#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spares.py  Spare cells of a layout against their plan
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import flowlib  # noqa: E402

NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")
BUFFER = re.compile(r"^(BUF|HB\d|INV)")

# The plan's share of spares among the logic cells (buffers, inverters and ties left out)
SHARE_MIN = 1.0
SHARE_MAX = 2.5

# A cluster spans two rows about 4.3 um wide and stands at most 3.4 um from its
# grid point, so the reach from a cell to a spare is the pitch plus this spread.
SPREAD = 5.4


def tie_nets(plan):
    nets = {}
    for cluster in plan["clusters"]:
        for tie, loads in cluster["ties"].items():
            for cell, pin in loads:
                nets[(cell, pin)] = f"{tie}_net"
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        design = flowlib.read_def(args.def_file, nets=True)
        plan = json.loads(Path(args.plan).read_text())
        settings = flowlib.read_settings(args.settings)
        floorplan = json.loads(Path(args.floorplan).read_text())
    except (OSError, ValueError, flowlib.FlowError) as error:
        print(f"FAIL  input could not be read: {error}")
        return 1

    failures = []
    lines = []

    # ------------------------------------------------------------------
    # Spares against the plan
    # ------------------------------------------------------------------

    pin_net = {}
    for net, connections in design.nets.items():
        for cell, pin in connections:
            pin_net[(cell, pin)] = net
    ties = tie_nets(plan)
    loads = {}
    for (cell, pin), net in ties.items():
        loads.setdefault(cell, []).append((pin, net))

    spares = []
    missing = []
    moved = []
    for cluster in plan["clusters"]:
        for cell in cluster["cells"]:
            component = design.components.get(cell["name"])
            if component is None or component["master"] != cell["master"]:
                missing.append(cell["name"])
                continue
            if component["status"] != "FIXED" or abs(component["x"] - cell["x"]) > 1e-3 or \
                    abs(component["y"] - cell["y"]) > 1e-3:
                moved.append(cell["name"])
            if cell["master"] == settings["SPARE_TIE"]:
                continue
            free = all(pin_net.get((cell["name"], pin)) == net for pin, net in loads.get(cell["name"], []))
            spares.append({"name": cell["name"], "type": cell["master"].split("_ASAP7")[0], "unit": cluster["unit"],
                           "x": component["x"], "y": component["y"], "free": free})
    # A tie's net holds its planned loads and no more than the fanout allows.
    fanout = int(settings["SPARE_TIE_FANOUT"])
    for cluster in plan["clusters"]:
        for tie in cluster["ties"]:
            net = design.nets.get(f"{tie}_net")
            if net is None:
                continue
            loads = [c for c in net if c[0] != tie]
            if len(loads) > fanout:
                failures.append(f"tie {tie} drives {len(loads)} inputs, more than {fanout}")
    if missing:
        failures.append(f"{len(missing)} planned spare cells are missing or of another master: "
                        + " ".join(missing[:4]))
    if moved:
        failures.append(f"{len(moved)} spare cells moved or lost their fixed place: " + " ".join(moved[:4]))

    # ------------------------------------------------------------------
    # Counts and share
    # ------------------------------------------------------------------

    spare_names = {c["name"] for cluster in plan["clusters"] for c in cluster["cells"]}
    logic = []
    for name, component in design.components.items():
        if name in spare_names or NOT_LOGIC.match(component["master"]) or component["master"].startswith("TIE"):
            continue
        if component["x"] is None:
            failures.append(f"cell {name} is not placed")
            continue
        logic.append((name, component["master"], component["x"], component["y"]))
    gates = [cell for cell in logic if not BUFFER.match(cell[1])]
    share = 100.0 * len(spares) / max(1, len(gates))
    types = sorted({s["type"] for s in spares} | {m.split("_ASAP7")[0] for m in plan["cluster_cells"]
                                                    if m != settings["SPARE_TIE"]})
    lines.append(f"spare cells {len(spares)} in {len(plan['clusters'])} clusters, "
                 f"{sum(1 for s in spares if s['free'])} free; logic cells {len(gates)} "
                 f"(buffers, inverters and ties left out), share {share:.2f}%")
    lines.append("")
    lines.append(f"{'type':<10} {'count':>6} {'free':>6}")
    for kind in types:
        of_kind = [s for s in spares if s["type"] == kind]
        lines.append(f"{kind:<10} {len(of_kind):>6} {sum(1 for s in of_kind if s['free']):>6}")
        if not of_kind:
            failures.append(f"no spare of type {kind}")
    if not SHARE_MIN <= share <= SHARE_MAX:
        failures.append(f"spare share {share:.2f}% outside {SHARE_MIN}% to {SHARE_MAX}%")

    # ------------------------------------------------------------------
    # Reach by region
    # ------------------------------------------------------------------

    # A logic cell belongs to the region it stands in; the reach is the region's
    # grid pitch plus the span of a cluster about its grid point.
    margin = floorplan["margin"]
    dense = set(str(settings.get("SPARE_DENSE_UNITS", "")).split())
    boxes = [(unit, x0 + margin, y0 + margin, x1 + margin, y1 + margin)
             for unit, rectangles in floorplan["regions"].items() for x0, y0, x1, y1 in rectangles]
    xy = numpy.array([(c[2], c[3]) for c in logic])
    region_of = numpy.full(len(logic), "", dtype=object)
    for unit, x0, y0, x1, y1 in boxes:
        inside = (xy[:, 0] >= x0) & (xy[:, 0] < x1) & (xy[:, 1] >= y0) & (xy[:, 1] < y1) & (region_of == "")
        region_of[inside] = unit
    region_of[region_of == ""] = "outside"

    lines.append("")
    lines.append("Largest distance in um (Manhattan) from a logic cell to the nearest spare of each type, used or free")
    lines.append(f"{'region':<16} {'cells':>6} {'reach':>6} " + " ".join(f"{k:>8}" for k in types))
    for unit in sorted(set(region_of)):
        members = xy[region_of == unit]
        pitch = float(settings["SPARE_PITCH_DENSE"] if unit in dense else settings["SPARE_PITCH"])
        reach = pitch + SPREAD
        row = []
        for kind in types:
            free = numpy.array([(s["x"], s["y"]) for s in spares if s["type"] == kind])
            if len(free) == 0:
                row.append(float("inf"))
                continue
            worst = 0.0
            for start in range(0, len(members), 4096):
                block = members[start:start + 4096]
                distance = numpy.abs(block[:, None, 0] - free[None, :, 0]) + \
                    numpy.abs(block[:, None, 1] - free[None, :, 1])
                worst = max(worst, float(distance.min(axis=1).max()))
            row.append(worst)
            if worst > reach:
                failures.append(f"{unit}: a logic cell is {worst:.1f} um from the nearest {kind}, "
                                f"reach {reach:.1f} um")
        lines.append(f"{unit:<16} {len(members):>6} {reach:>6.1f} " + " ".join(f"{v:>8.1f}" for v in row))

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    if not failures:
        lines.append("PASS  every planned spare in place, every type within reach of every logic cell")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
