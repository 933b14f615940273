#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py  Hand-off views against the layout and flat timing
# ------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
SUPPLY_LAYER = "M7"
OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, 8)]
SESSION_SCRIPT = Path(__file__).with_name("check_views.tcl")
SESSION_SECONDS = 900


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

LEF_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "ORIGIN",
               "SYMMETRY", "SITE", "SHAPE", "PROPERTY", "PORT"}
SIZE = re.compile(r"^SIZE\s+(\S+)\s+BY\s+(\S+?)\s*;$")


def read_lef(path):
    size = None
    macros = []
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]
        if keyword in LEF_IGNORED or keyword.startswith("ANTENNA"):
            continue
        if keyword == "MACRO":
            macros.append(words[1])
        elif keyword == "SIZE":
            match = SIZE.match(" ".join(words))
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            size = (float(match.group(1)), float(match.group(2)))
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1].lower()
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if len(values) != 4 or layer is None:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            rect = tuple(float(value) for value in values)
            if in_obs:
                obstructions.setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                raise CheckError(f"{path}:{number}: a shape outside a pin or the obstructions")
        elif keyword == "END":
            if in_obs and len(words) == 1:
                in_obs = False
            elif pin is not None and len(words) == 2 and words[1] in pins:
                pin = None
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if size is None or len(macros) != 1:
        raise CheckError(f"{path}: not one macro with a SIZE")
    return {"macro": macros[0], "size": size, "pins": pins, "obstructions": obstructions}


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Die area and top ports, read up to the end of the PINS section."""
    scale = None
    die = None
    statements = []
    in_pins = False
    text = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: DIEAREA other than one rectangle: {line.strip()}")
                die = tuple(numbers)
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                text += " " + line.strip()
                if text.rstrip().endswith(";"):
                    statements.append(text.strip())
                    text = ""
    if scale is None or die is None or not statements:
        raise CheckError(f"{path}: no units, die area or pins")
    die = tuple(value / scale for value in die)

    pins = {}
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] != "-":
            raise CheckError(f"{path}: unparsed pin: {statement[:80]}")
        name = tokens[1].replace("\\", "")
        pin = {"direction": None, "use": "signal", "shapes": []}
        pending = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" or token == ";":
                index += 1
                continue
            if token == "DIRECTION":
                pin["direction"] = tokens[index + 1].lower()
                index += 2
            elif token == "USE":
                pin["use"] = tokens[index + 1].lower()
                index += 2
            elif token == "LAYER":
                layer = tokens[index + 1]
                numbers = [float(t) for t in tokens[index + 2:index + 10] if t not in ("(", ")")]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: unparsed shape of pin {name}")
                pending.append((layer, numbers))
                index += 10
            elif token in ("FIXED", "PLACED", "COVER"):
                x, y = float(tokens[index + 2]), float(tokens[index + 3])
                orient = ORIENT[tokens[index + 5]]
                for layer, (x0, y0, x1, y1) in pending:
                    corners = [orient(x0, y0), orient(x1, y1)]
                    xs = sorted(c[0] + x for c in corners)
                    ys = sorted(c[1] + y for c in corners)
                    pin["shapes"].append((layer, (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)))
                pending = []
                index += 6
            elif token in ("NET", "SPECIAL", "PORT"):
                index += 2 if token == "NET" else 1
            else:
                raise CheckError(f"{path}: unparsed pin {name} at {token}")
        if pending:
            raise CheckError(f"{path}: pin {name} has shapes without a location")
        pins[name] = pin
    return {"die": die, "pins": pins}


# ------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+(?:\s*,\s*[\w$]+)*)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\?\S+)\s*\(")


def read_netlist(path, module, fill_cells):
    header = None
    ports = {}
    fillers = 0
    with open(path) as handle:
        text = ""
        for line in handle:
            if header is None:
                text += line
                match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\)\s*;", text, re.S)
                if match:
                    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
                    declared = set()
                    text = ""
                continue
            if len(declared) < len(header):
                if not line.strip() or line.strip().startswith("//"):
                    continue
                match = DECLARATION.match(line)
                if not match:
                    raise CheckError(f"{path}: port {sorted(set(header) - declared)[0]} has no direction")
                direction, high, low, names = match.groups()
                for name in re.split(r"\s*,\s*", names):
                    declared.add(name)
                    bits = [name] if high is None else \
                        [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    for bit in bits:
                        ports[bit] = direction
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) in fill_cells:
                fillers += 1
            if line.startswith("endmodule"):
                break
    if header is None:
        raise CheckError(f"{path}: no module {module}")
    return ports, fillers


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token.startswith("//") or token.startswith("\\"):
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise CheckError(f"{path}: expected {token!r}, found {found!r}")
        position += 1

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            expect(";")
            parent.attributes[name] = " ".join(value)
            return
        expect("(")
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position])
            position += 1
        expect(")")
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes.setdefault(name, args)

    root = Group("root", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise CheckError(f"{path}: the file ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_pins(path, design):
    """Pin directions and timing arcs (related pin, timing type) of the design's cell."""
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.args == [design]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {design}")
    types = {group.args[0]: group for group in library.children("type") if group.args}

    def arcs(group):
        found = set()
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            for related in timing.attributes.get("related_pin", "").split() or [None]:
                found.add((related, kind))
        return found

    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.args[0]] = {"direction": pin.attributes.get("direction"), "arcs": arcs(pin)}
    for bus in cells[0].children("bus"):
        name = bus.args[0]
        direction = bus.attributes.get("direction")
        members = bus.children("pin")
        if members:
            for pin in members:
                pins[pin.args[0]] = {"direction": pin.attributes.get("direction", direction),
                                     "arcs": arcs(pin) | arcs(bus)}
            continue
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise CheckError(f"{path}: bus {name} has no pins and no known type")
        first, last = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
        for bit in range(min(first, last), max(first, last) + 1):
            pins[f"{name}[{bit}]"] = {"direction": direction, "arcs": arcs(bus)}
    for name, pin in pins.items():
        if pin["direction"] is None:
            raise CheckError(f"{path}: pin {name} has no direction")
    return pins


