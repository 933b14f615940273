#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py  Placed design against the floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import flowlib  # noqa: E402

LAYERS = [f"M{n}" for n in range(1, 10)]
UPRIGHT = {"N": "west", "FN": "east"}
INTERFACE_EDGES = {"s_tx_": "west", "m_dac_": "east", "s_obs_": "south", "m_sts_": "south"}
NORTH_PORTS = ("clk_rf", "clk_bb", "scan_clk", "rst_n", "clk_sel", "test_mode", "scan_en", "scan_in", "scan_out")
TOLERANCE = 1e-3


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, label, detail=""):
        if condition:
            print(f"PASS  {label}")
        else:
            self.failures += 1
            print(f"FAIL  {label}{': ' + detail if detail else ''}")
        return condition


def bare(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and a[2] > b[0] + TOLERANCE and a[1] < b[3] - TOLERANCE and a[3] > b[1] + TOLERANCE


# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

def core_box(design, row_height):
    if not design.rows:
        raise flowlib.FlowError("the design has no rows")
    x0 = min(r["x"] for r in design.rows)
    y0 = min(r["y"] for r in design.rows)
    x1 = max(r["x"] + r["count"] * r["step"] for r in design.rows)
    y1 = max(r["y"] for r in design.rows) + row_height
    return [x0, y0, x1, y1]


def check_outline(check, design, plan, settings, masters, core):
    width = core[2] - core[0]
    height = core[3] - core[1]
    check.expect(abs(width - plan["core"][0]) < 0.3 and abs(height - plan["core"][1]) < 0.3,
                 "core outline as planned", f"{width:.2f} x {height:.2f} um against {plan['core']}")
    aspect = settings["CORE_ASPECT"]
    check.expect(width > height and abs(width / height - aspect) <= 0.01 * aspect,
                 f"aspect {aspect}:1, long side east-west", f"{width / height:.3f}")

    macro_area = sum(masters[c["master"]][0] * masters[c["master"]][1]
                     for c in design.components.values() if masters[c["master"]][2] == "BLOCK")
    start = 100.0 * (plan["std_area"] + macro_area) / (width * height)
    target = settings["CORE_UTILIZATION"]
    most = settings["CORE_UTILIZATION_MAX"]
    check.expect(target - 1.0 <= start <= most, f"starting utilization from {target}% less a point to {most}%",
                 f"{start:.2f}%")

    placed = sum(masters[c["master"]][0] * masters[c["master"]][1] for c in design.components.values())
    print(f"INFO  placed utilization {100.0 * placed / (width * height):.1f}% "
          f"({len(design.components)} instances)")


# ------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------

def macro_boxes(design, masters):
    boxes = {}
    for name, component in design.components.items():
        width, height, kind = masters[component["master"]]
        if kind != "BLOCK":
            continue
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = [component["x"], component["y"], component["x"] + width, component["y"] + height]
    return boxes


def check_macros(check, design, plan, settings, masters, core, boxes):
    halo = settings["MACRO_HALO"]
    check.expect(len(boxes) == len(plan["macros"]), "every planned macro is placed",
                 f"{len(boxes)} of {len(plan['macros'])}")
    wrong_orient = [n for n in boxes if design.components[n]["orient"] not in UPRIGHT]
    check.expect(not wrong_orient, "macros upright (R0 or MY)", " ".join(wrong_orient[:4]))
    fixed = [n for n in boxes if design.components[n]["status"] != "FIXED"]
    check.expect(not fixed, "macros fixed", " ".join(fixed[:4]))

    # A macro stands on the south edge of the core or on another macro, apart by the
    # macro spacing rounded up to the pin pitch.
    stack_gap = settings["MACRO_SPACING"] + settings["MACRO_PIN_PITCH"]
    floating = []
    for name, box in boxes.items():
        below = [b for n, b in boxes.items() if n != name and -TOLERANCE < box[1] - b[3] < stack_gap
                 and b[0] < box[2] and b[2] > box[0]]
        if abs(box[1] - core[1]) > TOLERANCE and not below:
            floating.append(name)
    check.expect(not floating, "macros on the south edge", " ".join(floating[:4]))

    # West to east in the plan's order.
    planned = [bare(p["name"]) for p in sorted(plan["macros"], key=lambda p: (p["x"], p["y"]))]
    placed = [bare(n) for n in sorted(boxes, key=lambda n: (boxes[n][0], boxes[n][1]))]
    check.expect(planned == placed, "macros in the plan's order")

    # Each pin edge faces a channel of logic at least the least channel wide.
    channel = min(settings["CHANNEL_SINGLE"], settings["CHANNEL_SHARED"])
    blocked = []
    for name, box in boxes.items():
        side = UPRIGHT.get(design.components[name]["orient"])
        if side is None:
            continue
        if side == "west":
            facing = [box[0] - channel, box[1], box[0], box[3]]
        else:
            facing = [box[2], box[1], box[2] + channel, box[3]]
        inside = facing[0] >= core[0] - TOLERANCE and facing[2] <= core[2] + TOLERANCE
        clear = not any(overlaps(facing, b) for n, b in boxes.items() if n != name)
        if not (inside and clear):
            blocked.append(name)
    check.expect(not blocked, f"macro pin edges face channels of {channel} um", " ".join(blocked[:4]))

    # Keep-outs: no cell within the halo of a macro.
    intruders = []
    for name, component in design.components.items():
        width, height, kind = masters[component["master"]]
        if kind == "BLOCK" or component["x"] is None:
            continue
        cell = [component["x"], component["y"], component["x"] + width, component["y"] + height]
        for box in boxes.values():
            if overlaps(cell, [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]):
                intruders.append(name)
                break
    check.expect(not intruders, f"keep-out of {halo} um around macros", f"{len(intruders)} cells, "
                 + " ".join(intruders[:3]))
    unplaced = [n for n, c in design.components.items() if c["x"] is None]
    check.expect(not unplaced, "every instance placed", f"{len(unplaced)} unplaced")


# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

def check_regions(check, design, plan, core):
    units = list(plan["regions"])
    missing = [u for u in units if u not in design.regions or u not in design.groups]
    check.expect(not missing, "every unit has a region and a group", " ".join(missing))
    if missing:
        return

    # The regions of each band tile it: their areas add up to the band's, and none overlap.
    margin = plan["margin"]
    all_boxes = [box for unit in units for box in design.regions[unit]["boxes"]]
    for band, (low, high) in plan["bands"].items():
        if band == "macro":
            continue
        low += margin
        high += margin
        inside = [b for b in all_boxes if b[1] >= low - TOLERANCE and b[3] <= high + TOLERANCE]
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in inside)
        target = (core[2] - core[0]) * (high - low)
        check.expect(abs(area - target) < 0.01 * (high - low), f"regions of the {band} band tile it",
                     f"{area:.2f} against {target:.2f} um2")
    crossing = [(a, b) for i, a in enumerate(all_boxes) for b in all_boxes[i + 1:] if overlaps(a, b)]
    check.expect(not crossing, "regions do not overlap", f"{len(crossing)} overlapping pairs")

    # Members stand inside their region.
    outside = []
    members = 0
    for unit in units:
        boxes = design.regions[unit]["boxes"]
        for member in design.groups[unit]["members"]:
            component = design.components.get(member)
            if component is None or component["x"] is None:
                outside.append(member)
                continue
            members += 1
            if not any(b[0] - TOLERANCE <= component["x"] <= b[2] and b[1] - TOLERANCE <= component["y"] <= b[3]
                       for b in boxes):
                outside.append(member)
    check.expect(members > 0 and not outside, "unit cells inside their regions",
                 f"{len(outside)} outside, " + " ".join(outside[:3]))


