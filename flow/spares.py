#!/usr/bin/env python3
# ------------------------------------------------------------------
# spares.py  Spare cell clusters on a grid over the unit regions
# ------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flowlib  # noqa: E402


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

SPARE_GROUPS = ("SPARE_GATES", "SPARE_COMPLEX", "SPARE_PARITY", "SPARE_DRIVERS", "SPARE_FLOPS")


def cluster_cells(settings):
    cells = []
    entries = []
    for group in SPARE_GROUPS:
        entries += str(settings[group]).split()
    for entry in entries:
        master, _, count = entry.partition(":")
        if not count.isdigit() or int(count) < 1:
            raise flowlib.FlowError(f"SPARE_CLUSTER entry '{entry}' needs MASTER:COUNT")
        cells += [master] * int(count)
    return cells


def short_type(master):
    return master.split("_ASAP7")[0]


# ------------------------------------------------------------------
# Grid targets
# ------------------------------------------------------------------

def region_boxes(floorplan, margin):
    boxes = []
    for unit, rectangles in floorplan["regions"].items():
        for x0, y0, x1, y1 in rectangles:
            boxes.append((unit, x0 + margin, y0 + margin, x1 + margin, y1 + margin))
    return boxes


def unit_at(boxes, x, y):
    for unit, x0, y0, x1, y1 in boxes:
        if x0 <= x < x1 and y0 <= y < y1:
            return unit
    return None


# Each region rectangle is cut into the fewest equal cells no wider or taller than
# the pitch, and each cell gets a cluster at its centre, so no point of a region is
# farther than one pitch (Manhattan) from a cluster. SPARE_DENSE_UNITS take the
# dense pitch.
def targets(floorplan, settings):
    margin = floorplan["margin"]
    dense = set(str(settings.get("SPARE_DENSE_UNITS", "")).split())
    points = []
    for unit, x0, y0, x1, y1 in region_boxes(floorplan, margin):
        pitch = float(settings["SPARE_PITCH_DENSE"] if unit in dense else settings["SPARE_PITCH"])
        columns = max(1, math.ceil((x1 - x0) / pitch - 1e-6))
        rows = max(1, math.ceil((y1 - y0) / pitch - 1e-6))
        for j in range(rows):
            for i in range(columns):
                x = x0 + (i + 0.5) * (x1 - x0) / columns
                y = y0 + (j + 0.5) * (y1 - y0) / rows
                points.append((unit, x, y))
    return points


# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------

# DEF orientations by their database names
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+(\S+)\s+DO", re.M)


class Rows:
    def __init__(self, design, def_path, masters, site_width):
        self.site = site_width
        self.rows = []
        orients = ROW.findall(Path(def_path).read_text())
        if len(orients) != len(design.rows):
            raise flowlib.FlowError(f"{def_path}: rows and their orientations do not pair up")
        for row, orient in zip(design.rows, orients):
            self.rows.append({"x0": row["x"], "x1": row["x"] + row["count"] * row["step"], "y": row["y"],
                              "orient": ORIENT[orient], "used": []})
        for name, component in design.components.items():
            if component["x"] is None or component["status"] != "FIXED":
                continue
            width, height, _ = masters[component["master"]]
            self.block(component["x"], component["y"], width, height)

    def block(self, x, y, width, height):
        for row in self.rows:
            if row["y"] < y + height - 1e-6 and row["y"] + 0.27 > y + 1e-6:
                row["used"].append((x, x + width))

    def free_at(self, row, x, width):
        if x < row["x0"] - 1e-6 or x + width > row["x1"] + 1e-6:
            return False
        return all(x + width <= a + 1e-6 or x >= b - 1e-6 for a, b in row["used"])

    def snap(self, row, x):
        return row["x0"] + round((x - row["x0"]) / self.site) * self.site