# ------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_sense", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_input_delay",
    "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis", "set_timing_derate",
    "set_disable_inferred_clock_gating", "set_clock_groups", "set_clock_latency", "set_clock_transition",
    "set_max_transition", "set_max_fanout", "set_max_capacitance", "set_input_transition", "set_disable_timing",
}
VALUE_OPTIONS = {"-name", "-period", "-waveform", "-source", "-master_clock", "-clock", "-clocks", "-reference_pin",
                 "-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
                 "-fall_through", "-lib_cell", "-library", "-pin", "-from_pin", "-input_transition_rise",
                 "-input_transition_fall", "-divide_by", "-multiply_by", "-edges", "-edge_shift", "-type", "-group",
                 "-duty_cycle"}
VALUE_OPTIONS_OF = {"set_clock_uncertainty": {"-setup", "-hold"}}
NUMBER = re.compile(r"-?\d+(\.\d*)?(e-?\d+)?")
OBJECT_QUERIES = {"get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_clocks": "clock",
                  "get_nets": "net", "get_lib_cells": "lib_cell"}


def tcl_words(text):
    """Split one command into words, keeping braces and brackets whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(text):
            char = text[index]
            if char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
            elif char.isspace() and depth == 0:
                break
            index += 1
        if depth != 0:
            raise CheckError(f"unbalanced braces or brackets: {text}")
        words.append(text[start:index])
    return words


def sdc_objects(word):
    """The objects of one argument, as (kind, name) pairs."""
    if word.startswith("{") and word.endswith("}"):
        return [("name", name) for name in word[1:-1].split()]
    if not (word.startswith("[") and word.endswith("]")):
        return [("name", word)]
    inner = tcl_words(word[1:-1])
    if inner[0] == "list":
        return [item for part in inner[1:] for item in sdc_objects(part)]
    if inner[0] not in OBJECT_QUERIES or any(part.startswith("-") for part in inner[1:]):
        raise CheckError(f"unknown object query {word}")
    kind = OBJECT_QUERIES[inner[0]]
    names = []
    for part in inner[1:]:
        names.extend(part[1:-1].split() if part.startswith("{") else [part])
    return [(kind, name) for name in names]


def read_sdc(path):
    commands = []
    pending = ""
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        text = pending + stripped
        pending = ""
        try:
            words = tcl_words(text)
        except CheckError as error:
            raise CheckError(f"{path}:{number}: {error}")
        if words[0] not in SDC_COMMANDS:
            raise CheckError(f"{path}:{number}: unparsed line: {text[:100]}")
        options = {}
        flags = set()
        arguments = []
        takes_value = VALUE_OPTIONS | VALUE_OPTIONS_OF.get(words[0], set())
        index = 1
        while index < len(words):
            word = words[index]
            if word in takes_value and index + 1 < len(words):
                options.setdefault(word, []).append(words[index + 1])
                index += 2
                continue
            if word.startswith("-") and not NUMBER.fullmatch(word):
                flags.add(word)
            else:
                arguments.append(word)
            index += 1
        try:
            objects = [item for argument in arguments for item in sdc_objects(argument)]
            objects_of = {key: [item for value in values for item in sdc_objects(value)]
                          for key, values in options.items()}
        except CheckError as error:
            raise CheckError(f"{path}:{number}: {error}")
        commands.append({"line": number, "text": text, "name": words[0], "options": options, "flags": flags,
                         "arguments": arguments, "objects": objects, "objects_of": objects_of})
    return commands


def ports_of(items):
    return [name for kind, name in items if kind == "port"]


def mode_constraints(commands):
    """Clocks, port delays, constants and asynchronous inputs of one mode."""
    clocks = {}
    generated = {}
    inputs = {}
    outputs = {}
    constants = set()
    asynchronous = set()
    for command in commands:
        name = command["name"]
        if name == "create_clock":
            clocks[command["options"]["-name"][0]] = ports_of(command["objects"])
        elif name == "create_generated_clock":
            masters = [n for _, n in command["objects_of"].get("-master_clock", [])]
            generated[command["options"]["-name"][0]] = {
                "master": masters[0] if masters else None,
                "combinational": "-combinational" in command["flags"]}
        elif name in ("set_input_delay", "set_output_delay"):
            target = inputs if name == "set_input_delay" else outputs
            clock = [n for _, n in command["objects_of"].get("-clock", [])]
            for port in ports_of(command["objects"]):
                target.setdefault(port, set()).update(clock)
        elif name == "set_case_analysis":
            constants.update(ports_of(command["objects"]))
        elif name in ("set_false_path", "set_max_delay") and \
                ("-hold" in command["flags"] or "-ignore_clock_latency" in command["flags"]):
            asynchronous.update(ports_of(command["objects_of"].get("-from", [])))
    return {"clocks": clocks, "generated": generated, "inputs": inputs, "outputs": outputs,
            "constants": constants, "asynchronous": asynchronous}


# ------------------------------------------------------------------
# Top-level constraints
# ------------------------------------------------------------------

def top_constraints(commands, constraints, arrivals):
    """The block's constraints on the top's ports, the block being one cell.

    A port delay against a register's clock pin becomes a delay against the clock
    at the port, moved by that pin's early or late arrival in the flat block.
    """
    generated = constraints["generated"]
    lines = ["# Written by scripts/check_views.py from the block's constraints"]
    dropped = {}

    def master(clock):
        while clock in generated:
            if not generated[clock]["combinational"] or generated[clock]["master"] is None:
                raise CheckError(f"generated clock {clock} is no combinational copy of a port clock")
            clock = generated[clock]["master"]
        return clock

    def clock_words(command):
        names = [master(n) for _, n in command["objects_of"].get("-clock", [])]
        return ["-clock", f"[get_clocks {{{' '.join(names)}}}]"] if names else []

    def port_list(items):
        return "[get_ports {" + " ".join(ports_of(items)) + "}]"

    for command in commands:
        name = command["name"]
        objects = command["objects"]
        queried = [kind for kind, _ in objects if kind != "name"]
        inner = [kind for items in command["objects_of"].values() for kind, _ in items
                 if kind in ("pin", "cell", "net", "lib_cell")]
        inner_clocks = [n for items in command["objects_of"].values() for kind, n in items
                        if kind == "clock" and n in generated]
        if name == "create_clock" and queried == ["port"] * len(queried) and queried:
            lines.append(command["text"])
        elif name in ("set_clock_uncertainty", "set_propagated_clock"):
            clocks = sorted({master(n) for _, n in objects if not NUMBER.fullmatch(n)})
            values = [f"{key} {command['options'][key][0]}" for key in ("-setup", "-hold") if key in command["options"]]
            values += [n for _, n in objects if NUMBER.fullmatch(n)]
            lines.append(" ".join([name] + values + ["[get_clocks {" + " ".join(clocks) + "}]"]))
        elif name in ("set_input_delay", "set_output_delay"):
            value = float(command["arguments"][0])
            ports = [item for item in objects if item[0] == "port"]
            references = [n for _, n in command["objects_of"].get("-reference_pin", [])]
            flags = [flag for flag in ("-rise", "-fall", "-clock_fall", "-add_delay") if flag in command["flags"]]
            sides = [side for side in ("-min", "-max") if side in command["flags"]] or ["-min", "-max"]
            for side in sides:
                shift = 0.0
                if references:
                    early, late = arrivals[references[0]]
                    # Inputs are launched on the reference, outputs captured on it:
                    # setup takes the late launch and the early capture, hold the reverse.
                    if name == "set_input_delay":
                        shift = late if side == "-max" else early
                    else:
                        shift = -(early if side == "-max" else late)
                lines.append(" ".join([name, f"{value + shift:.4f}"] + clock_words(command) + [side] + flags +
                                      [port_list(ports)]))
        elif name in ("set_load", "set_driving_cell", "set_case_analysis", "set_input_transition") and \
                queried and set(queried) == {"port"}:
            lines.append(command["text"])
        elif name in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path") and \
                not inner and not inner_clocks:
            lines.append(command["text"])
        elif name == "set_timing_derate" and not queried:
            # The model's checks hold the block's derates, but its clock-to-output
            # arcs hold none, so the top derates them as it derates its own cells.
            lines.append(command["text"])
        else:
            dropped[name] = dropped.get(name, 0) + 1
    # Clock senses, instance derates and exceptions on inner pins act inside the
    # block, where the model holds them.
    lines.insert(1, "# Left to the model: " +
                 ", ".join(f"{count} {name}" for name, count in sorted(dropped.items())))
    return "\n".join(lines) + "\n"


def top_netlist(design, ports):
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
    lines = [f"module {design}_top ({', '.join(sorted(buses))});"]
    for base in sorted(buses):
        direction, bits = buses[base]
        width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  {design} u_block ({', '.join(f'.{base}({base})' for base in sorted(buses))});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------

def run_session(args, name, environment):
    log = Path(args.work) / f"{name}.log"
    result = Path(args.work) / f"{name}.result"
    result.unlink(missing_ok=True)
    command = shlex.split(args.layout_cmd) + [str(SESSION_SCRIPT)]
    env = dict(os.environ, RESULT=str(result), **environment)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                    timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"session {name} ran out of time, see {log}")
    if status != 0:
        raise CheckError(f"session {name} failed (exit {status}), see {log}")
    warnings = [line.strip() for line in open(log) if re.match(r"^\[(WARNING|ERROR) STA", line)]
    if warnings:
        raise CheckError(f"session {name}: {warnings[0]}, see {log}")
    if not result.is_file():
        raise CheckError(f"session {name} wrote no result, see {log}")
    slacks = {}
    arrivals = {}
    asynchronous = {}
    finished = False
    for number, line in enumerate(open(result), 1):
        words = line.split()
        if words == ["done"]:
            finished = True
        elif len(words) == 3 and words[0] == "slack":
            slacks[words[1]] = float(words[2]) if words[2] not in ("INF", "-INF") else None
        elif len(words) == 3 and words[0] == "asynchronous":
            asynchronous[words[1]] = float(words[2])
        elif len(words) == 4 and words[0] in ("arrival", "own"):
            arrivals[words[1] if words[0] == "arrival" else "own"] = (float(words[2]), float(words[3]))
        else:
            raise CheckError(f"{result}:{number}: unparsed line: {line.strip()}")
    if not finished:
        raise CheckError(f"{result}: ends early")
    return slacks, arrivals, asynchronous


def compare_timing(args, mode, commands, constraints, compared, view_pins, expect):
    references = sorted({name for command in commands for _, name in command["objects_of"].get("-reference_pin", [])})
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / f"{mode}.ports").write_text("\n".join(compared) + "\n")
    (work / f"{mode}.references").write_text("\n".join(references) + ("\n" if references else ""))
    asynchronous_inputs = sorted(constraints["asynchronous"])
    (work / f"{mode}.asynchronous").write_text("".join(f"{name}\n" for name in asynchronous_inputs))
    netlist = work / "top.v"
    netlist.write_text(top_netlist(args.design, {name: pin["direction"] for name, pin in view_pins.items()}))

    for corner in CORNERS:
        check = "setup" if corner == "slow" else "hold"
        label = f"{mode} {corner} {check}"
        try:
            flat, arrivals, flat_asynchronous = run_session(args, f"{mode}.{corner}.flat", {
                "SESSION": "flat", "MODE": mode, "CORNER": corner,
                "PORTS": str(work / f"{mode}.ports"), "REFERENCES": str(work / f"{mode}.references"),
                "ASYNCHRONOUS": str(work / f"{mode}.asynchronous")})
            missing = [name for name in references if name not in arrivals]
            if missing:
                raise CheckError(f"no clock arrival at the reference pin {missing[0]}")
            top_sdc = work / f"{mode}.{corner}.top.sdc"
            top_sdc.write_text(top_constraints(commands, constraints, arrivals))
            top, _, top_asynchronous = run_session(args, f"{mode}.{corner}.top", {
                "SESSION": "top", "MODE": mode, "CORNER": corner, "PORTS": str(work / f"{mode}.ports"),
                "ASYNCHRONOUS": str(work / f"{mode}.asynchronous"),
                "TOP_NETLIST": str(netlist), "TOP_DESIGN": f"{args.design}_top", "TOP_SDC": str(top_sdc),
                "VIEW_LEF": str(Path(args.views) / f"{args.design}.lef"),
                "VIEW_LIB": str(Path(args.views) / f"{args.design}_{mode}_{corner}.lib")})
        except CheckError as error:
            expect(False, f"{label}: {error}")
            continue

        differences = []
        unconstrained = []
        for name in compared:
            if name not in flat or name not in top or (flat[name] is None) != (top[name] is None):
                unconstrained.append(name)
            elif flat[name] is not None:
                differences.append((top[name] - flat[name], name))
        expect(not unconstrained, f"{label}: every compared port timed alike in both sessions" +
               (f", not {', '.join(unconstrained[:4])}" if unconstrained else ""))
        if not differences:
            expect(False, f"{label}: no port slack to compare")
            continue

        # The model cannot give back the credit for the clock path that a port's
        # register shares with the reference register, so the top may read up to
        # that register's early to late spread more pessimistic. The block's own
        # constraints may count from another register than the handed-off ones.
        spread = max((arrivals[name][1] - arrivals[name][0] for name in references), default=0.0)
        offset = 0.0
        if references:
            if "own" not in arrivals:
                expect(False, f"{label}: the block's own constraints name no reference register")
                continue
            own = arrivals["own"]
            offset = max(max(abs(own[0] - arrivals[name][0]), abs(own[1] - arrivals[name][1])) for name in references)
        high = offset + args.margin_ps
        low = -(spread + offset + args.margin_ps)
        largest, largest_port = max(differences)
        least, least_port = min(differences)
        expect(largest <= high and least >= low,
               f"{label}: {len(differences)} ports, model at the top minus flat from {least:+.1f} ps "
               f"({least_port}) to {largest:+.1f} ps ({largest_port}), bounds {low:+.1f} and {high:+.1f} ps "
               f"(reference spread {spread:.1f}, offset {offset:.1f}, margin {args.margin_ps:.1f})")

        # The arcs from the asynchronous inputs hold no clock path, so the model
        # must give their arrival within the margin alone
        if not flat_asynchronous and not top_asynchronous:
            continue
        if set(flat_asynchronous) != set(top_asynchronous):
            expect(False, f"{label}: outputs reached from {', '.join(asynchronous_inputs)} differ, flat "
                   f"{', '.join(sorted(flat_asynchronous)[:4])}, top {', '.join(sorted(top_asynchronous)[:4])}")
            continue
        gaps = sorted((top_asynchronous[name] - flat_asynchronous[name], name) for name in flat_asynchronous)
        least, least_port = gaps[0]
        largest, largest_port = gaps[-1]
        expect(largest <= args.margin_ps and least >= -args.margin_ps,
               f"{label}: {len(gaps)} outputs reached from {', '.join(asynchronous_inputs)}, model arrival minus "
               f"flat from {least:+.1f} ps ({least_port}) to {largest:+.1f} ps ({largest_port}), within "
               f"{args.margin_ps:.1f} ps")


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches_edge(rect, die):
    return rect[0] <= die[0] or rect[1] <= die[1] or rect[2] >= die[2] or rect[3] >= die[3]


def close(a, b, tolerance=0.0015):
    return all(abs(x - y) <= tolerance for x, y in zip(a, b))


def check_files(args, expect):
    for name in args.files:
        path = Path(args.views) / name
        if not path.is_file() or path.stat().st_size == 0:
            expect(False, f"hand-off file {name} is missing or empty")
            continue
        if name.endswith(".gds"):
            with open(path, "rb") as handle:
                data = handle.read()
            found = data[:4] == b"\x00\x06\x00\x02" and args.design.encode() in data
            expect(found, f"{name} is a GDS file with a structure named {args.design}")
        elif name.endswith(".spef"):
            with open(path) as handle:
                head = handle.read(4096)
            expect(f'*DESIGN "{args.design}"' in head, f"{name} holds the parasitics of {args.design}")
        elif name.endswith(".check"):
            lines = open(path).read().splitlines()
            failed = [line for line in lines if line.startswith("FAIL")]
            expect(lines and not failed and lines[-1].endswith(" 0 failed"),
                   f"{name} holds the insertion delay limits, none failed")
        else:
            expect(True, f"hand-off file {name} is present")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a block")
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--modes", required=True, help="MODE:CLOCK pairs, the clock that the mode names")
    parser.add_argument("--fill-cells", default="", help="cells the netlist must not hold")
    parser.add_argument("--files", nargs="*", default=[], help="further hand-off files that must be present")
    parser.add_argument("--timing", action="store_true", help="compare port slacks of the models with flat timing")
    parser.add_argument("--layout-cmd", help="command that runs a Tcl session script")
    parser.add_argument("--work", help="folder for the sessions")
    parser.add_argument("--margin-ps", type=float, help="slack difference allowed beyond the reference register's terms")
    args = parser.parse_args()
    if args.timing and not (args.layout_cmd and args.work and args.margin_ps is not None):
        parser.error("--timing needs --layout-cmd, --work and --margin-ps")
    modes = [pair.split(":") for pair in args.modes.split()]

    failed = 0

    def expect(ok, text):
        nonlocal failed
        print(("PASS  " if ok else "FAIL  ") + text)
        failed += 0 if ok else 1

    views = Path(args.views)
    design = args.design
    try:
        lef = read_lef(views / f"{design}.lef")
        layout = read_def(args.def_file)
        netlist, fillers = read_netlist(views / f"{design}.v", design, set(args.fill_cells.split()))
        libraries = {(mode, corner): liberty_pins(views / f"{design}_{mode}_{corner}.lib", design)
                     for mode, _ in modes for corner in CORNERS}
        sdcs = {mode: read_sdc(views / f"{design}.{mode}.sdc") for mode, _ in modes}
    except (OSError, CheckError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  views could not be read: {error}")
        print("check_views: 1 failed")
        return 1

    # Outline and obstructions
    expect(lef["macro"] == design, f"LEF macro {lef['macro']}")
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    size = lef["size"]
    expect(close(size, (width, height)),
           f"LEF size {size[0]:.3f} x {size[1]:.3f} um, die of the routed DEF {width:.3f} x {height:.3f} um")
    missing_layers = [layer for layer in OBSTRUCTED_LAYERS if layer not in lef["obstructions"]]
    expect(not missing_layers, "LEF obstructions on M1 to M7" +
           (f", none on {', '.join(missing_layers)}" if missing_layers else ""))
    outline = (0.0, 0.0, size[0], size[1])
    outside = [layer for layer, rects in lef["obstructions"].items()
               if any(r[0] < outline[0] or r[1] < outline[1] or r[2] > outline[2] or r[3] > outline[3]
                      for r in rects)]
    expect(not outside, "LEF obstructions inside the outline" + (f", not on {', '.join(outside)}" if outside else ""))

    # Supply pins
    for supply, use in (("VDD", "power"), ("VSS", "ground")):
        pin = lef["pins"].get(supply, {"use": None, "shapes": []})
        placed = layout["pins"].get(supply, {"shapes": []})
        shapes = sorted(rect for _, rect in pin["shapes"])
        expected = sorted(rect for _, rect in placed["shapes"])
        same = len(shapes) == len(expected) > 0 and all(close(a, b) for a, b in zip(shapes, expected))
        layers = {layer for layer, _ in pin["shapes"]}
        expect(pin["use"] == use and layers == {SUPPLY_LAYER} and same,
               f"supply pin {supply}: {pin['use']}, {count(len(shapes), 'shape')} on "
               f"{', '.join(sorted(layers)) or 'no layer'}, the DEF's {len(expected)} on {SUPPLY_LAYER}")

    # Signal pins: names and directions in every view, shapes on their edge and layer
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("power", "ground")}
    reference = {name: pin["direction"] for name, pin in layout["pins"].items() if pin["use"] not in ("power", "ground")}
    views_of = {"LEF": {name: pin["direction"] for name, pin in signal.items()}, "netlist": netlist}
    for (mode, corner), pins in libraries.items():
        views_of[f"{design}_{mode}_{corner}.lib"] = {name: pin["direction"] for name, pin in pins.items()}
    for view, pins in views_of.items():
        differences = sorted(set(pins.items()) ^ set(reference.items()))
        expect(not differences, f"{view}: {len(pins)} pins, names and directions as the DEF's top ports" +
               (f", differs at {differences[0][0]} ({differences[0][1]})" if differences else ""))

    misplaced = []
    for name, pin in sorted(signal.items()):
        placed = layout["pins"].get(name)
        if placed is None or not pin["shapes"]:
            misplaced.append(name)
            continue
        for layer, rect in pin["shapes"]:
            clipped = [(l, (max(r[0], die[0]), max(r[1], die[1]), min(r[2], die[2]), min(r[3], die[3])))
                       for l, r in placed["shapes"]]
            if not any(l == layer and close(rect, r) for l, r in clipped) or not touches_edge(rect, outline):
                misplaced.append(name)
                break
    expect(not misplaced, f"{len(signal)} signal pins on the DEF's edge and layer" +
           (f", not {', '.join(misplaced[:4])}" if misplaced else ""))
    covered = [name for name, pin in lef["pins"].items() for layer, rect in pin["shapes"]
               if any(overlaps(rect, obs) for obs in lef["obstructions"].get(layer, []))]
    expect(not covered, "every pin shape open in its layer's obstruction" +
           (f", not {', '.join(sorted(set(covered))[:4])}" if covered else ""))
    expect(fillers == 0, f"netlist without filler cells" + (f", {fillers} found" if fillers else ""))

    # Arcs of each mode and corner
    for mode, clock in modes:
        constraints = mode_constraints(sdcs[mode])
        clock_ports = {port for ports in constraints["clocks"].values() for port in ports}
        if clock not in constraints["clocks"] or constraints["clocks"][clock] != [clock]:
            expect(False, f"{mode}: the constraints define no clock {clock} on its port")
            continue
        left_out = {}
        synchronous = []
        for port in sorted(constraints["inputs"]):
            if port in clock_ports:
                left_out.setdefault("clock sources", []).append(port)
            elif port in constraints["constants"]:
                left_out.setdefault("under case analysis", []).append(port)
            elif port in constraints["asynchronous"]:
                left_out.setdefault("asynchronous, with a bound that ignores clock latency", []).append(port)
            else:
                synchronous.append(port)
        inputs = [name for name, direction in reference.items() if direction == "input"]
        for port in sorted(set(inputs) - set(constraints["inputs"])):
            reason = "clock sources" if port in clock_ports else \
                "under case analysis" if port in constraints["constants"] else "no input delay"
            left_out.setdefault(reason, []).append(port)
        outputs = sorted(constraints["outputs"])
        for port in sorted(name for name, direction in reference.items() if direction == "output"):
            if port not in constraints["outputs"]:
                left_out.setdefault("outputs without an output delay", []).append(port)
        for reason, ports in sorted(left_out.items()):
            print(f"note: {mode} leaves out {', '.join(compress(ports))}: {reason}")
        for corner in CORNERS:
            pins = libraries[(mode, corner)]
            name = f"{design}_{mode}_{corner}.lib"
            lacking = []
            for port in synchronous:
                arcs = pins.get(port, {}).get("arcs", set())
                for kind in ("setup_rising", "hold_rising"):
                    if (clock, kind) not in arcs:
                        lacking.append(f"{kind} of {port}")
            for port in outputs:
                if (clock, "rising_edge") not in pins.get(port, {}).get("arcs", set()):
                    lacking.append(f"rising_edge of {port}")
            tree = pins.get(clock, {}).get("arcs", set())
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if not any(arc[1] == kind for arc in tree):
                    lacking.append(f"{kind} of {clock}")
            expect(not lacking, f"{name}: setup and hold of {count(len(synchronous), 'input')}, clock to output "
                   f"of {count(len(outputs), 'output')} and the insertion delay, on {clock}" +
                   (f", lacks {', '.join(lacking[:3])}" if lacking else ""))
        if args.timing:
            compare_timing(args, mode, sdcs[mode], constraints, synchronous + outputs, libraries[(mode, "slow")],
                           expect)

    check_files(args, expect)
    print(f"check_views: {failed} failed")
    return 1 if failed else 0


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def compress(ports):
    """Bus bits written as one name with their range."""
    groups = {}
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups[port] = None
    return [name if bits is None else f"{name}[{max(bits)}:{min(bits)}]" for name, bits in sorted(groups.items())]


if __name__ == "__main__":
    sys.exit(main())