# ------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------

def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def check_pins(check, design, settings):
    die = design.die
    middle = (die[0] + die[2]) / 2
    signal = {n: p for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal.items() if p["x"] is None]
    check.expect(not unplaced, "every signal pin placed", " ".join(unplaced[:4]))
    if unplaced:
        return
    for prefix, edge in INTERFACE_EDGES.items():
        ports = {n: p for n, p in signal.items() if n.startswith(prefix)}
        wrong = [n for n, p in ports.items() if edge_of(p, die) != edge]
        check.expect(ports and not wrong, f"{prefix}* pins on the {edge} edge", " ".join(wrong[:4]) or "no pins")
    west = [n for n, p in signal.items() if n.startswith("s_obs_") and p["x"] >= middle]
    east = [n for n, p in signal.items() if n.startswith("m_sts_") and p["x"] <= middle]
    check.expect(not west, "s_obs pins west of the middle", " ".join(west[:4]))
    check.expect(not east, "m_sts pins east of the middle", " ".join(east[:4]))
    north = {n: p for n, p in signal.items() if re.sub(r"\[\d+\]$", "", n) in NORTH_PORTS}
    wrong = [n for n, p in north.items() if edge_of(p, die) != "north"]
    check.expect(north and not wrong, "clock, reset, select and test pins on the north edge", " ".join(wrong[:4]))

    # The clock pins sit side by side at the middle of the north edge.
    clocks = [signal[n]["x"] for n in ("clk_rf", "clk_bb", "scan_clk") if n in signal]
    spread = max(clocks) - min(clocks) if len(clocks) == 3 else None
    central = len(clocks) == 3 and abs(sum(clocks) / 3 - middle) < 2.0
    check.expect(central and spread is not None and spread < 3.0, "clock pins side by side at the north middle",
                 f"{clocks}")

    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    check.expect(low in LAYERS and high in LAYERS and LAYERS.index(low) <= LAYERS.index(high)
                 and LAYERS.index(high) <= LAYERS.index("M7") and high == "M7",
                 "routing layers within M1-M7, up to M7", f"{low}-{high}")
    allowed = LAYERS[LAYERS.index(low):LAYERS.index(high) + 1] if low in LAYERS and high in LAYERS else []
    wrong = [n for n, p in signal.items() if p["layer"] not in allowed]
    check.expect(not wrong, "signal pins on routing layers", " ".join(wrong[:4]))
    supplies = {n: p for n, p in design.pins.items() if p["use"] in ("POWER", "GROUND")}
    wrong = [n for n, p in supplies.items() if p["layer"] != "M7"]
    check.expect(supplies and not wrong, "supply pins on M7 straps", " ".join(wrong[:4]) or "no supply pins")


# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

def check_scan(check, design, chains, settings, exclusions):
    count = settings["SCAN_CHAINS"]
    records = chains["chains"]
    check.expect(len(records) == count, f"{count} scan chains", str(len(records)))
    lengths = [c["length"] for c in records]
    if lengths:
        check.expect(max(lengths) - min(lengths) <= max(1, 0.02 * max(lengths)), "chains of about equal length",
                     f"{min(lengths)} to {max(lengths)}")

    # Net connectivity: each shift goes from QN of one flop to SI of the next.
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    scan_flops = {n for n, c in design.components.items() if c["master"].startswith("SDFH")}
    chained = set()
    broken = []
    for record in records:
        previous = pin_net.get(("PIN", record["scan_in"]))
        for flop in record["flops"]:
            name = flop["name"]
            chained.add(name)
            if previous is None or source_net(design, pin_net, pin_net.get((name, "SI"))) != previous:
                broken.append(name)
            previous = pin_net.get((name, "QN"))
        if source_net(design, pin_net, pin_net.get(("PIN", record["scan_out"]))) != previous:
            broken.append(record["scan_out"])
        last = bare(record["flops"][-1]["name"]) if record["flops"] else ""
        if flowlib.is_excluded(last, exclusions) or re.search(r"sync\.meta", last):
            broken.append(f"{record['scan_out']} ends on a synchronizer")
    check.expect(not broken, "chains stitched from scan_in to scan_out", " ".join(broken[:4]))
    loose = sorted(scan_flops - chained)
    check.expect(scan_flops and not loose, "every scan flop on a chain", f"{len(loose)} off, " + " ".join(loose[:3]))
    synchronizers = [n for n in chained if flowlib.is_excluded(bare(n), exclusions)]
    check.expect(not synchronizers, "no synchronizer or clock-control flop on a chain", " ".join(synchronizers[:3]))

    # The scan enable reaches every scan flop through buffers.
    enable = pin_net.get(("PIN", "scan_en"))
    direct = [n for n in scan_flops if pin_net.get((n, "SE")) == enable]
    check.expect(enable is not None and not direct, "scan enable on a buffer tree", f"{len(direct)} flops on the port")

    # Every clock gate is held open in shift, by test_mode or by the scan enable, so
    # that shift clocks every scan flop. A gate whose test enable is tied would not.
    opening = {(pin_net.get(("PIN", "scan_en")), False), (pin_net.get(("PIN", "test_mode")), False)}
    gates = [n for n, c in design.components.items() if c["master"].startswith("ICG")]
    shut = [n for n in gates if signal_source(design, pin_net, pin_net.get((n, "SE"))) not in opening]
    check.expect(not shut, "clock gates open in shift through scan_en or test_mode",
                 f"{len(shut)} of {len(gates)}, " + " ".join(shut[:3]))