# A cluster takes two adjacent rows, each holding about half of its width as one
# unbroken run, at the free place nearest its grid point.
def place_cluster(rows, widths, x, y, reach):
    half = sum(widths) / 2
    split = 0
    running = 0.0
    while split < len(widths) and running + widths[split] / 2 <= half:
        running += widths[split]
        split += 1
    parts = [widths[:split], widths[split:]]
    spans = [sum(p) for p in parts]
    by_y = {}
    for index, row in enumerate(rows.rows):
        by_y.setdefault(round(row["y"], 3), []).append(index)
    levels = sorted(by_y)
    best = None
    step = rows.site
    for low, high in zip(levels, levels[1:]):
        if abs(high - low - 0.27) > 1e-3:
            continue
        dy = abs(low + 0.27 - y)
        if dy > reach:
            continue
        for offset in range(0, int(reach / step) + 1):
            for sign in (1, -1):
                start = x - max(spans) / 2 + sign * offset * step
                chosen = []
                for level, span in zip((low, high), spans):
                    fits = [i for i in by_y[level] if rows.free_at(rows.rows[i], rows.snap(rows.rows[i], start), span)]
                    if not fits:
                        break
                    chosen.append(fits[0])
                if len(chosen) == 2:
                    cost = dy + offset * step
                    if best is None or cost < best[0]:
                        best = (cost, chosen, start)
                    break
            if best is not None and best[0] <= dy + offset * step:
                break
    if best is None:
        return None
    _, chosen, start = best
    placed = []
    for index, part in zip(chosen, parts):
        row = rows.rows[index]
        cursor = rows.snap(row, start)
        for width in part:
            placed.append((cursor, row["y"], row["orient"]))
            cursor += width
        rows.block(rows.snap(row, start), row["y"], sum(part), 0.27)
    return placed


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def write_plan(args):
    settings = flowlib.read_settings(args.settings)
    floorplan = json.loads(Path(args.floorplan).read_text())
    masters, site = flowlib.read_lefs(args.lef, settings["SITE"])
    design = flowlib.read_def(args.def_file)
    cells = cluster_cells(settings)
    tie = settings["SPARE_TIE"]
    tie_fanout = int(settings["SPARE_TIE_FANOUT"])
    for master in cells + [tie]:
        if master not in masters:
            raise flowlib.FlowError(f"spare cell {master} is in none of the LEFs")

    pins = {}
    for master in set(cells):
        pins[master] = input_pins(args.lef, master)
    inputs = sum(len(pins[m]) for m in cells)
    ties = math.ceil(inputs / tie_fanout)
    members = cells + [tie] * ties
    widths = [masters[m][0] for m in members]

    rows = Rows(design, args.def_file, masters, site[0])
    reach = float(settings["SPARE_PITCH"])
    clusters = []
    lines = ["# Spare cell clusters, generated by flow/spares.py", "", "set spare_clusters {"]
    for index, (unit, x, y) in enumerate(targets(floorplan, settings)):
        placed = place_cluster(rows, widths, x, y, reach)
        if placed is None:
            raise flowlib.FlowError(f"no free rows for the spare cluster of {unit} at ({x:.2f}, {y:.2f})")
        name = f"spare_{index:03d}"
        cluster = {"name": name, "unit": unit, "target": [round(x, 3), round(y, 3)], "cells": []}
        counts = {}
        pin_list = []
        pins_first = {}
        master_of = {}
        for master, (cx, cy, orient) in zip(members, placed):
            kind = "tie" if master == tie else short_type(master)
            counts[kind] = counts.get(kind, 0) + 1
            cell = f"{name}_{kind}_{counts[kind] - 1}"
            cluster["cells"].append({"name": cell, "master": master, "x": round(cx, 3), "y": round(cy, 3),
                                     "orient": orient})
            if master != tie:
                pin_list += [(cell, pin) for pin in pins[master]]
                pins_first[cell] = pins[master][0]
                master_of[cell] = master
        tie_names = [c["name"] for c in cluster["cells"] if c["master"] == tie]
        cluster["ties"] = {t: [] for t in tie_names}
        # A cell's inputs share one tie, so a used spare frees whole tie loads, and
        # a cell goes to the next tie when its inputs would pass the fanout.
        load = 0
        tie_index = 0
        for cell, pin in pin_list:
            if pin == pins_first.get(cell) and load + len(pins[master_of[cell]]) > tie_fanout:
                tie_index += 1
                load = 0
                if tie_index >= len(tie_names):
                    raise flowlib.FlowError(f"{name}: the ties cannot take every input at {tie_fanout} each")
            cluster["ties"][tie_names[tie_index]].append([cell, pin])
            load += 1
        clusters.append(cluster)
        lines.append(f"  {{{name} {unit}")
        lines.append("    {" + " ".join(f"{{{c['name']} {c['master']} {c['x']:.3f} {c['y']:.3f} {c['orient']}}}"
                                        for c in cluster["cells"]) + "}")
        lines.append("    {" + " ".join(f"{{{t} {{" + " ".join(f"{{{c} {p}}}" for c, p in loads) + "}}"
                                        for t, loads in cluster["ties"].items()) + "}")
        lines.append("  }")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    record = {"cluster_cells": members, "clusters": clusters}
    Path(args.json).write_text(json.dumps(record, indent=1) + "\n")
    spares = len(clusters) * len(cells)
    print(f"spares: {len(clusters)} clusters of {len(cells)} spares and {ties} ties, {spares} spare cells")
    return 0


def input_pins(lef_paths, master):
    for path in lef_paths:
        text = Path(path).read_text()
        match = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\s*$", text,
                          re.M | re.S)
        if not match:
            continue
        found = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            if direction and direction.group(1) == "INPUT" and not (use and use.group(1) in ("CLOCK",)):
                found.append(pin.group(1))
        # A scan flop's shift pins join the chain, so only its data input is tied.
        if master.startswith("SDFH"):
            found = [p for p in found if p == "D"]
        if not found:
            raise flowlib.FlowError(f"{master}: no input pins in its LEF")
        return found
    raise flowlib.FlowError(f"{master} is in none of the LEFs")


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    try:
        return write_plan(args)
    except flowlib.FlowError as error:
        print(f"spares: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
