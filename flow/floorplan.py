#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan.py  Outline, macro row, unit regions and pin sides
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
# Plan
# ------------------------------------------------------------------

MAIN_PATH = ["u_tx_in", "u_main_delay", "u_basis_main", "u_actuator", "u_dac_out"]
IDENTIFICATION = ["u_basis_capture", "u_analysis", "u_capture", "u_packet", "u_lms"]
UNITS = MAIN_PATH + ["u_align"] + IDENTIFICATION + ["u_clock"]

REGFILE = "fakeregfile_128x64"
CAPTURE = "fakeram_256x128"
DECIMATED = "fakeram_256x64"
STORE = "fakeram7_64x256"

INTERFACES = {
    "s_tx": "west",
    "m_dac": "east",
    "s_obs": "south_west",
    "m_sts": "south_east",
}
CLOCK_PORTS = ["clk_rf", "clk_bb", "scan_clk"]
NORTH_PORTS = ["rst_n", "clk_sel", "test_mode", "scan_en", "scan_in", "scan_out"]


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 4)


# ------------------------------------------------------------------
# Netlist figures
# ------------------------------------------------------------------

def netlist_figures(netlist, masters, settings):
    instances = flowlib.read_netlist_instances(netlist)
    if not instances:
        raise flowlib.FlowError(f"{netlist}: no instances found")
    unit_area = {unit: 0.0 for unit in UNITS}
    unit_flops = {unit: 0 for unit in UNITS}
    glue_area = 0.0
    std_area = 0.0
    scan_extra = 0.0
    macros = []
    excluded = flowlib.scan_exclusions(settings)
    for name, master in instances:
        if master not in masters:
            raise flowlib.FlowError(f"{netlist}: cell {master} of {name} is in no LEF")
        width, height, kind = masters[master]
        area = width * height
        if kind == "BLOCK":
            macros.append((name, master))
            continue
        scan_master = flowlib.scan_twin(master)
        if scan_master and not flowlib.is_excluded(name, excluded):
            if scan_master not in masters:
                raise flowlib.FlowError(f"scan twin {scan_master} of {master} is in no LEF")
            twin_width, twin_height, _ = masters[scan_master]
            scan_extra += twin_width * twin_height - area
            area = twin_width * twin_height
        std_area += area
        unit = flowlib.unit_of(name, UNITS)
        if unit is None:
            glue_area += area
        else:
            unit_area[unit] += area
            if flowlib.is_register(master):
                unit_flops[unit] += 1
    return {
        "instances": len(instances),
        "std_area": std_area,
        "scan_extra": scan_extra,
        "unit_area": unit_area,
        "unit_flops": unit_flops,
        "glue_area": glue_area,
        "macros": macros,
    }


# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

def outline(figures, masters, settings):
    site_w, row_h = settings["site"]
    macro_area = sum(masters[m][0] * masters[m][1] for _, m in figures["macros"])
    if "CORE_WIDTH" in settings:
        width, height = settings["CORE_WIDTH"], settings["CORE_HEIGHT"]
        start = 100.0 * (figures["std_area"] + macro_area) / (width * height)
        if start > settings["CORE_UTILIZATION_MAX"]:
            raise flowlib.FlowError(f"the netlist fills the frozen core to {start:.1f}%, over "
                                    f"{settings['CORE_UTILIZATION_MAX']}%")
        return width, height, macro_area
    utilization = settings["CORE_UTILIZATION"] / 100.0
    aspect = settings["CORE_ASPECT"]
    core_area = (figures["std_area"] + macro_area) / utilization
    height = snap(math.sqrt(core_area / aspect), row_h)
    width = snap(core_area / height, site_w)
    return width, height, macro_area


# ------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------

