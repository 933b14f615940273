#!/usr/bin/env python3
# ------------------------------------------------------------------
# closure_report.py  Worst paths and repair cells of the routed layout
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

MODES = ("func_a", "func_b", "shift")
SETUP_MODES = ("func_a", "func_b")
SHORT = "func_a_short"
SESSION = "closure session mode {mode} corner {corner} database {routed}.odb parasitics final.spef"

# Each step compares a stage database with the one before it. The limits
# entry names the database whose violators the step's design repair saw.
STEPS = (
    ("3_scan_swap", "4_place", "timing-driven placement", None, ""),
    ("4_place", "5_scan_stitch", "scan stitching", None, ""),
    ("5_scan_stitch", "6_detail_place", "port buffers and placement repair", "5_scan_stitch", "placement estimates"),
    ("6_detail_place", "7_cts", "clock tree", None, ""),
    ("7_cts", "8_cts_repair", "repair behind the tree", "7_cts", "placement estimates"),
    ("8_cts_repair", "9_global_route", "repair on global routes", "8_cts_repair",
     "placement estimates, where the step read global routes, so slew and margin are approximate"),
    ("9_global_route", "10_detail_route", "fillers and detailed routing", None, ""),
    ("10_detail_route", "11_vt_recover", "threshold recovery", None, ""),
)
ROUTED = ("10_detail_route", "11_vt_recover")

# A cell counts as near a limit when the routed layout leaves it this little
# slack: setup at SS in func_a or func_b, hold at FF in any mode.
SETUP_NEAR = 50.0
HOLD_NEAR = 20.0

UNITS = ("u_clock", "u_tx_in", "u_basis_main", "u_main_delay", "u_actuator", "u_dac_out", "u_align",
         "u_basis_capture", "u_capture", "u_analysis", "u_lms", "u_packet")
UNIT_NAME = re.compile(r"^(u_[a-z_]+)\.")
MASTER = re.compile(r"^([A-Za-z0-9]+?)x(\d+p\d+|p\d+|\d+)(f?)_ASAP7_75t_(SL|L|R)$")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
RANK = {"R": 0, "L": 1, "SL": 2}
COUNTER = re.compile(r"^([a-z_]+?)(\d+)$")
BUFFER = re.compile(r"^(BUF|HB)")

CLASSES = (
    ("port", "port buffer", "named inputN or outputN by the port buffering of placement repair"),
    ("tie", "tie cell", "a TIE master added by design repair, which splits ties that hold too many pins"),
    ("slew", "design repair, slew", "a load_slewN buffer numbered before the step's first setup cell, on a net "
     "with a pin over its slew limit in the database the step started from"),
    ("capacitance", "design repair, capacitance", "the same, its driver over its capacitance limit"),
    ("fanout", "design repair, fanout", "the same, its driver over its fanout limit"),
    ("margin", "design repair, near a limit", "the same, on a net with no violator, which the repairer "
     "buffers when it meets a limit too narrowly"),
    ("design", "design repair, limit unknown", "the same, where its net in the earlier database can't be found"),
    ("setup_buffer", "setup, buffer", "a load_slewN buffer numbered after the step's first setup cell"),
    ("setup_logic", "setup, rebuilt logic", "named remapN, the setup repair's rebuilt cones of logic"),
    ("placement_buffer", "placement buffer", "named rebufferN by the timing-driven placement"),
    ("sized_up", "sized faster", "same name, a faster master: SLVT for LVT or a larger drive"),
    ("sized_down", "sized slower", "same name, a slower master: LVT for SLVT or a smaller drive"),
    ("sized_mixed", "sized, faster and slower", "same name, threshold and drive changed against each other, "
     "or another function"),
    ("hold", "hold buffer", "named holdN by the hold repair"),
    ("tree", "clock tree buffer", "named clkbuf_ by the tree builder, or macro_clock_buffer_ by the flow"),
    ("scan", "scan enable buffer", "named scan_enable_buffer_ by scan stitching"),
    ("unknown", "unknown", "none of the above"),
)

class ReportError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def unit_of(name):
    match = UNIT_NAME.match(name)
    return match.group(1) if match and match.group(1) in UNITS else None


def read_lines(path):
    # Leading comment lines are skipped; the committed test cases say there
    # which script wrote them.
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: cannot be read ({error.strerror})")
    while lines and lines[0].startswith("# "):
        lines.pop(0)
    while lines and not lines[-1].strip():
        lines.pop()
    return lines


def expect_header(path, lines, header):
    if not lines or lines[0] != header:
        raise ReportError(f"{path}: first line is not '{header}'")


def expect_end(path, lines, pattern):
    body = [line for line in lines if line.strip()]
    if not body or not re.fullmatch(pattern, body[-1]):
        raise ReportError(f"{path}: truncated, no closing line")


# ------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------

NUMBER = r"(-?\d+\.\d+)"
POINT_LINE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER} ([v^]) (\S+) \((\S+)\)$")
EVENT_LINE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}(?: [v^])?\s+(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                        r"clock network delay \((?:propagated|ideal)\)|input external delay|output external delay|"
                        r"clock uncertainty|clock reconvergence pessimism|"
                        r"library (?:setup|hold|recovery|removal) time|max_delay|min_delay|"
                        r"clock gating (?:setup|hold) time)$")