def signal_source(design, pin_net, net):
    # Synthesis and repair may pass a control through inverters as well as buffers, so
    # the walk back counts inversions and gives the source net with the polarity seen.
    inverted = False
    for _ in range(64):
        if net is None:
            return None, inverted
        driver = None
        for inst, pin in design.nets.get(net, []):
            component = design.components.get(inst)
            if component and pin == "Y" and re.match(r"(BUF|INV|HB|CKINV)", component["master"]):
                driver = inst
                if re.match(r"(INV|CKINV)", component["master"]):
                    inverted = not inverted
        if driver is None:
            return net, inverted
        net = pin_net.get((driver, "A"))
    return None, inverted


def source_net(design, pin_net, net):
    # Repair may put buffers or inverter pairs into a shift path; they pass the
    # same data. An odd number of inverters gives no source.
    source, inverted = signal_source(design, pin_net, net)
    return None if inverted else source


def main():
    parser = argparse.ArgumentParser(description="Check a placed design against the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    check = Checker()
    try:
        settings = flowlib.read_settings(args.settings)
        lefs = args.lef or default_lefs(settings)
        masters, site = flowlib.read_lefs(lefs, settings["SITE"])
        plan = json.loads(Path(args.plan).read_text())
        chains = json.loads(Path(args.chains).read_text())
        design = flowlib.read_def(args.def_file, nets=True)
        unknown = sorted({c["master"] for c in design.components.values()} - set(masters))
        if unknown:
            raise flowlib.FlowError(f"cells in no LEF: {' '.join(unknown[:4])}")
        exclusions = flowlib.scan_exclusions({"rtl": args.rtl})
        core = core_box(design, site[1])
        boxes = macro_boxes(design, masters)
        check_outline(check, design, plan, settings, masters, core)
        check_macros(check, design, plan, settings, masters, core, boxes)
        check_regions(check, design, plan, core)
        check_pins(check, design, settings)
        check_scan(check, design, chains, settings, exclusions)
    except (flowlib.FlowError, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL  input could not be read: {type(error).__name__}: {error}")
        return 1
    print(f"check_floorplan: {check.failures} failed")
    return 1 if check.failures else 0


def default_lefs(settings):
    platform = Path(flowlib.expand(settings["PLATFORM_DIR"]))
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
    lefs += [platform / f"lef/{macro}.lef" for macro in str(settings["MACROS"]).split()]
    return [str(p) for p in lefs]


if __name__ == "__main__":
    sys.exit(main())