def macro_row(figures, masters, settings, core_width):
    site_w, _ = settings["site"]
    halo = settings["MACRO_HALO"]
    row_min = settings["ROW_MIN_WIDTH"]
    # Row pieces under the least width get no taps, so a channel holds one beside both halos.
    shared = snap_up(max(settings["CHANNEL_SHARED"], row_min + 2 * halo + 2 * site_w), site_w)
    single = snap_up(max(settings["CHANNEL_SINGLE"], row_min + 2 * halo + 2 * site_w), site_w)

    by_master = {}
    for name, master in figures["macros"]:
        by_master.setdefault(master, []).append(name)
    for names in by_master.values():
        names.sort(key=flowlib.natural_key)
    counts = {m: len(by_master.get(m, [])) for m in (REGFILE, CAPTURE, DECIMATED, STORE)}
    if counts != {REGFILE: 1, CAPTURE: 4, DECIMATED: 2, STORE: 1} or len(figures["macros"]) != 8:
        raise flowlib.FlowError(f"macro set {counts} does not match the plan's eight macros")

    regfile = by_master[REGFILE][0]
    cap = by_master[CAPTURE]
    dec = by_master[DECIMATED]
    store = by_master[STORE][0]

    # West to east; pin edges face the channel named after them.
    columns = [
        ("macro", [cap[0]], "MY", None),
        ("channel", "capture_west", shared, ["u_analysis"]),
        ("macro", [cap[1]], "R0", None),
        ("macro", [regfile], "MY", None),
        ("channel", "regfile", single, ["u_align", "u_basis_capture"]),
        ("gap", "middle", None, ["u_capture", "u_packet"]),
        ("macro", [cap[2]], "MY", None),
        ("channel", "capture_east", shared, ["u_capture"]),
        ("macro", [cap[3]], "R0", None),
        ("macro", dec, "MY", None),
        ("channel", "store", shared, ["u_lms"]),
        ("macro", [store], "R0", None),
    ]
    # Macros standing back to back, or stacked, keep their metal apart.
    spacing = snap_up(settings["MACRO_SPACING"], site_w)
    fixed = 0.0
    previous = None
    for column in columns:
        if column[0] == "macro":
            fixed += snap(max(masters[masters_of(n, figures)][0] for n in column[1]), site_w)
            fixed += spacing if previous == "macro" else 0.0
        elif column[0] == "channel":
            fixed += column[2]
        previous = column[0]
    gap = snap_down(core_width - fixed, site_w)
    if gap < shared:
        raise flowlib.FlowError(
            f"core width {core_width:.2f} um leaves a middle gap of {gap:.2f} um, under {shared:.2f} um")

    placements = []
    spans = []
    x = 0.0
    previous = None
    for column in columns:
        if column[0] == "macro":
            if previous == "macro":
                spans.append(("spacing", x, x + spacing, None, None))
                x += spacing
            width = snap(max(masters[masters_of(n, figures)][0] for n in column[1]), site_w)
            y = 0.0
            for name in column[1]:
                master = masters_of(name, figures)
                placements.append({"name": name, "master": master, "x": x, "y": y,
                                   "orient": column[2], "width": masters[master][0],
                                   "height": masters[master][1]})
                # A stacked macro keeps its M4 pins on the routing tracks.
                y += snap_up(masters[master][1] + spacing, settings["MACRO_PIN_PITCH"])
            spans.append(("macro", x, x + width, None, column[1]))
            x += width
            previous = "macro"
        else:
            previous = column[0]
            width = gap if column[0] == "gap" else column[2]
            spans.append((column[1], x, x + width, column[3], None))
            x += width
    return placements, spans, shared, single, gap


def masters_of(name, figures):
    for inst, master in figures["macros"]:
        if inst == name:
            return master
    raise flowlib.FlowError(f"no macro {name}")


# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

def proportional_widths(units, areas, total, minimum, grid):
    weights = [max(areas[u], 1e-3) for u in units]
    widths = [max(minimum, total * w / sum(weights)) for w in weights]
    scale = (total - minimum * sum(1 for w in widths if w == minimum)) / max(
        sum(w for w in widths if w != minimum), 1e-6)
    widths = [w if w == minimum else w * scale for w in widths]
    snapped = [snap(w, grid) for w in widths[:-1]]
    snapped.append(round(total - sum(snapped), 4))
    return snapped