TOTAL_LINE = re.compile(rf"^\s+{NUMBER}\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(rf"^\s+{NUMBER}\s+slack \((MET|VIOLATED)\)$")
POINT_NAME = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
NOTE_LINE = re.compile(r"^\s+\((.*)\)$")
RULE_LINE = re.compile(r"^-+$")
COLUMNS_LINE = re.compile(r"^\s+Delay\s+Time\s+Description$")


def point_instance(pin, cell):
    if cell in ("in", "out"):
        return pin
    return pin.rsplit("/", 1)[0]


def parse_path(path, lines, start_line):
    """One path of a full_clock_expanded report, from its Startpoint line."""
    def fail(offset, why):
        raise ReportError(f"{path}:{start_line + offset + 1}: {why}: {at(offset) or 'end of file'}")

    def at(offset):
        return lines[offset] if offset < len(lines) else ""

    index = 0
    names = {}
    for kind in ("Startpoint", "Endpoint"):
        match = POINT_NAME.match(at(index))
        if not match or match.group(1) != kind:
            fail(index, f"expected {kind}")
        note = match.group(3)
        index += 1
        if note is None:
            note_match = NOTE_LINE.match(at(index))
            if not note_match:
                fail(index, "expected a description in parentheses")
            note = note_match.group(1)
            index += 1
        names[kind] = (match.group(2), note)
    group = re.match(r"^Path Group: (.+)$", at(index))
    if not group:
        fail(index, "expected Path Group")
    kind = re.match(r"^Path Type: (max|min)$", at(index + 1))
    if not kind:
        fail(index + 1, "expected Path Type")
    if at(index + 2).strip() or not COLUMNS_LINE.match(at(index + 3)) or not RULE_LINE.match(at(index + 4)):
        fail(index + 2, "expected the column header")
    index += 5

    # Launch: clock events and pins up to the data arrival time
    launch = []
    while True:
        if index >= len(lines):
            fail(index, "path ends before its data arrival time")
        line = lines[index]
        point = POINT_LINE.match(line)
        total = TOTAL_LINE.match(line)
        if point:
            launch.append((float(point.group(1)), float(point.group(2)), point.group(4), point.group(5)))
        elif total and total.group(2) == "data arrival time":
            arrival = float(total.group(1))
            index += 1
            break
        elif not EVENT_LINE.match(line):
            fail(index, "unparsed line")
        index += 1
    if at(index).strip():
        fail(index, "expected a blank line after the data arrival time")
    index += 1

    # Capture: clock events and pins up to the data required time
    while True:
        if index >= len(lines):
            fail(index, "path ends before its data required time")
        line = lines[index]
        total = TOTAL_LINE.match(line)
        if total and total.group(2) == "data required time":
            required = float(total.group(1))
            index += 1
            break
        if not POINT_LINE.match(line) and not EVENT_LINE.match(line):
            fail(index, "unparsed line")
        index += 1

    # Summary: both totals again, then the slack
    if not RULE_LINE.match(at(index)):
        fail(index, "expected a rule before the summary")
    seen = {}
    for offset in (1, 2):
        total = TOTAL_LINE.match(at(index + offset))
        if not total:
            fail(index + offset, "expected a summary total")
        seen[total.group(2)] = abs(float(total.group(1)))
    if seen != {"data arrival time": abs(arrival), "data required time": abs(required)}:
        fail(index + 1, "the summary does not repeat the arrival and required times")
    if not RULE_LINE.match(at(index + 3)):
        fail(index + 3, "expected a rule before the slack")
    slack_match = SLACK_LINE.match(at(index + 4))
    if not slack_match:
        fail(index + 4, "expected the slack")
    slack = float(slack_match.group(1))
    check = required - arrival if kind.group(1) == "max" else arrival - required
    if abs(check - slack) > 0.0025:
        fail(index + 4, f"slack {slack} does not match required {required} and arrival {arrival}")
    end_index = index + 5

    # The data path starts at the start point, a port or the launching register's clock pin.
    start, start_note = names["Startpoint"]
    end, end_note = names["Endpoint"]
    first = None
    for number, (_, _, pin, cell) in enumerate(launch):
        if point_instance(pin, cell) == start:
            first = number
            break
    if first is None:
        raise ReportError(f"{path}:{start_line + 1}: no pin of start point {start} on the path")
    data = launch[first:]
    if point_instance(data[-1][2], data[-1][3]) != end:
        raise ReportError(f"{path}:{start_line + 1}: the path does not end at {end}")
    if abs(data[-1][1] - arrival) > 0.0015:
        raise ReportError(f"{path}:{start_line + 1}: the last pin does not arrive at the data arrival time")

    # Every cell between the start and the end shows its input pin and one
    # output or more (a full adder passes from CON to SN); a report without
    # input pins would count each cell arc as a wire.
    runs = []
    for _, _, pin, cell in data:
        instance = point_instance(pin, cell)
        if runs and runs[-1][0] == instance:
            runs[-1][1] += 1
        else:
            runs.append([instance, 1])
    first_size = 1 if data[0][3] == "in" else 2
    if runs[0][1] != first_size or runs[-1][1] != 1 or any(size < 2 for _, size in runs[1:-1]):
        raise ReportError(f"{path}:{start_line + 1}: the data path does not show an input and an output "
                          "pin of every cell")

    # Each step is a cell arc when it stays in one instance, otherwise a wire
    # from the driver pin to the load pin; both are arrival differences.
    wire_delay = 0.0
    arcs = {}
    arc_delay = Counter()
    for previous, current in zip(data, data[1:]):
        step = current[1] - previous[1]
        if abs(step - current[0]) > 0.003:
            raise ReportError(f"{path}:{start_line + 1}: increment at {current[2]} does not match its arrival")
        instance = point_instance(current[2], current[3])
        if instance == point_instance(previous[2], previous[3]):
            arcs[instance] = current[3]
            arc_delay[instance] += step
        else:
            wire_delay += step
    logic = [instance for instance in arcs if instance != start]
    slvt = [instance for instance, master in arcs.items() if master.endswith("_SL")]
    return end_index, {
        "start": start, "end": end, "end_pin": data[-1][2], "start_note": start_note, "end_note": end_note,
        "group": group.group(1), "type": kind.group(1), "slack": slack,
        "data": arrival - data[0][1], "cell": sum(arc_delay.values()), "wire": wire_delay,
        "depth": len(logic), "buffers": sum(1 for instance in logic if BUFFER.match(arcs[instance])),
        "slvt": len(slvt), "slvt_delay": sum(arc_delay[instance] for instance in slvt),
        "start_unit": point_unit(start, start_note), "end_unit": point_unit(end, end_note),
        "arcs": arcs, "arc_delay": arc_delay,
    }


def point_unit(name, note):
    if note.startswith(("input port", "output port")):
        return "port"
    return unit_of(name) or "top"


def read_paths(directory, routed, mode, corner, delay, empty=False):
    path = Path(directory) / f"{mode}.{corner}.{delay}.paths"
    lines = read_lines(path)
    expect_header(path, lines, SESSION.format(mode=mode, corner=corner, routed=routed))
    expect_end(path, lines, "end of paths")
    body = lines[1:len(lines) - 1 - lines[::-1].index("end of paths")]
    if empty and [line for line in body if line.strip()] == ["No paths found."]:
        return []
    paths = []
    index = 0
    while index < len(body):
        if not body[index].strip():
            index += 1
            continue
        if not body[index].startswith("Startpoint:"):
            raise ReportError(f"{path}:{index + 2}: unparsed line: {body[index]}")
        used, parsed = parse_path(path, body[index:], index + 1)
        if parsed["type"] != delay:
            raise ReportError(f"{path}:{index + 2}: a {parsed['type']} path in the {delay} report")
        parsed["mode"] = mode
        paths.append(parsed)
        index += used
    if not paths:
        raise ReportError(f"{path}: no paths")
    return paths


def worst_paths(groups, count):
    """The worst paths over several sessions. A path that several modes time
    alike, same start, end and slack to 0.1 ps, is one row naming them all."""
    rows = {}
    for paths in groups:
        for path in paths:
            key = (path["start"], path["end"], round(path["slack"], 1))
            if key in rows:
                rows[key]["modes"].append(path["mode"])
            else:
                rows[key] = dict(path, modes=[path["mode"]])
    ordered = sorted(rows.values(), key=lambda row: (row["slack"], row["start"], row["end"]))
    return ordered[:count]


def register_group(pin):
    name = re.sub(r"\[\d+\]", "[*]", pin.rsplit("/", 1)[0] if "/" in pin else pin)
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_failing(directory, routed, tag):
    """Setup endpoints below zero slack in one session at SS."""
    path = Path(directory) / f"{tag}.slow.failing"
    lines = read_lines(path)
    expect_header(path, lines, SESSION.format(mode=tag, corner="slow", routed=routed))
    expect_end(path, lines, r"end of endpoints \d+")
    if int(lines[-1].split()[-1]) != len(lines) - 2:
        raise ReportError(f"{path}: endpoint count does not match its lines")
    ends = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        try:
            period, slack = float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        if len(fields) != 4 or slack >= 0:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        ends.append((fields[0], fields[1], period, slack))
    return ends


def read_stages(directory, routed, tag, ends, paths):
    """The start point of each failing end's path and the worst setup slack
    into that start (stage before) and out of the end's register (stage after)."""
    path = Path(directory) / f"{tag}.slow.stages"
    lines = read_lines(path)
    expect_header(path, lines, SESSION.format(mode=tag, corner="slow", routed=routed))
    expect_end(path, lines, r"end of stages \d+")
    if int(lines[-1].split()[-1]) != len(lines) - 2:
        raise ReportError(f"{path}: end count does not match its lines")
    stages = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if len(fields) != 4 or fields[0] in stages:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        values = []
        for field in fields[2:]:
            if field in ("port", "none"):
                values.append(field)
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed line: {line}")
        stages[fields[0]] = (clean(fields[1]), values[0], values[1])
    missing = sorted({end for end, _, _, _ in ends} ^ set(stages))
    if missing:
        raise ReportError(f"{path}: {len(missing)} ends differ from the failing endpoints, such as {missing[0]}")

    # The start of each end must be that of its path in the path report. A
    # macro holds many ends, so they are matched by pin and not by instance.
    starts = {clean(path_["end_pin"]): path_["start"] for path_ in paths}
    for end, (start, _, _) in stages.items():
        if clean(end) in starts and starts[clean(end)] != clean(start):
            raise ReportError(f"{path}: {end} starts at {start}, its path at {starts[clean(end)]}")
    return stages


# ------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------

class Stage:
    def __init__(self, directory, name):
        path = Path(directory) / f"{name}.cells"
        lines = read_lines(path)
        expect_header(path, lines, f"closure cells stage {name}")
        expect_end(path, lines, r"end of cells \d+")
        self.name = name
        self.cells = {}
        self.ports = {}
        self.net_pins = defaultdict(list)
        for number, line in enumerate(lines[1:-1], 2):
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "cell":
                name_, master = clean(fields[1]), fields[2]
                pins = []
                for field in fields[3:]:
                    parts = field.split(":", 2)
                    if len(parts) != 3 or parts[1] not in ("INPUT", "OUTPUT", "INOUT"):
                        raise ReportError(f"{path}:{number}: unparsed pin {field}")
                    pins.append((parts[0], parts[1], clean(parts[2])))
                    self.net_pins[clean(parts[2])].append((name_, parts[0], parts[1]))
                self.cells[name_] = (master, pins)
            elif len(fields) == 4 and fields[0] == "port" and fields[2] in ("INPUT", "OUTPUT", "INOUT"):
                self.ports[clean(fields[1])] = (fields[2], clean(fields[3]))
                self.net_pins[clean(fields[3])].append((clean(fields[1]), None, fields[2]))
            else:
                raise ReportError(f"{path}:{number}: unparsed line: {line}")
        declared = int(lines[-1].split()[-1])
        if declared != len(self.cells):
            raise ReportError(f"{path}: {len(self.cells)} cells read, {declared} written")

    def drivers(self, net):
        # An input port drives its net, a cell's output pin drives its own.
        return [(name, pin) for name, pin, direction in self.net_pins[net]
                if (pin is None and direction == "INPUT") or (pin is not None and direction == "OUTPUT")]

    def loads(self, net):
        return [(name, pin) for name, pin, direction in self.net_pins[net]
                if (pin is None and direction == "OUTPUT") or (pin is not None and direction == "INPUT")]

    def slvt(self):
        return sum(1 for master, _ in self.cells.values() if master.endswith("_SL"))


def read_limits(directory, name):
    """Pins over their slew, capacitance or fanout limit, by check."""
    path = Path(directory) / f"{name}.limits"
    lines = read_lines(path)
    expect_header(path, lines, f"closure cells stage {name}")
    expect_end(path, lines, "end of limits")
    violators = {"slew": set(), "capacitance": set(), "fanout": set()}
    check = None
    for number, line in enumerate(lines[1:-1], 2):
        section = re.fullmatch(r"max (slew|capacitance|fanout)", line)
        row = re.fullmatch(r"(\S+)\s+-?\d+\.\d+\s+-?\d+\.\d+\s+-?\d+\.\d+ \(VIOLATED\)", line)
        if section:
            check = section.group(1)
        elif row and check:
            violators[check].add(clean(row.group(1)))
        elif line.strip() and not re.fullmatch(r"Pin\s+Limit\s+\S+\s+Slack|-+", line):
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    return violators


def read_slacks(directory, routed):
    """Worst setup slack at SS (func_a, func_b) and hold slack at FF (every mode) of each output pin."""
    setup = {}
    hold = {}
    for mode in MODES:
        for corner in ("slow", "fast"):
            path = Path(directory) / f"{mode}.{corner}.slacks"
            lines = read_lines(path)
            expect_header(path, lines, SESSION.format(mode=mode, corner=corner, routed=routed))
            expect_end(path, lines, r"end of slacks \d+ pins")
            if int(lines[-1].split()[3]) != len(lines) - 2:
                raise ReportError(f"{path}: pin count does not match its lines")
            for number, line in enumerate(lines[1:-1], 2):
                fields = line.split()
                try:
                    late, early = (float(value) for value in fields[1:])
                except ValueError:
                    raise ReportError(f"{path}:{number}: unparsed line: {line}")
                if len(fields) != 3:
                    raise ReportError(f"{path}:{number}: unparsed line: {line}")
                pin = fields[0]
                if corner == "slow" and mode in SETUP_MODES:
                    setup[pin] = min(setup.get(pin, float("inf")), late)
                if corner == "fast":
                    hold[pin] = min(hold.get(pin, float("inf")), early)
    return setup, hold


# ------------------------------------------------------------------
# Repair cells
# ------------------------------------------------------------------

def drive(master):
    match = MASTER.match(master)
    if not match:
        return None
    size = match.group(2).replace("p", ".")
    return match.group(1), float("0" + size if size.startswith(".") else size), match.group(4)


def resize_class(before, after):
    old, new = drive(before), drive(after)
    if not old or not new:
        return "unknown"
    faster = slower = False
    if old[2] != new[2]:
        faster |= RANK[new[2]] > RANK[old[2]]
        slower |= RANK[new[2]] < RANK[old[2]]
    if old[1] != new[1]:
        faster |= new[1] > old[1]
        slower |= new[1] < old[1]
    if old[0] != new[0] and not (faster or slower):
        return "sized_mixed"
    if faster and slower:
        return "sized_mixed"
    return "sized_up" if faster else "sized_down" if slower else "sized_mixed"


def cell_unit(stage, name):
    """The unit of the cells that a cell drives, through cells that carry no unit's name,
    or failing those, of the cells that drive it."""
    for direction in ("loads", "drivers"):
        found = set()
        seen = {name}
        frontier = [name]
        ports = False
        while frontier:
            following = []
            for current in frontier:
                master_pins = stage.cells.get(current)
                if master_pins is None:
                    continue
                for pin, pin_direction, net in master_pins[1]:
                    wanted = "OUTPUT" if direction == "loads" else "INPUT"
                    if pin_direction != wanted:
                        continue
                    neighbours = stage.loads(net) if direction == "loads" else stage.drivers(net)
                    for other, other_pin in neighbours:
                        if other_pin is None:
                            ports = True
                            continue
                        if other in seen:
                            continue
                        seen.add(other)
                        unit = unit_of(other)
                        if unit:
                            found.add(unit)
                        else:
                            following.append(other)
            frontier = following
        if len(found) == 1:
            return found.pop()
        if found:
            return "several"
        if ports:
            return "port"
    return "top"


def original_driver(before, after, name):
    """The driver that a design repair buffer was put behind, in the database before the step."""
    seen = set()
    while name not in before.cells and name not in seen:
        seen.add(name)
        master, pins = after.cells[name]
        inputs = [net for _, direction, net in pins if direction == "INPUT"]
        if len(inputs) != 1:
            return None
        drivers = after.drivers(inputs[0])
        if len(drivers) != 1:
            return None
        name, pin = drivers[0]
        if pin is None:
            return ("port", name)
    if name in seen:
        return None
    return ("cell", name)


def limit_class(before, after, name, violators):
    driver = original_driver(before, after, name)
    if driver is None:
        return "design"
    kind, driver_name = driver
    if kind == "port":
        if driver_name not in before.ports:
            return "design"
        net = before.ports[driver_name][1]
        driver_pin = driver_name
    else:
        # The driver's output net in the database before the step
        outputs = [(pin, net) for pin, direction, net in before.cells[driver_name][1] if direction == "OUTPUT"]
        if len(outputs) != 1:
            return "design"
        driver_pin = f"{driver_name}/{outputs[0][0]}"
        net = outputs[0][1]
    net_pins = {other if pin is None else f"{other}/{pin}" for other, pin, _ in before.net_pins[net]}
    if driver_pin in violators["fanout"]:
        return "fanout"
    if driver_pin in violators["capacitance"]:
        return "capacitance"
    if net_pins & violators["slew"]:
        return "slew"
    return "margin"


def classify_step(before, after, limits):
    """Classes of the cells that one step added or resized, with the evidence for the rules."""
    added = [name for name in after.cells if name not in before.cells]
    removed = [name for name in before.cells if name not in after.cells]
    numbers = defaultdict(list)
    for name in added:
        match = COUNTER.match(name)
        tie = re.search(r"_(\d+)$", name)
        if match:
            numbers[match.group(1)].append(int(match.group(2)))
        elif after.cells[name][0].startswith("TIE") and tie:
            numbers["tie"].append(int(tie.group(1)))

    # The repairer numbers its cells from one counter, so the design repair's
    # buffers are those made before the first cell of the setup repair.
    setup_first = min(numbers.get("remap", []), default=None)
    rows = []
    for name in added:
        master = after.cells[name][0]
        match = COUNTER.match(name)
        prefix = match.group(1) if match else None
        if prefix in ("input", "output"):
            kind = "port"
        elif master.startswith("TIE"):
            kind = "tie"
        elif name.startswith(("clkbuf_", "macro_clock_buffer_")):
            kind = "tree"
        elif name.startswith("scan_enable_buffer_"):
            kind = "scan"
        elif prefix == "hold":
            kind = "hold"
        elif prefix == "remap":
            kind = "setup_logic"
        elif prefix == "rebuffer":
            kind = "placement_buffer"
        elif prefix == "load_slew" and setup_first is not None and int(match.group(2)) > setup_first:
            kind = "setup_buffer"
        elif prefix == "load_slew":
            kind = limit_class(before, after, name, limits) if limits else "design"
        else:
            kind = "unknown"
        rows.append((name, kind, "added"))
    for name, (master, _) in after.cells.items():
        if name in before.cells and before.cells[name][0] != master:
            rows.append((name, resize_class(before.cells[name][0], master), "resized"))
    if setup_first is not None and "load_slew" in numbers:
        for part, values in (("load_slew before", [n for n in numbers["load_slew"] if n < setup_first]),
                             ("load_slew after", [n for n in numbers["load_slew"] if n > setup_first])):
            if values:
                numbers[part] = values
        del numbers["load_slew"]
    evidence = {prefix: (min(values), max(values), len(values)) for prefix, values in numbers.items()}
    return rows, removed, setup_first, evidence


def name_kind(name):
    """What made a cell, by its name: the repairer's counter prefix or synthesis."""
    match = COUNTER.match(name)
    if match:
        return match.group(1)
    if name.startswith(("clkbuf_", "macro_clock_buffer_", "scan_enable_buffer_")):
        return name.split("_")[0] + "_" + name.split("_")[1]
    return "synthesis"


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def path_table(rows):
    lines = [f"{'rank':>4} {'slack':>8} {'modes':<20} {'group':<12} {'depth':>5} {'buf':>4} {'data':>7} "
             f"{'cell%':>6} {'wire%':>6} {'slvt':>4} {'slvt%':>6} {'start_unit':<15} {'end_unit':<15} "
             "startpoint -> endpoint"]
    for rank, row in enumerate(rows, 1):
        def share(value):
            return 100.0 * value / row["data"] if row["data"] > 0 else 0.0
        lines.append(
            f"{rank:>4} {row['slack']:>8.1f} {'+'.join(row['modes']):<20} {row['group'].replace(' ', '_'):<12} "
            f"{row['depth']:>5} {row['buffers']:>4} {row['data']:>7.1f} {share(row['cell']):>6.1f} "
            f"{share(row['wire']):>6.1f} {row['slvt']:>4} {share(row['slvt_delay']):>6.1f} "
            f"{row['start_unit']:<15} {row['end_unit']:<15} {row['start']} -> {row['end']}")
    return lines


def lvt_share(path):
    return sum(delay for instance, delay in path["arc_delay"].items()
               if path["arcs"][instance].endswith("_L")) / path["data"]


def flavor_delay(paths):
    """Data delay of several paths by threshold of the cells, and in wires."""
    delay = Counter()
    for path in paths:
        for instance, arc in path["arc_delay"].items():
            match = FLAVOR.search(path["arcs"][instance])
            delay[match.group(1) if match else "other"] += arc
        delay["wire"] += path["wire"]
    return delay, sum(path["data"] for path in paths)


def stage_slack(values):
    numbers = [value for value in values if isinstance(value, float)]
    if numbers:
        return f"{min(numbers):.1f}"
    return "port" if "port" in values else "-"


def failing_table(ends, paths, stages, count):
    """Failing endpoints by unit, then the register groups that hold the most,
    with the depth, the data delay by threshold and in wires, and the worst
    slack of the stages before and after the group."""
    by_group = defaultdict(list)
    for path in paths:
        by_group[register_group(path["end"])].append(path)
    lines = []
    by_unit = Counter(point_unit(end.rsplit("/", 1)[0], "") if "/" in end else "port" for end, _, _, _ in ends)
    lines.append(f"{'unit':<16} {'ends':>6} {'worst':>8}")
    for unit, unit_ends in sorted(by_unit.items(), key=lambda item: (-item[1], item[0])):
        worst = min(slack for end, _, _, slack in ends
                    if (point_unit(end.rsplit("/", 1)[0], "") if "/" in end else "port") == unit)
        lines.append(f"{unit:<16} {unit_ends:>6} {worst:>8.1f}")
    lines.append(f"{'total':<16} {len(ends):>6}")
    lines.append("")
    groups = defaultdict(list)
    for end, _, _, slack in ends:
        groups[register_group(end)].append((end, slack))
    ordered = sorted(groups.items(), key=lambda item: (-len(item[1]), min(slack for _, slack in item[1])))
    lines.append("groups: lvt%, rvt%, slvt% and wire%, the data delay of the group's failing paths in cells of "
                 "each threshold and in wires; before: worst setup slack into the start points of those paths; "
                 "after: worst setup slack out of the group's failing registers; both in this session")
    lines.append(f"{'ends':>6} {'worst':>8} {'depth':>5} {'lvt%':>6} {'rvt%':>6} {'slvt%':>6} {'wire%':>6} "
                 f"{'before':>8} {'after':>8}  register group")
    for group, members in ordered[:count]:
        group_paths = by_group.get(group, [])
        depth = f"{max(path['depth'] for path in group_paths):>5}" if group_paths else f"{'-':>5}"
        delay, data = flavor_delay(group_paths)
        shares = " ".join(f"{100 * delay[kind] / data:>6.1f}" if data > 0 else f"{'-':>6}"
                          for kind in ("L", "R", "SL", "wire"))
        before = stage_slack([stages[end][1] for end, _ in members])
        after = stage_slack([stages[end][2] for end, _ in members])
        worst = min(slack for _, slack in members)
        lines.append(f"{len(members):>6} {worst:>8.1f} {depth} {shares} {before:>8} {after:>8}  {group}")
    if len(ordered) > count:
        rest = sum(len(members) for _, members in ordered[count:])
        lines.append(f"{rest:>6} {'':>8} {'':>5} {'':>6} {'':>6} {'':>6} {'':>6} {'':>8} {'':>8}  "
                     f"in {len(ordered) - count} more groups")
    return lines


def near_counts(names, routed, setup_slack, hold_slack):
    near_setup = near_hold = gone = 0
    for name in names:
        if name not in routed.cells:
            gone += 1
            continue
        pins = [f"{name}/{pin}" for pin, direction, _ in routed.cells[name][1] if direction == "OUTPUT"]
        if any(setup_slack.get(pin, float("inf")) < SETUP_NEAR for pin in pins):
            near_setup += 1
        if any(hold_slack.get(pin, float("inf")) < HOLD_NEAR for pin in pins):
            near_hold += 1
    return near_setup, near_hold, gone


def main():
    parser = argparse.ArgumentParser(description="Closure reading of the routed layout by path and repair class")
    parser.add_argument("--dir", required=True, help="folder of the timing and cell sessions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--groups", type=int, default=15, help="register groups listed at the shorter period")
    parser.add_argument("--routed", choices=ROUTED, default=ROUTED[0], help="the stage of the routed layout")
    args = parser.parse_args()
    steps_read = STEPS[:[step[1] for step in STEPS].index(args.routed) + 1]

    try:
        setup = {mode: read_paths(args.dir, args.routed, mode, "slow", "max") for mode in SETUP_MODES}
        failing = {tag: read_failing(args.dir, args.routed, tag) for tag in MODES + (SHORT,)}
        short_paths = read_paths(args.dir, args.routed, SHORT, "slow", "max", empty=True)
        if len(short_paths) != len(failing[SHORT]) or any(path["slack"] >= 0 for path in short_paths):
            raise ReportError(f"{SHORT}: {len(short_paths)} failing paths for {len(failing[SHORT])} failing endpoints")
        short_stages = read_stages(args.dir, args.routed, SHORT, failing[SHORT], short_paths)
        hold = {corner: [read_paths(args.dir, args.routed, mode, corner, "min") for mode in MODES]
                for corner in ("fast", "slow")}
        setup_slack, hold_slack = read_slacks(args.dir, args.routed)

        steps = []
        stage_rows = []
        before = Stage(args.dir, STEPS[0][0])
        stage_rows.append((before.name, len(before.cells), before.slvt()))
        for first, second, title, limit_stage, estimate in steps_read:
            if before.name != first:
                raise ReportError(f"step {title} starts from {first}, not {before.name}")
            after = Stage(args.dir, second)
            limits = read_limits(args.dir, limit_stage) if limit_stage else None
            rows, removed, setup_first, evidence = classify_step(before, after, limits)
            units = {name: cell_unit(after, name) if origin == "added" or not unit_of(name) else unit_of(name)
                     for name, _, origin in rows}
            removed_units = Counter(unit_of(name) or cell_unit(before, name) for name in removed)
            resized_kinds = Counter(name_kind(name) for name, _, origin in rows if origin == "resized")
            steps.append({"first": first, "second": second, "title": title, "rows": rows, "units": units,
                          "removed": removed, "removed_units": removed_units, "setup_first": setup_first,
                          "evidence": evidence, "limits": limit_stage, "resized_kinds": resized_kinds,
                          "violators": {check: len(pins) for check, pins in limits.items()} if limits else None,
                          "estimate": estimate})
            stage_rows.append((after.name, len(after.cells), after.slvt()))
            before = after
        routed = before
        if routed.name != args.routed:
            raise ReportError(f"the last stage is {routed.name}, not {args.routed}")
    except ReportError as error:
        print(f"FAIL  {error}")
        return 1

    out = [
        "Closure reading of fordyce_dpd",
        f"database {args.routed}.odb with final.spef, one mode and corner a session, mode constraints, tree built; "
        f"stage databases {STEPS[0][0]} to {args.routed}",
        f"paths: the worst endpoint of each path group, {args.paths} a group, the {args.paths} worst of all kept",
        "data: data arrival less the arrival at the start point (launching clock pin or input port); cell: arcs "
        "through cells, the launch included; wire: driver pin to load pin",
        "depth: cells between start and end point; buf: buffers among them; slvt: cells of SLVT masters on the "
        "data path, launch included, and their share of the data delay",
        "",
        "1 Worst setup paths",
    ]
    for number, mode in enumerate(SETUP_MODES, 1):
        out += ["", f"1.{number} {mode} at SS"] + path_table(worst_paths([setup[mode]], args.paths))
    short = failing[SHORT]
    periods = sorted({period for _, clock, period, _ in short if clock in ("core_rf", "clk_rf")})
    out += ["", f"1.3 {SHORT}: func_a at SS with clk_rf's period shortened to "
            + (", ".join(f"{period:.2f}" for period in periods) or "its scaled value") + " ps, no new repair",
            f"failing endpoints {len(short)}, worst {min((end[3] for end in short), default=0.0):.1f} ps, "
            f"total {sum(end[3] for end in short):.1f} ps; failing at the real periods: "
            + ", ".join(f"{mode} {len(failing[mode])}" for mode in MODES), ""]
    if short_paths:
        cells = {}
        for path in short_paths:
            cells.update(path["arcs"])
        flavors = Counter(FLAVOR.search(master).group(1) if FLAVOR.search(master) else "other"
                          for master in cells.values())
        lvt = [lvt_share(path) for path in short_paths]
        cell = [path["cell"] / path["data"] for path in short_paths]
        out.append(f"failing paths: {len(cells)} cells on their data paths, launch included: "
                   + ", ".join(f"{count} {flavor}" for flavor, count in sorted(flavors.items()))
                   + f"; cell share {100 * min(cell):.1f}% to {100 * max(cell):.1f}% of the data delay, "
                   f"LVT cells {100 * min(lvt):.1f}% to {100 * max(lvt):.1f}%")
        out.append("")
    out += failing_table(short, short_paths, short_stages, args.groups)
    out += ["", "2 Worst hold paths"]
    for number, (corner, label) in enumerate((("fast", "FF"), ("slow", "SS")), 1):
        out += ["", f"2.{number} every mode at {label}"] + path_table(worst_paths(hold[corner], args.paths))

    out += ["", "3 Cells added and resized by step", "",
            "3.1 Cells by stage database, taps, fillers and decaps left out",
            f"{'stage':<16} {'cells':>7} {'slvt':>7} {'slvt%':>6}"]
    for name, cells, slvt in stage_rows:
        out.append(f"{name:<16} {cells:>7} {slvt:>7} {100.0 * slvt / cells:>6.1f}")

    out += ["", f"3.2 Cells by step and class; setup_near and hold_near count the cells with under {SETUP_NEAR:.0f} ps "
            f"of setup slack at SS (func_a, func_b) or {HOLD_NEAR:.0f} ps of hold slack at FF (every mode) through "
            "an output pin in the routed database, not counted for the clock tree; gone: not in the routed database",
            f"{'step':<16} {'origin':<8} {'class':<16} {'cells':>6} {'setup_near':>10} {'hold_near':>9} {'gone':>5}"]
    totals = defaultdict(Counter)
    order = [kind for kind, _, _ in CLASSES]
    for step in steps:
        counts = Counter((origin, kind) for _, kind, origin in step["rows"])
        for origin, kind in sorted(counts, key=lambda key: (key[0], order.index(key[1]))):
            names = [name for name, row_kind, row_origin in step["rows"] if (row_origin, row_kind) == (origin, kind)]
            near_setup, near_hold, gone = near_counts(names, routed, setup_slack, hold_slack)
            shown = ("-", "-") if kind == "tree" else (near_setup, near_hold)
            out.append(f"{step['second']:<16} {origin:<8} {kind:<16} {len(names):>6} {shown[0]:>10} {shown[1]:>9} "
                       f"{gone:>5}")
            for name in names:
                totals[step["units"][name]][kind] += 1
        if step["removed"]:
            out.append(f"{step['second']:<16} {'removed':<8} {'-':<16} {len(step['removed']):>6} {'-':>10} "
                       f"{'-':>9} {'-':>5}")
        if not step["rows"] and not step["removed"]:
            out.append(f"{step['second']:<16} {'none':<8} {'-':<16} {0:>6} {'-':>10} {'-':>9} {'-':>5}")

    out += ["", "3.3 Cells added or resized by unit and class, every step; a cell counts for the unit of the cells it "
            "drives, through cells of no unit, or failing those of the cells driving it; several: more than one unit"]
    kinds = [kind for kind in order if any(totals[unit][kind] for unit in totals)]
    units_order = list(UNITS) + ["several", "port", "top"]
    widths = {kind: max(len(kind), 5) for kind in kinds}
    out.append(f"{'unit':<16} " + " ".join(f"{kind:>{widths[kind]}}" for kind in kinds) + f" {'total':>6}")
    for unit in sorted(totals, key=lambda unit: units_order.index(unit)):
        out.append(f"{unit:<16} " + " ".join(f"{totals[unit][kind]:>{widths[kind]}}" for kind in kinds)
                   + f" {sum(totals[unit].values()):>6}")
    out.append(f"{'total':<16} " + " ".join(f"{sum(totals[unit][kind] for unit in totals):>{widths[kind]}}"
                                           for kind in kinds)
               + f" {sum(sum(counter.values()) for counter in totals.values()):>6}")

    out += ["", "3.4 Evidence by step: the repairer's name counters, the first setup cell, the limits read, what "
            "the resized cells were made by, and what was removed"]
    for step in steps:
        ranges = ", ".join(f"{prefix} {low}-{high} ({count})"
                           for prefix, (low, high, count) in sorted(step["evidence"].items(), key=lambda item: item[1]))
        first = step["setup_first"] if step["setup_first"] is not None else "none"
        if step["limits"]:
            violators = ", ".join(f"{check} {count}" for check, count in step["violators"].items())
            limits = f"violators in {step['limits']} on {step['estimate']}: {violators}"
        else:
            limits = "no design repair"
        out.append(f"{step['second']:<16} {step['title']}")
        out.append(f"{'':<16} added by counter: {ranges or 'none'}; first setup cell {first}; {limits}")
        if step["resized_kinds"]:
            out.append(f"{'':<16} resized, by maker: " + ", ".join(
                f"{kind} {count}" for kind, count in sorted(step["resized_kinds"].items(), key=lambda item: -item[1])))
        if step["removed"]:
            out.append(f"{'':<16} removed, by unit: " + ", ".join(
                f"{unit} {count}" for unit, count in sorted(step["removed_units"].items(),
                                                            key=lambda item: units_order.index(item[0]))))
        unknown = [name for name, kind, _ in step["rows"] if kind == "unknown"]
        if unknown:
            out.append(f"{'':<16} unknown: {len(unknown)}, such as " + " ".join(unknown[:5]))

    out += ["", "3.5 Classes and how each was decided"]
    for kind, text, rule in CLASSES:
        out.append(f"{kind:<16} {text}: {rule}")
    out.append("end of report")

    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"closure_report: func_a setup {min(path['slack'] for path in setup['func_a']):.1f} ps at SS, "
          f"{len(short)} endpoints failing at the shorter period; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
