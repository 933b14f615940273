#!/usr/bin/env python3
# ------------------------------------------------------------------
# closure_record.py  Record tables from the closure report
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MARKER = re.compile(r"^\.\. closure\.rpt: (\w+)(?: (\d+))?$")
TITLE = re.compile(r"^(\d+(?:\.\d+)?) (.*)$")
BORDER = re.compile(r"^=+(?:  +=+)*$")

CLASS_TITLES = {
    "port": "Port buffers", "tie": "Tie cells", "slew": "Design repair, slew",
    "capacitance": "Design repair, capacitance", "fanout": "Design repair, fanout",
    "margin": "Design repair, near a limit", "design": "Design repair, limit unknown",
    "setup_buffer": "Setup, buffers", "setup_logic": "Setup, rebuilt logic",
    "placement_buffer": "Placement buffers", "sized_up": "Sized faster", "sized_down": "Sized slower",
    "sized_mixed": "Sized both ways", "hold": "Hold buffers", "tree": "Clock tree buffers",
    "scan": "Scan enable buffers", "unknown": "Unknown",
}
CLASS_SHORT = {
    "port": "Port", "tie": "Tie", "slew": "Slew", "capacitance": "Cap", "fanout": "Fanout", "margin": "Near",
    "design": "Design", "setup_buffer": "Setup buf", "setup_logic": "Setup logic", "placement_buffer": "Place buf",
    "sized_up": "Faster", "sized_down": "Slower", "sized_mixed": "Both", "hold": "Hold", "tree": "Tree",
    "scan": "Scan", "unknown": "Unknown",
}
STEP_TITLES = {
    "4_place": "Placement", "5_scan_stitch": "Scan", "6_detail_place": "Place repair", "7_cts": "Tree",
    "8_cts_repair": "Tree repair", "9_global_route": "Route repair", "10_detail_route": "Routing",
    "11_vt_recover": "Threshold",
}


class RecordError(Exception):
    pass