def regions(figures, settings, core_width, core_height, placements, spans):
    site_w, row_h = settings["site"]
    halo = settings["MACRO_HALO"]
    unit_area = figures["unit_area"]
    boxes = {unit: [] for unit in UNITS}

    macro_top = max(p["y"] + p["height"] for p in placements)
    band_bottom = snap_up(macro_top + halo, row_h)
    regfile = next(p for p in placements if p["master"] == REGFILE)

    # Macro row: channels and the middle gap
    for kind, x0, x1, units, _ in spans:
        if kind in ("macro", "spacing"):
            continue
        if kind == "regfile":
            split = snap_up(regfile["height"] + halo, row_h)
            boxes["u_align"].append([x0, 0.0, x1, split])
            boxes["u_basis_capture"].append([x0, split, x1, band_bottom])
            above = [regfile["x"], split, x0, band_bottom]
            boxes["u_basis_capture"].append(above)
        elif kind == "middle":
            mid = snap((x0 + x1) / 2, site_w)
            boxes["u_capture"].append([x0, 0.0, mid, band_bottom])
            boxes["u_packet"].append([mid, 0.0, x1, band_bottom])
        else:
            boxes[units[0]].append([x0, 0.0, x1, band_bottom])

    # North band: main path above, identification below. The main band is filled as densely
    # as the core's free area is on average.
    free_area = core_width * core_height - sum(
        (p["width"] + 2 * halo) * (p["height"] + halo) for p in placements)
    average = sum(unit_area.values()) / free_area
    main_height = sum(unit_area[u] for u in MAIN_PATH) / average / core_width
    north_height = core_height - band_bottom
    main_height = min(max(main_height, 0.3 * north_height), 0.8 * north_height)
    split = snap(core_height - main_height, row_h)
    widths = proportional_widths(MAIN_PATH, unit_area, core_width, settings["REGION_WIDTH_MIN"], site_w)
    x = 0.0
    for unit, width in zip(MAIN_PATH, widths):
        boxes[unit].append([x, split, round(x + width, 4), core_height])
        x = round(x + width, 4)

    lower_order = ["u_analysis", "u_basis_capture", "u_lms"]
    lower_widths = proportional_widths(lower_order, unit_area,
                                       core_width, settings["REGION_WIDTH_MIN"], site_w)
    x = 0.0
    for unit, width in zip(lower_order, lower_widths):
        boxes[unit].append([x, band_bottom, round(x + width, 4), split])
        x = round(x + width, 4)

    # The clock unit sits at the north edge below the clock pins, so that the pins reach
    # the test muxes over a few microns and the root OR drives the trunk to the centroid.
    centre_x, centre_y = clock_centroid(figures, placements, boxes)
    size = settings["CLOCK_REGION_SIZE"]
    clock_x0 = snap(core_width / 2 - size / 2, site_w)
    clock_x1 = round(clock_x0 + snap(size, site_w), 4)
    clock_y0 = snap(core_height - size, row_h)
    for unit in MAIN_PATH:
        kept = []
        for box in boxes[unit]:
            if box[2] <= clock_x0 or box[0] >= clock_x1:
                kept.append(box)
                continue
            if box[0] < clock_x0:
                kept.append([box[0], box[1], clock_x0, box[3]])
            kept.append([max(box[0], clock_x0), box[1], min(box[2], clock_x1), clock_y0])
            if box[2] > clock_x1:
                kept.append([clock_x1, box[1], box[2], box[3]])
        boxes[unit] = kept
    boxes["u_clock"].append([clock_x0, clock_y0, clock_x1, core_height])

    bands = {
        "main": [split, core_height],
        "identification": [band_bottom, split],
        "macro": [0.0, band_bottom],
    }
    return boxes, bands, (centre_x, centre_y)


