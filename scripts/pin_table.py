#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py  Signal pin map by edge, from a DEF, in RST
# ------------------------------------------------------------------

import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}
SUPPLY_USES = {"POWER", "GROUND"}


class DefError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    return int(match.group(1)), match.group(2)


def transform(rect, orient):
    # Pin shapes are given about the placement point, in the pin's own orientation.
    xl, yl, xh, yh = rect
    corners = [(xl, yl), (xh, yh)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turn:
        raise DefError(f"unknown orientation {orient}")
    points = [turn[orient](x, y) for x, y in corners]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"unparsed pin statement: {statement.strip()[:60]}")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": [], "place": None}
    layer = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
        elif token == "NET":
            index += 2
        elif token == "SPECIAL" or token == "PORT":
            index += 1
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 2
        elif token == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = [tokens[index + 1], tokens[index + 2], tokens[index + 5], tokens[index + 6]]
            if tokens[index] != "(" or tokens[index + 4] != "(":
                raise DefError(f"pin {pin['name']}: unparsed shape")
            xl, yl, xh, yh = (int(n) for n in numbers)
            pin["shapes"].append((layer, (min(xl, xh), min(yl, yh), max(xl, xh), max(yl, yh))))
            index += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise DefError(f"pin {pin['name']}: unparsed placement")
            pin["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            index += 6
        else:
            raise DefError(f"pin {pin['name']}: unparsed token {token}")
    return pin


def pin_rows(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise DefError("no UNITS or rectangular DIEAREA")
    scale = int(units.group(1))
    left, bottom, right, top = (int(v) for v in die.groups())

    count, body = section(text, "PINS")
    statements = [s for s in body.split(";") if s.strip()]
    if len(statements) != count:
        raise DefError(f"PINS says {count} pins, {len(statements)} found")

    rows = []
    for statement in statements:
        try:
            pin = parse_pin(statement)
        except (IndexError, ValueError):
            raise DefError(f"unparsed pin statement: {' '.join(statement.split())[:60]}")
        if pin["use"] in SUPPLY_USES:
            continue
        name = pin["name"]
        if pin["place"] is None:
            raise DefError(f"pin {name} is not placed")
        if len(pin["shapes"]) != 1:
            raise DefError(f"pin {name} has {len(pin['shapes'])} shapes, one expected")
        if pin["direction"] not in DIRECTIONS:
            raise DefError(f"pin {name} has no known direction")
        layer, rect = pin["shapes"][0]
        x, y, orient = pin["place"]
        xl, yl, xh, yh = transform(rect, orient)
        xl, yl, xh, yh = xl + x, yl + y, xh + x, yh + y
        touching = [edge for edge, hit in zip(EDGES, (xl == left, yh == top, xh == right, yl == bottom)) if hit]
        if len(touching) != 1:
            raise DefError(f"pin {name} at ({x / scale:.3f}, {y / scale:.3f}) is not on exactly one edge")
        edge = touching[0]
        along = (yl + yh) / 2 if edge in ("west", "east") else (xl + xh) / 2
        rows.append({"name": name, "direction": DIRECTIONS[pin["direction"]], "edge": edge,
                     "layer": layer, "along": (along - (bottom if edge in ("west", "east") else left)) / scale})
    if not rows:
        raise DefError("no signal pins")
    return rows


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

def bus_name(base, bits):
    if not bits:
        return base
    bits = sorted(bits)
    if len(bits) == 1:
        return f"{base}[{bits[0]}]"
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"{base}[{bits[-1]}:{bits[0]}]"
    return f"{base}[{','.join(map(str, bits))}]"


def group_buses(rows, gap):
    # Bits of a bus share a row while they stand within the gap of each other on one edge.
    groups = {}
    for row in rows:
        match = re.fullmatch(r"(.+)\[(\d+)\]", row["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (row["name"], None)
        key = (base, row["direction"], row["edge"], row["layer"])
        groups.setdefault(key, []).append((row["along"], bit))
    table = []
    for (base, direction, edge, layer), members in groups.items():
        members.sort()
        clusters = [[members[0]]]
        for member in members[1:]:
            if member[0] - clusters[-1][-1][0] > gap:
                clusters.append([])
            clusters[-1].append(member)
        for cluster in clusters:
            low, high = cluster[0][0], cluster[-1][0]
            bits = [bit for _, bit in cluster if bit is not None]
            position = f"{low:.3f}" if len(cluster) == 1 else f"{low:.3f} to {high:.3f}"
            table.append((EDGES.index(edge), low, [bus_name(base, bits), direction, edge, layer, position]))
    return [cells for _, _, cells in sorted(table)]


def single_pins(rows):
    ordered = sorted(rows, key=lambda r: (EDGES.index(r["edge"]), r["along"], r["name"]))
    return [[r["name"], r["direction"], r["edge"], r["layer"], f"{r['along']:.3f}"] for r in ordered]


def rst_table(header, rows):
    widths = [max(len(cells[i]) for cells in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip() for cells in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the signal pins of a DEF by edge as an RST table")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bits", action="store_true", help="one row a pin instead of one a bus")
    parser.add_argument("--gap", type=float, default=10.0, help="largest gap within one row of a bus, um")
    parser.add_argument("--check", metavar="RST", help="fail unless this document holds the table as printed")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            rows = pin_rows(handle.read())
    except (OSError, DefError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    table = single_pins(rows) if args.bits else group_buses(rows, args.gap)
    text = rst_table(["Pin", "Dir", "Edge", "Layer", "Position, um"], table)
    print(text)

    if args.check:
        try:
            with open(args.check) as handle:
                document = handle.read()
        except OSError as error:
            print(f"pin_table: {error}", file=sys.stderr)
            return 1
        if text not in document:
            print(f"pin_table: {args.check} does not hold the table of {args.def_file}", file=sys.stderr)
            return 1
        print(f"pin_table: {args.check} holds the table of {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