def sections(path):
    """The report's lines by section number, without the title line."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise RecordError(f"{path}: cannot be read ({error.strerror})")
    if not lines or lines[0] != "Closure reading of fordyce_dpd" or lines[-1] != "end of report":
        raise RecordError(f"{path}: not a whole closure report")
    found = {"0": lines[1:2]}
    current = None
    for line in lines[1:-1]:
        title = TITLE.match(line)
        if title:
            current = title.group(1)
            found[current] = [title.group(2)]
        elif current:
            found[current].append(line)
    return found


def need(found, number):
    if number not in found:
        raise RecordError(f"the report has no section {number}")
    return found[number]


def rows_after(lines, header):
    """The rows of the table whose header line starts with header, up to a blank line."""
    for index, line in enumerate(lines):
        if line.split()[:len(header)] == header:
            rows = []
            for row in lines[index + 1:]:
                if not row.strip():
                    break
                rows.append(row.split())
            return rows
    raise RecordError(f"no table headed {' '.join(header)}")


def short_path(start, end):
    """Start and end register without their common module path and cell suffix."""
    start, end = (re.sub(r"\$_[A-Z0-9_]+_$", "", name) for name in (start, end))
    start_parts, end_parts = start.split("."), end.split(".")
    common = 0
    while common < min(len(start_parts), len(end_parts)) - 1 and start_parts[common] == end_parts[common]:
        common += 1
    if common == 0:
        return f"{start} to {end}"
    return f"{'.'.join(start_parts[:common])}: {'.'.join(start_parts[common:])} to {'.'.join(end_parts[common:])}"


def path_rows(lines, count):
    rows = rows_after(lines, ["rank", "slack"])
    result = []
    for fields in rows[:count]:
        if len(fields) != 16 or fields[14] != "->":
            raise RecordError(f"unparsed path row: {' '.join(fields)}")
        result.append(fields)
    return result


def table(headers, rows):
    widths = [max(len(text) for text in column) for column in zip(headers, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), border]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def summary(found, count):
    setup_a = path_rows(need(found, "1.1"), 1)
    setup_b = path_rows(need(found, "1.2"), 1)
    hold_ff = path_rows(need(found, "2.1"), 1)
    hold_ss = path_rows(need(found, "2.2"), 1)
    short = need(found, "1.3")
    failing = re.search(r"failing endpoints (\d+), worst (\S+) ps, total (\S+) ps", " ".join(short))
    title = re.search(r"shortened to ([\d.]+) ps", short[0])
    if not failing or not title:
        raise RecordError("section 1.3 has no failing count")
    rows = [["Setup, func_a at SS", f"{float(setup_a[0][1]):+.1f} ps", short_path(setup_a[0][13], setup_a[0][15])],
            ["Setup, func_b at SS", f"{float(setup_b[0][1]):+.1f} ps", short_path(setup_b[0][13], setup_b[0][15])],
            ["Hold at FF", f"{float(hold_ff[0][1]):+.1f} ps ({mode_note(hold_ff[0][2])})",
             short_path(hold_ff[0][13], hold_ff[0][15])],
            ["Hold at SS", f"{float(hold_ss[0][1]):+.1f} ps ({mode_note(hold_ss[0][2])})",
             short_path(hold_ss[0][13], hold_ss[0][15])],
            [f"func_a at {title.group(1)} ps", f"{failing.group(1)} ends fail",
             f"worst {failing.group(2)} ps, total {failing.group(3)} ps"]]
    return table(["Figure", "Result", "Where"], rows)


def setup_table(found, number, count):
    rows = []
    for fields in path_rows(need(found, number), count):
        rows.append([fields[0], fields[1], short_path(fields[13], fields[15]), fields[4], fields[7],
                     f"{fields[9]}, {fields[10]}"])
    return table(["Rank", "Slack, ps", "Start to end", "Depth", "Cell, %", "SLVT, %"], rows)


def modes(text):
    return "all" if text == "func_a+func_b+shift" else text.replace("+", ", ")


def mode_note(text):
    return "all modes" if modes(text) == "all" else modes(text)


def hold_table(found, number, count):
    rows = []
    for fields in path_rows(need(found, number), count):
        rows.append([fields[0], fields[1], modes(fields[2]), short_path(fields[13], fields[15]),
                     f"{fields[4]}, {fields[5]}"])
    return table(["Rank", "Slack, ps", "Modes", "Start to end", "Cells, buffers"], rows)


def shorter_table(found, count):
    rows = []
    for fields in rows_after(need(found, "1.3"), ["ends", "worst", "depth"])[:count]:
        if fields[0].isdigit() and len(fields) == 10:
            rows.append([fields[9]] + fields[:9])
        elif len(fields) >= 5 and fields[1] == "in":
            rows.append([" ".join(fields[1:]), fields[0]] + [""] * 8)
        else:
            raise RecordError(f"unparsed register group row: {' '.join(fields)}")
    return table(["Register group", "Ends", "Worst, ps", "Depth", "LVT, %", "RVT, %", "SLVT, %", "Wire, %",
                  "Before, ps", "After, ps"], rows)


def steps_table(found):
    rows = rows_after(need(found, "3.2"), ["step", "origin", "class"])
    steps = []
    counts = {}
    for fields in rows:
        if len(fields) != 7:
            raise RecordError(f"unparsed step row: {' '.join(fields)}")
        step, origin, kind, cells = fields[0], fields[1], fields[2], fields[3]
        if step not in steps:
            steps.append(step)
        key = "removed" if origin == "removed" else kind
        if origin != "none":
            counts[(key, step)] = int(cells)
    kinds = [kind for kind in CLASS_TITLES if any((kind, step) in counts for step in steps)] + ["removed"]
    body = []
    for kind in kinds:
        values = [counts.get((kind, step), 0) for step in steps]
        body.append([CLASS_TITLES.get(kind, "Removed")] + [f"{value:,}" if value else "" for value in values])
    return table(["Class"] + [STEP_TITLES.get(step, step) for step in steps], body)


def units_table(found):
    lines = need(found, "3.3")
    header = next((line.split() for line in lines if line.split()[:1] == ["unit"]), None)
    if not header:
        raise RecordError("section 3.3 has no header")
    rows = rows_after(lines, ["unit"])
    body = []
    for fields in rows:
        if len(fields) != len(header):
            raise RecordError(f"unparsed unit row: {' '.join(fields)}")
        body.append([fields[0]] + [f"{int(value):,}" for value in fields[1:]])
    return table(["Unit"] + [CLASS_SHORT.get(kind, kind.capitalize()) for kind in header[1:-1]] + ["Total"], body)


def render(found, name, count):
    if name == "summary":
        return summary(found, count)
    if name in ("setup_func_a", "setup_func_b"):
        return setup_table(found, "1.1" if name == "setup_func_a" else "1.2", count or 10)
    if name in ("hold_ff", "hold_ss"):
        return hold_table(found, "2.1" if name == "hold_ff" else "2.2", count or 10)
    if name == "shorter":
        return shorter_table(found, count or 15)
    if name == "steps":
        return steps_table(found)
    if name == "units":
        return units_table(found)
    raise RecordError(f"no table named {name}")


def main():
    parser = argparse.ArgumentParser(description="Rewrite a record's tables from the closure report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    try:
        found = sections(args.report)
        lines = Path(args.record).read_text().splitlines()
        out = []
        index = 0
        tables = 0
        while index < len(lines):
            line = lines[index]
            out.append(line)
            index += 1
            marker = MARKER.match(line)
            if not marker:
                continue
            if index >= len(lines) or lines[index].strip():
                raise RecordError(f"{args.record}:{index}: a blank line must follow the marker")
            out.append("")
            index += 1

            # The table already there, if any, ends at its third border.
            if index < len(lines) and BORDER.match(lines[index]):
                borders = 0
                while borders < 3:
                    if index >= len(lines):
                        raise RecordError(f"{args.record}: the table after line {index} is not closed")
                    borders += 1 if BORDER.match(lines[index]) else 0
                    index += 1
            out += render(found, marker.group(1), int(marker.group(2) or 0))
            if index < len(lines) and lines[index].strip():
                out.append("")
            tables += 1
    except (OSError, RecordError) as error:
        print(f"FAIL  {error}")
        return 1
    if tables == 0:
        print(f"FAIL  {args.record} has no table marked for the closure report")
        return 1
    Path(args.record).write_text("\n".join(out) + "\n")
    print(f"closure_record: {tables} tables of {args.record} written from {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