def clock_centroid(figures, placements, boxes):
    total = 0.0
    sum_x = 0.0
    sum_y = 0.0
    for unit, count in figures["unit_flops"].items():
        unit_boxes = boxes.get(unit) or []
        area = sum(box_area(b) for b in unit_boxes)
        if count == 0 or area == 0:
            continue
        cx = sum((b[0] + b[2]) / 2 * box_area(b) for b in unit_boxes) / area
        cy = sum((b[1] + b[3]) / 2 * box_area(b) for b in unit_boxes) / area
        sum_x += cx * count
        sum_y += cy * count
        total += count
    for p in placements:
        pin_x = p["x"] + (p["width"] if p["orient"] == "MY" else 0.0)
        pin_y = p["y"] + p["height"]
        sum_x += pin_x
        sum_y += pin_y
        total += 1
    return sum_x / total, sum_y / total


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

def pin_plan(settings, core_width, core_height, margin, spans, bands):
    # The status and observation ports meet at the middle of the south edge, where M5 passes
    # over the macros to the logic of the middle gap.
    middle = next(s for s in spans if s[0] == "middle")
    main = bands["main"]
    die_mid = margin + core_width / 2
    pitch = settings["CLOCK_PIN_PITCH"]
    span = max((middle[2] - middle[1]) / 2, settings["SOUTH_PIN_SPAN"])
    die_top = core_height + 2 * margin
    clocks = []
    for index, port in enumerate(CLOCK_PORTS):
        clocks.append({"port": port, "x": round(die_mid + (index - 1) * pitch, 4), "y": round(die_top, 4)})
    return {
        "s_tx": {"edge": "left", "from": margin + main[0], "to": margin + main[1]},
        "m_dac": {"edge": "right", "from": margin + main[0], "to": margin + main[1]},
        "s_obs": {"edge": "bottom", "from": die_mid - span, "to": die_mid - pitch},
        "m_sts": {"edge": "bottom", "from": die_mid + pitch, "to": die_mid + span},
        "north": {"edge": "top", "from": die_mid - core_width / 4, "to": die_mid + core_width / 4},
        "clocks": clocks,
    }


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def write_tcl(path, plan, settings):
    margin = plan["margin"]
    hor = settings["PIN_LAYER_HOR"]
    ver = settings["PIN_LAYER_VER"]
    lines = [
        "# Floorplan derived from the synthesized netlist",
        "",
        f"set floorplan_die  {{0 0 {plan['die'][0]} {plan['die'][1]}}}",
        f"set floorplan_core {{{margin} {margin} {round(margin + plan['core'][0], 4)} "
        f"{round(margin + plan['core'][1], 4)}}}",
        f"set macro_halo     {settings['MACRO_HALO']}",
        f"set row_min_width  {settings['ROW_MIN_WIDTH']}",
        "",
        "set macro_places {",
    ]
    for p in plan["macros"]:
        lines.append(f"  {{{p['name']}}} {{{round(margin + p['x'], 4)} {round(margin + p['y'], 4)} {p['orient']}}}")
    lines.append("}")
    lines.append("")
    lines.append("set unit_regions {")
    for unit, boxes in plan["regions"].items():
        shifted = " ".join("{" + " ".join(str(round(v + margin, 4)) for v in b) + "}" for b in boxes)
        lines.append(f"  {unit} {{{shifted}}}")
    lines.append("}")
    lines.append("")
    lines.append("set pin_regions {")
    for group, ports in plan["pin_groups"].items():
        region = plan["pins"][group]
        layer = hor if region["edge"] in ("left", "right") else ver
        lines.append(f"  {group} {{{region['edge']} {round(region['from'], 3)} {round(region['to'], 3)} "
                     f"{layer} {{{' '.join(ports)}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set clock_pins {")
    for pin in plan["pins"]["clocks"]:
        lines.append(f"  {pin['port']} {{{ver} {pin['x']} {pin['y']}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the floorplan from the synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rtl", required=True, help="RTL folder, for the unscanned synchronizers")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        settings = flowlib.read_settings(args.settings)
        masters, site = flowlib.read_lefs(args.lef, settings["SITE"])
        settings["site"] = site
        settings["rtl"] = args.rtl
        figures = netlist_figures(args.netlist, masters, settings)

        # Regions find their cells by name, so nearly every cell must carry its unit's.
        named = 1.0 - figures["glue_area"] / figures["std_area"]
        if named < settings["UNIT_NAMED_MIN"]:
            raise flowlib.FlowError(f"only {100 * named:.1f}% of the cell area carries a unit name; "
                                    "synthesis must keep the units' names")
        core_width, core_height, macro_area = outline(figures, masters, settings)
        placements, spans, shared, single, gap = macro_row(figures, masters, settings, core_width)
        boxes, bands, centre = regions(figures, settings, core_width, core_height, placements, spans)
        margin = settings["CORE_MARGIN"]
        pins = pin_plan(settings, core_width, core_height, margin, spans, bands)
    except flowlib.FlowError as error:
        print(f"floorplan: {error}", file=sys.stderr)
        return 1

    ports = flowlib.read_netlist_ports(args.netlist)
    pin_groups = {}
    for group in ("s_tx", "m_dac", "s_obs", "m_sts"):
        pin_groups[group] = [p for p in ports if p.startswith(group + "_")]
    pin_groups["north"] = [p for p in ports if re.sub(r"\[\d+\]$", "", p) in NORTH_PORTS]
    placed = set(sum(pin_groups.values(), [])) | set(CLOCK_PORTS)
    missing = [p for p in ports if p not in placed]
    if missing:
        print(f"floorplan: ports with no edge: {' '.join(missing)}", file=sys.stderr)
        return 1

    utilization = (figures["std_area"] + macro_area) / (core_width * core_height)
    plan = {
        "core": [core_width, core_height],
        "margin": margin,
        "die": [round(core_width + 2 * margin, 4), round(core_height + 2 * margin, 4)],
        "std_area": round(figures["std_area"], 3),
        "scan_area_added": round(figures["scan_extra"], 3),
        "macro_area": round(macro_area, 3),
        "utilization_pct": round(100 * utilization, 2),
        "aspect": round(core_width / core_height, 4),
        "channels": {"shared": shared, "single": single, "middle": gap},
        "macros": placements,
        "regions": boxes,
        "bands": bands,
        "clock_centre": [round(centre[0] + margin, 3), round(centre[1] + margin, 3)],
        "unit_area": {u: round(a, 3) for u, a in figures["unit_area"].items()},
        "unit_flops": figures["unit_flops"],
        "pins": pins,
        "pin_groups": pin_groups,
        "interfaces": INTERFACES,
    }
    region_density = {}
    for unit, unit_boxes in boxes.items():
        capacity = sum(box_area(b) for b in unit_boxes)
        region_density[unit] = round(figures["unit_area"][unit] / capacity, 3) if capacity else None
    plan["region_density"] = region_density
    crowded = {u: d for u, d in region_density.items() if d is None or d > settings["REGION_DENSITY_MAX"]}
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")
    write_tcl(args.tcl, plan, settings)

    print(f"core {core_width:.3f} x {core_height:.3f} um, utilization {100 * utilization:.2f}%, "
          f"cells {figures['std_area']:.1f} um2 (scan {figures['scan_extra']:.1f}), macros {macro_area:.1f} um2")
    print(f"channels {shared:.2f} um shared, {single:.2f} um single, middle gap {gap:.2f} um")
    for unit in UNITS:
        print(f"  {unit:16s} {figures['unit_area'][unit]:9.1f} um2  density {region_density[unit]}")
    if crowded:
        print(f"floorplan: regions over {settings['REGION_DENSITY_MAX']}: {crowded}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
