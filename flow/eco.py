#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco.py  Functional change mapped onto the spare cells
# ------------------------------------------------------------------

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flowlib  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
MACRO_CLOCK = re.compile(r"^[rw]?clk$")


# ------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------

def read_pins(lef_paths):
    # Direction and use of every pin, from the LEF views
    masters = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            pins = {}
            kind = re.search(r"^\s*CLASS\s+(\w+)", macro.group(2), re.M)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[macro.group(1)] = {"pins": pins, "class": kind.group(1) if kind else "CORE"}
    if not masters:
        raise flowlib.FlowError("the LEFs hold no cells")
    return masters


def family(master):
    # Function of a cell, without drive strength and threshold
    match = re.match(r"^(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


def kind_of(master, views):
    if master not in views:
        raise flowlib.FlowError(f"no LEF view of {master}")
    if views[master]["class"] == "BLOCK":
        return "macro"
    if master.startswith("ICG"):
        return "gate"
    if flowlib.is_register(master):
        return "register"
    if master.startswith("TIEHI"):
        return "one"
    if master.startswith("TIELO"):
        return "zero"
    return "logic"


def read_functions(liberty_paths):
    # Boolean function of every output pin, as Python over integers whose
    # bits are patterns; M holds a one in every pattern.
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if not re.fullmatch(r"[\w\s!*+()^&|]*", text):
                        raise flowlib.FlowError(f"{path}: unreadable function of {cell}/{pin}: {text}")
                    expression = re.sub(r"!\s*(\w+)", r"(M ^ \1)", text)
                    expression = expression.replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "M", expression)
                    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"M"})
                    functions.setdefault(cell, {})[pin] = (names, compile(expression, f"{cell}/{pin}", "eval"))
    if not functions:
        raise flowlib.FlowError("the Liberty files hold no functions")
    return functions


def simulate(netlist, functions, leaves, width, generator, overrides=None):
    # Value of every net over random patterns, leaves drawn once for both netlists
    mask = (1 << width) - 1
    values = dict(overrides or {})

    def leaf_value(key):
        if key not in leaves:
            leaves[key] = biased(generator, width)
        return leaves[key]

    for start in list(netlist.driver) + list(netlist.sinks):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            key = Signatures.leaf(netlist, net)
            if key is not None:
                if key[0] == "const":
                    values[net] = mask if key[1] == "1" else 0
                elif key[0] == "open":
                    values[net] = 0
                else:
                    values[net] = leaf_value(key)
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            cell = netlist.cells[name]
            inputs = dict((p, n) for p, n in netlist.inputs_of(name))
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get(cell["master"], {}).get(pin)
            if function is None:
                raise flowlib.FlowError(f"no function for {cell['master']}/{pin}")
            names, code = function
            scope = {"M": mask}
            for input_name in names:
                scope[input_name] = values[inputs[input_name]] if input_name in inputs else 0
            values[net] = eval(code, {}, scope) & mask
            stack.pop()
    return values


# A compare of a wide field with a constant, such as an address decode, is true
# in one pattern of 2**N at even odds, so a change behind it goes unseen. Parts of
# the patterns therefore set each leaf with odds of 1/8, 7/8, 1/64 and 63/64.
BIASES = ((1, "and"), (3, "and"), (3, "or"), (6, "and"), (6, "or"))


def biased(generator, width):
    part = width // len(BIASES)
    value = 0
    for index, (depth, kind) in enumerate(BIASES):
        bits = part if index < len(BIASES) - 1 else width - part * index
        word = generator.getrandbits(bits)
        for _ in range(depth - 1):
            other = generator.getrandbits(bits)
            word = word & other if kind == "and" else word | other
        value |= word << (part * index)
    return value


def informative(value, width):
    # Patterns that are nearly constant prove little, such as a wide compare.
    ones = bin(value).count("1")
    return 16 <= ones <= width - 16


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


class Netlist:
    def __init__(self, path, views):
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.sinks = defaultdict(list)
        self.read(path, views)

    def read(self, path, views):
        text = Path(path).read_text()
        header = re.search(r"^module\s+\S+\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        if not header:
            raise flowlib.FlowError(f"{path}: no module")
        body = header.group(2)
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
            names = [n.strip() for n in match.group(4).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(2)), int(match.group(3))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        # Synthesis closes an instance on a line of its own, the layout tool after the last pin.
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        for match in instance.finditer(body):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire"):
                continue
            name = clean(name)
            pins = views.get(master, {}).get("pins")
            if pins is None:
                raise flowlib.FlowError(f"{path}: no LEF view of {master} ({name})")
            cell = {"master": master, "kind": kind_of(master, views), "pins": {}}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)", connections):
                nets = [net_name(token) for token in TOKEN.findall(expression)]
                if len(nets) == 1 and pin in pins:
                    cell["pins"][pin] = nets[0]
                    continue
                # A bus pin takes its bits from the most significant down
                for index, net in enumerate(nets):
                    cell["pins"][f"{pin}[{len(nets) - 1 - index}]"] = net
            for pin, net in cell["pins"].items():
                if pin not in pins:
                    raise flowlib.FlowError(f"{path}: {master} has no pin {pin} ({name})")
                if net is None:
                    continue
                if pins[pin][0] == "OUTPUT":
                    if net in self.driver:
                        raise flowlib.FlowError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
            cell["directions"] = {pin: pins[pin] for pin in cell["pins"]}
            self.cells[name] = cell
        if not self.cells:
            raise flowlib.FlowError(f"{path}: no cells")

    def inputs_of(self, name):
        cell = self.cells[name]
        return sorted((pin, net) for pin, net in cell["pins"].items()
                      if cell["directions"][pin][0] != "OUTPUT" and net is not None)


def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def net_name(token):
    if re.match(r"^\d+'", token):
        value = int(token.split("'")[1][1:], 16 if "'h" in token else 2)
        return f"const:{value & 1}"
    return clean(token)


def db_name(name):
    # The database keeps the brackets of an escaped name escaped.
    if re.match(r"^[A-Za-z_]\w*\[\d+\]$", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


# ------------------------------------------------------------------
# Cone signatures
# ------------------------------------------------------------------

class Signatures:
    # A net's signature is an integer that stands for its whole combinational
    # fan-in cone, with leaves named by the register, macro or port that drives them.
    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of_netlist(self, netlist, cut=None):
        # Nets of the cut stand for themselves, as leaves of their own name.
        result = {}
        for net, key in (cut or {}).items():
            result[net] = self.intern(("boundary", key))
        for start in list(netlist.driver) + list(netlist.sinks):
            if start in result:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in result:
                    stack.pop()
                    continue
                key = self.leaf(netlist, net)
                if key is not None:
                    result[net] = self.intern(key)
                    stack.pop()
                    continue
                name, pin = netlist.driver[net]
                inputs = netlist.inputs_of(name)
                missing = [n for _, n in inputs if n not in result]
                if missing:
                    if len(stack) > 200000:
                        raise flowlib.FlowError(f"{netlist.path}: combinational loop at {name}")
                    stack.extend(missing)
                    continue
                cell = netlist.cells[name]
                key = ("cell", family(cell["master"]), pin, tuple((p, result[n]) for p, n in inputs))
                result[net] = self.intern(key)
                stack.pop()
        return result

    @staticmethod
    def leaf(netlist, net):
        if net.startswith("const:"):
            return ("const", net[6:])
        driver = netlist.driver.get(net)
        if driver is None:
            return ("open",)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        kind = netlist.cells[name]["kind"]
        if kind in ("register", "macro", "gate"):
            return ("leaf", name, pin)
        if kind in ("one", "zero"):
            return ("const", "1" if kind == "one" else "0")
        return None


# ------------------------------------------------------------------
# End points
# ------------------------------------------------------------------

def clock_sources(netlist):
    # The cell that clocks each register and gate in the netlist
    sources = {}
    for name, cell in netlist.cells.items():
        if cell["kind"] not in ("register", "gate"):
            continue
        for pin, (direction, use) in cell["directions"].items():
            if use == "CLOCK":
                driver = netlist.driver.get(cell["pins"][pin])
                sources[name] = driver
    return sources


def map_gates(old, new, old_sources, new_sources):
    # Each clock source of the new netlist is matched to the old one by the
    # registers that the two share, or else by its name.
    shared = defaultdict(Counter)
    for name, source in new_sources.items():
        if name in old_sources and source is not None and old.cells.get(name, {}).get("kind") == "register":
            shared[source][old_sources[name]] += 1
    mapping = {}
    for source in set(s for s in new_sources.values() if s is not None):
        if shared[source]:
            mapping[source] = shared[source].most_common(1)[0][0]
        elif source[0] in old.cells or source[0] == "port":
            mapping[source] = source
        else:
            mapping[source] = None
    return mapping


def end_points(netlist, sources, gate_names):
    # Register and gate inputs (clock pins apart), macro inputs and output ports
    points = {}
    for name, cell in netlist.cells.items():
        kind = cell["kind"]
        if kind not in ("register", "gate", "macro"):
            continue
        owner = gate_names.get(name, name) if kind == "gate" else name
        for pin, net in cell["pins"].items():
            direction, use = cell["directions"][pin]
            if direction == "OUTPUT" or use == "CLOCK" or net is None:
                continue
            if kind == "gate" and pin == "SE":
                continue
            if kind == "macro" and MACRO_CLOCK.match(pin):
                continue
            points[(kind, owner, pin)] = (name, net)
    for port in netlist.outputs:
        points[("port", port, "")] = ("port", port)
    return points


def unit(name, units):
    return next((u for u in units if name == u or name.startswith(u + ".")), None)


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

class Patch:
    # Nets of the routed release are reused by their structure there, since
    # repair rebuilt some of the synthesized logic under its old names. Reuse
    # by function over the patterns is optional: a function that differs from
    # another only in rare patterns, such as a wide compare, passes for it, and
    # the equivalence checker found one such net in the first trial.
    def __init__(self, routed, new, routed_sigs, new_sigs, routed_values, new_values, width, components, by_function,
                 usable=None):
        # A net that the patch loads is routed again, so only nets that the
        # change may route again are reused; a register whose own net may not
        # be is reached through a copy of its function where one stands.
        usable = usable or (lambda net: True)
        self.usable = usable
        self.copies = []
        self.clock_of = lambda name: None
        self.clock_root = None
        self.routed = routed
        self.dirty = set()
        self.by_function = by_function
        self.new = new
        self.new_sigs = new_sigs
        self.new_values = new_values
        self.width = width
        self.cells = []
        self.connections = []
        self.built = {}
        self.names = set(components)
        self.counter = 0
        self.reused = 0
        self.existing = {}
        self.functional = {}
        for net, value in routed_values.items():
            driver = routed.driver.get(net)
            if driver is None:
                continue
            name, pin = driver
            if name == "port":
                ref = ("port", pin)
            elif routed.cells[name]["kind"] in ("register", "macro", "logic") and db_name(name) in components:
                ref = ("pin", db_name(name), pin)
            else:
                continue
            if not usable(net):
                continue
            self.existing.setdefault(routed_sigs[net], ref)
            if informative(value, width):
                self.functional.setdefault(value, ref)
        self.built_values = {}
        self.base_values = {}

    def known(self, net):
        # A reference that already carries the net, structurally or by function
        sig = self.new_sigs[net]
        if sig in self.built:
            return self.built[sig]
        if sig in self.existing:
            self.reused += 1
            self.built[sig] = self.existing[sig]
            return self.built[sig]
        value = self.new_values[net]
        if self.by_function and informative(value, self.width):
            for table in (self.functional, self.built_values):
                if value in table:
                    self.reused += 1
                    self.built[sig] = table[value]
                    return self.built[sig]
            # A net of the opposite function, such as a saturation select kept
            # inverted, through one inverter
            complement = ~value & ((1 << self.width) - 1)
            if complement in self.functional:
                self.reused += 1
                inverter = self.fresh(net, "cell")
                ref = ("net", self.fresh(net, "net"))
                self.cells.append({"name": inverter, "master": "INVx1_ASAP7_75t_L", "source": net})
                self.connections.append((inverter, "Y", ref))
                self.connections.append((inverter, "A", self.functional[complement]))
                self.built[sig] = ref
                self.built_values.setdefault(value, ref)
                return ref
        return None

    def fresh(self, name, what):
        prefix = name.rsplit(".", 1)[0] + "." if "." in name else ""
        while True:
            self.counter += 1
            candidate = f"{prefix}eco_{what}_{self.counter}"
            if candidate not in self.names:
                self.names.add(candidate)
                return candidate

    def reference(self, net):
        # A database net that carries the new netlist's net, reused or built
        ref = self.known(net)
        if ref is not None:
            return ref
        # Inputs are built ahead of the cells they feed.
        order = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen or self.known(current) is not None:
                continue
            seen.add(current)
            stack.append((current, True))
            driver = self.new.driver.get(current)
            if driver and driver[0] != "port" and self.new.cells[driver[0]]["kind"] == "logic":
                stack.extend((n, False) for _, n in self.new.inputs_of(driver[0]))
        for current in order:
            self.build(current)
        return self.known(net)

    def build(self, net):
        sig = self.new_sigs[net]
        if self.known(net) is not None:
            return
        if net.startswith("const:"):
            self.built[sig] = self.tie(net, net[6:] == "1")
            return
        driver = self.new.driver.get(net)
        if driver is None:
            raise flowlib.FlowError(f"{self.new.path}: net {net} has no driver")
        name, pin = driver
        if name == "port":
            self.built[sig] = ("port", pin)
            return
        cell = self.new.cells[name]
        if cell["kind"] in ("register", "macro", "gate"):
            ref = ("pin", db_name(name), pin)
            routed_net = self.routed.cells.get(name, {}).get("pins", {}).get(pin)
            if routed_net is not None and not self.usable(routed_net):
                value = self.new_values[net]
                complement = ~value & ((1 << self.width) - 1)
                if value in self.functional:
                    self.reused += 1
                    ref = self.functional[value]
                elif complement in self.functional:
                    self.reused += 1
                    inverter = self.fresh(name, "cell")
                    ref = ("net", self.fresh(name, "net"))
                    self.cells.append({"name": inverter, "master": "INVx1_ASAP7_75t_L", "source": name})
                    self.connections.append((inverter, "Y", ref))
                    self.connections.append((inverter, "A", self.functional[complement]))
                elif self.copy_register(name) is not None:
                    ref = ("pin", self.copies[-1][0], pin)
                else:
                    self.dirty.add(routed_net)
            self.built[sig] = ref
            return
        if cell["kind"] in ("one", "zero"):
            self.built[sig] = self.tie(name, cell["kind"] == "one")
            return
        cell_name = self.fresh(name, "cell")
        net_ref = ("net", self.fresh(name, "net"))
        self.cells.append({"name": cell_name, "master": cell["master"], "source": name})
        self.connections.append((cell_name, pin, net_ref))
        self.built[sig] = net_ref
        if informative(self.new_values[net], self.width):
            self.built_values.setdefault(self.new_values[net], net_ref)
        for input_pin, input_net in self.new.inputs_of(name):
            self.connections.append((cell_name, input_pin, self.reference(input_net)))

    def copy_register(self, name):
        # A copy of a register on a spare flop, its data input on the register's
        # own data net, for a register whose output net may not be routed again.
        # Only a register on the ungated core clock can be copied so.
        cell = self.routed.cells.get(name)
        if cell is None or self.clock_of(name) != self.clock_root:
            return None
        data = cell["pins"].get("D")
        if data is None or not self.usable(data) or data.startswith("const:"):
            return None
        copy = self.fresh(name, "copy").replace("[", "_").replace("]", "_")
        self.copies.append((copy, name, data))
        return copy

    def pushed(self, name, pin, input_net, kind, extra_net):
        # The input's own net combined with the new term, for a driver's input
        driver = self.routed.driver[input_net]
        base = ("port", driver[1]) if driver[0] == "port" else ("pin", db_name(driver[0]), driver[1])
        source = self.reference(extra_net)
        if kind in ("andnot", "ornot"):
            inverter = self.fresh(name, "cell")
            inverted = ("net", self.fresh(name, "net"))
            self.cells.append({"name": inverter, "master": "INVx1_ASAP7_75t_L", "source": name})
            self.connections.append((inverter, "Y", inverted))
            self.connections.append((inverter, "A", source))
            source = inverted
        return self.combine(name, kind in ("or", "ornot"), base, source)

    def combine(self, name, either, base, source):
        # The late base net enters the last gate: an OR as an AO21 with both AND
        # inputs on the new term, kept out of the mapping, which would chain it.
        cell_name = self.fresh(name, "cell")
        net_ref = ("net", self.fresh(name, "net"))
        if either:
            self.cells.append({"name": cell_name, "master": "AO21x1_ASAP7_75t_L", "source": name, "fixed": True})
            self.connections.append((cell_name, "Y", net_ref))
            self.connections.append((cell_name, "A1", source))
            self.connections.append((cell_name, "A2", source))
            self.connections.append((cell_name, "B", base))
            return net_ref
        self.cells.append({"name": cell_name, "master": "AND2x2_ASAP7_75t_L", "source": name})
        self.connections.append((cell_name, "Y", net_ref))
        self.connections.append((cell_name, "A", base))
        self.connections.append((cell_name, "B", source))
        return net_ref

    def rebuild(self, net):
        # The patched netlist's own driver of a cut net, with its inputs reused
        # or built, though the routed net carries the cut net's signature
        name, pin = self.new.driver[net]
        cell = self.new.cells[name]
        if cell["kind"] != "logic":
            raise flowlib.FlowError(f"cut net {net} is driven by {cell['master']}, not by logic")
        cell_name = self.fresh(name, "cell")
        net_ref = ("net", self.fresh(name, "net"))
        self.cells.append({"name": cell_name, "master": cell["master"], "source": name})
        self.connections.append((cell_name, pin, net_ref))
        for input_pin, input_net in self.new.inputs_of(name):
            self.connections.append((cell_name, input_pin, self.reference(input_net)))
        return net_ref

    def tie(self, name, high):
        master = "TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L"
        cell_name = self.fresh(name, "tie")
        net_ref = ("net", self.fresh(name, "net"))
        self.cells.append({"name": cell_name, "master": master, "source": name})
        self.connections.append((cell_name, "H" if high else "L", net_ref))
        return net_ref


def check_patch(patch, endpoints, routed, routed_values, new_values, new_points, functions, leaves, width):
    # Every patched end point must carry, over the patterns, what the new
    # netlist computes there, with the reused nets taken as routed.
    mask = (1 << width) - 1
    routed_pins = {}
    for name, cell in routed.cells.items():
        for pin, net in cell["pins"].items():
            routed_pins[(db_name(name), pin)] = net
    drivers = {}
    inputs = defaultdict(dict)
    masters = {}
    for cell in patch.cells:
        masters[cell["name"]] = cell["master"]
    for name, pin, ref in patch.connections:
        if ref[0] == "net" and pin in ("Y", "SN", "CON", "H", "L"):
            drivers[ref[1]] = (name, pin)
        else:
            inputs[name][pin] = ref
    values = {}

    def value(ref):
        if ref[0] == "pin":
            if (ref[1], ref[2]) in routed_pins:
                return routed_values[routed_pins[(ref[1], ref[2])]]
            return leaves[("leaf", ref[1].replace("\\", ""), ref[2])]
        if ref[0] == "port":
            return routed_values[ref[1]]
        if ref[0] == "base":
            return patch.base_values[ref[1]]
        net = ref[1]
        if net in values:
            return values[net]
        name, pin = drivers[net]
        if masters[name].startswith("TIEHI"):
            result = mask
        elif masters[name].startswith("TIELO"):
            result = 0
        else:
            names, code = functions[masters[name]][pin]
            scope = {"M": mask}
            for input_name in names:
                scope[input_name] = value(inputs[name][input_name])
            result = eval(code, {}, scope) & mask
        values[net] = result
        return result

    limit = sys.getrecursionlimit()
    sys.setrecursionlimit(max(limit, 200000))
    wrong = [key for key, ref in endpoints if value(ref) != new_values[new_points[key][1]]]
    sys.setrecursionlimit(limit)
    if wrong:
        for key in wrong[:10]:
            print(f"eco: patched end point computes the wrong function: {' '.join(key)}", file=sys.stderr)
        raise flowlib.FlowError(f"{len(wrong)} patched end points compute the wrong function")
    print(f"eco: {len(endpoints)} patched end points compute the new netlist's functions")


def read_components(path):
    # Components alone, without reading the routed nets
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                head = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
                if head:
                    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", head.group(3))
                    components[head.group(1)] = {
                        "master": head.group(2),
                        "status": place.group(1) if place else "UNPLACED",
                        "x": int(place.group(2)) if place else None,
                        "y": int(place.group(3)) if place else None,
                        "orient": place.group(4) if place else None,
                    }
    if not components:
        raise flowlib.FlowError(f"{path}: no components")
    return components


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return float(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise flowlib.FlowError(f"{path}: no UNITS")


def tcl_word(value):
    return "{" + str(value) + "}"


def tcl_ref(ref):
    return "{" + " ".join(tcl_word(v) for v in ref) + "}"




# ------------------------------------------------------------------
# Boundaries of kept modules
# ------------------------------------------------------------------

def boundaries(units_path, scope):
    # Input bits of the modules that synthesis kept inside the scope's units,
    # each with the flat name of the unit's net that drives it
    text = Path(units_path).read_text()
    modules = {m.group(1): m.group(2) for m in
               re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)")

    def inputs_of(module):
        bits = {}
        for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", modules[module], re.M):
            width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else None
            bits[match.group(3)] = width
        return bits

    def ports_of(module):
        return set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", modules[module], re.M))

    top = next((name for name, body in modules.items()
                if all(not re.search(rf"^\s*{re.escape(name)}\s+", b, re.M) for b in modules.values())), None)
    if top is None:
        raise flowlib.FlowError(f"{units_path}: no top module")
    result = {}
    for master, unit_name, _ in instance.findall(modules[top]):
        unit_name = clean(unit_name)
        if master not in modules or unit(unit_name, scope) is None:
            continue
        unit_ports = ports_of(master)
        for kept, kept_name, connections in instance.findall(modules[master]):
            if kept not in modules:
                continue
            inputs = inputs_of(kept)
            for port, expression in connection.findall(connections):
                if port not in inputs:
                    continue
                nets = [net_name(token) for token in TOKEN.findall(expression)]
                for index, net in enumerate(nets):
                    bit = f"{port}[{len(nets) - 1 - index}]" if inputs[port] else port
                    base = net.split("[")[0]
                    if net.startswith("const:") or base in unit_ports:
                        continue
                    result[f"{unit_name}.{clean(kept_name)}/{bit}"] = f"{unit_name}.{net}"
    return result


# ------------------------------------------------------------------
# Changed end points and their patch
# ------------------------------------------------------------------

def changed_logic(args, views):
    old = Netlist(args.old, views)
    new = Netlist(args.new, views)
    routed = Netlist(args.routed, views)
    scope = args.scope.split()
    root_inst, root_pin = args.clock_root.split("/")
    print(f"eco: {len(old.cells)} cells in the base's netlist, {len(new.cells)} in the patched one, "
          f"{len(routed.cells)} in the routed base")

    functions = read_functions(args.liberty)
    leaves = {}
    generator = random.Random(1)
    old_values = simulate(old, functions, leaves, args.patterns, generator)
    new_values = simulate(new, functions, leaves, args.patterns, generator)
    old_registers = {n for n, c in old.cells.items() if c["kind"] == "register"}
    new_registers = {n for n, c in new.cells.items() if c["kind"] == "register"}
    added = sorted(new_registers - old_registers, key=flowlib.natural_key)
    added_leaves = {("leaf", name, pin) for name in added for pin in new.cells[name]["pins"]}

    # The inputs of kept modules are cut points: a changed one is mended at its
    # net, which keeps the logic behind it, such as the status FIFO's 15 slots
    # behind its register word, as it stands.
    old_bounds = boundaries(args.old_units, scope) if args.old_units else {}
    new_bounds = boundaries(args.new_units, scope) if args.new_units else {}
    cuts = {}
    for key in sorted(set(old_bounds) & set(new_bounds)):
        old_net, new_net = old_bounds[key], new_bounds[key]
        if Signatures.leaf(old, old_net) is None and Signatures.leaf(new, new_net) is None and old_net in routed.driver:
            cuts[key] = (old_net, new_net)
    mended = [key for key, (old_net, new_net) in cuts.items()
              if old_values[old_net] != new_values[new_net] or reaches(new, new_net, added_leaves, memo={})]
    overrides = {cuts[key][0]: new_values[cuts[key][1]] for key in mended}
    print(f"eco: {len(cuts)} inputs of kept modules as cut points, {len(mended)} of them changed: "
          + " ".join(mended[:8]))
    plain_values = old_values
    old_values = simulate(old, functions, leaves, args.patterns, generator, overrides)
    routed_values = simulate(routed, functions, leaves, args.patterns, generator, overrides)

    signatures = Signatures()
    old_sigs = signatures.of_netlist(old, {o: k for k, (o, n) in cuts.items()})
    new_sigs = signatures.of_netlist(new, {n: k for k, (o, n) in cuts.items()})
    routed_sigs = signatures.of_netlist(routed, {o: k for k, (o, n) in cuts.items()})

    old_sources = clock_sources(old)
    new_sources = clock_sources(new)
    gate_map = map_gates(old, new, old_sources, new_sources)
    new_gate_names = {}
    for source, mapped in gate_map.items():
        if source[0] != "port" and new.cells[source[0]]["kind"] == "gate" and mapped is not None:
            new_gate_names[source[0]] = mapped[0]
    for name, cell in new.cells.items():
        if cell["kind"] == "gate" and name not in new_gate_names and old.cells.get(name, {}).get("kind") == "gate":
            new_gate_names[name] = name
    old_points = end_points(old, old_sources, {})
    new_points = end_points(new, new_sources, new_gate_names)

    removed = sorted(old_registers - new_registers, key=flowlib.natural_key)
    if removed:
        raise flowlib.FlowError(f"registers removed: {' '.join(removed[:5])}; a metal change leaves every "
                                "register in place")
    old_gates = {n for n, c in old.cells.items() if c["kind"] == "gate"}
    # A gate that the patched synthesis infers over registers that the base
    # clocks ungated, and that the change does not touch, is a draw of that
    # synthesis: those registers keep the base's logic, and the equivalence
    # runs decide them. Any other new or lost gate fails, since a metal change
    # builds no clock net.
    inferred = set()
    for name, cell in new.cells.items():
        if cell["kind"] != "gate" or old.cells.get(name, {}).get("kind") == "gate":
            continue
        mapped = new_gate_names.get(name)
        gated = [r for r, source in new_sources.items() if source and source[0] == name]
        if mapped is not None and old.cells.get(mapped, {}).get("kind") == "gate":
            continue
        if gated and all(r in old.cells and old_sources.get(r) == (root_inst, root_pin) for r in gated) and \
                not any(unit(r, scope) is None for r in gated):
            inferred.add(name)
            new_gate_names.pop(name, None)
            print(f"eco: gate {name} over {len(gated)} registers is inferred by the patched synthesis alone; "
                  "they keep the base's logic")
    inferred_registers = {r for r, source in new_sources.items() if source and source[0] in inferred}
    added_gates = sorted(n for n, c in new.cells.items() if c["kind"] == "gate" and n not in new_gate_names
                         and n not in inferred)
    if added_gates or old_gates - set(new_gate_names.values()):
        raise flowlib.FlowError("clock gates added or removed: a metal change builds no clock net")
    if {n for n, c in old.cells.items() if c["kind"] == "macro"} != \
            {n for n, c in new.cells.items() if c["kind"] == "macro"}:
        raise flowlib.FlowError("the macros differ between the netlists")
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        raise flowlib.FlowError("the ports differ between the netlists")

    # An end point is changed when its cone differs in structure and, over the
    # random patterns, in function, or reaches a new register. One that is equal
    # on the patterns but nearly constant keeps its logic and is listed, and the
    # equivalence runs decide it.
    new_stops = {n for o, n in cuts.values()}
    memo = {}
    changed = []
    restructured = 0
    unproven = []
    for key, (name, net) in new_points.items():
        if name in inferred or name in inferred_registers:
            continue
        if key not in old_points:
            if key[0] != "register" or key[1] not in added:
                raise flowlib.FlowError(f"end point {key} is new but its cell is not")
            continue
        old_net = old_points[key][1]
        if old_sigs[old_net] == new_sigs[net]:
            continue
        same = old_values[old_net] == new_values[net] and not reaches(new, net, added_leaves, new_stops, memo)
        if same and informative(new_values[net], args.patterns):
            restructured += 1
        elif same:
            unproven.append(key)
        else:
            changed.append(key)
    by_unit = Counter((k[1].split(".")[0] if k[0] != "port" else "ports") for k in changed)
    print("eco: changed end points by unit: " + " ".join(f"{u} {n}" for u, n in sorted(by_unit.items())))
    for key in unproven:
        print(f"eco: equal on every pattern but nearly constant: {' '.join(key)}")
    outside = [key for key in changed if key[0] == "port" or unit(key[1], scope) is None]
    outside += [("register", n, "") for n in added if unit(n, scope) is None]
    if outside:
        for key in outside[:20]:
            print(f"eco: change outside the scope {' '.join(scope)}: {' '.join(key)}", file=sys.stderr)
        raise flowlib.FlowError(f"{len(outside)} changes lie outside the scope")

    # A new register takes a spare flop on the ungated core clock.
    for name in added:
        source = new_sources.get(name)
        if source != (root_inst, root_pin):
            raise flowlib.FlowError(f"new register {name} is clocked by {source}, not by the core clock "
                                    f"{args.clock_root}, which alone reaches the spare flops")
        master = new.cells[name]["master"]
        if not flowlib.is_register(master) or not master.startswith("DFFHQN"):
            raise flowlib.FlowError(f"new register {name} is a {master}, which no spare flop can take")

    # Without a layout every cell of the netlist that is patched may be reused
    if args.def_file:
        components = read_components(args.def_file)
    else:
        components = {db_name(name): {} for name in routed.cells}
    held = set(args.held.split()) if args.def_file else set()
    layers = def_net_layers(args.def_file) if args.def_file else {}

    def usable(net):
        return not (layers.get(net.replace("\\", ""), set()) & held)

    patch = Patch(routed, new, routed_sigs, new_sigs, routed_values, new_values, args.patterns,
                  components, args.reuse == "function", usable)
    patch.clock_of = lambda name: new_sources.get(name)
    patch.clock_root = (root_inst, root_pin)
    endpoints = []
    for key in sorted(changed + [k for k in new_points if k[1] in added],
                      key=lambda k: flowlib.natural_key(" ".join(k))):
        name, net = new_points[key]
        endpoints.append((key, patch.reference(net)))
    patch.functions = functions
    patch.routed_values = routed_values
    for key in mended:
        old_net, new_net = cuts[key]
        result = mend(patch, new, old_net, new_net, plain_values[old_net], new_values, args.patterns)
        if result[0] == "pushed":
            for name, pin, input_net, kind, expected in result[1]:
                point = ("pin", name, pin)
                new_values[f"pushed:{name}/{pin}"] = expected
                new_points[point] = ("pin", f"pushed:{name}/{pin}")
                endpoints.append((point, patch.pushed(name, pin, input_net, kind, result[2])))
                changed.append(point)
            continue
        point = ("boundary", old_net, "")
        new_points[point] = ("boundary", new_net)
        endpoints.append((point, result))
        changed.append(point)

    # Copies of registers take their register's data input and output values.
    for copy, original, data in patch.copies:
        for pin in new.cells[original]["pins"]:
            key = ("leaf", original, pin)
            if key in leaves:
                leaves[("leaf", copy, pin)] = leaves[key]
        point = ("register", copy, "D")
        driver = routed.driver[data]
        source = ("port", driver[1]) if driver[0] == "port" else ("pin", db_name(driver[0]), driver[1])
        new_points[point] = ("register", new.cells[original]["pins"]["D"])
        endpoints.append((point, source))
        added.append(copy)
        print(f"eco: register {original} is reached through a copy on a spare flop, {copy}")

    # The nets that the edit takes pins off must also be routed again.
    for key, _ in endpoints:
        kind, owner, pin = key
        if kind == "boundary":
            net = owner
        elif owner in routed.cells:
            net = routed.cells[owner]["pins"].get(pin)
        else:
            continue
        if net is not None and not usable(net):
            patch.dirty.add(net)
    for net in sorted(patch.dirty):
        print(f"eco: net {net} changes its pins and has wires on the held layers "
              f"{' '.join(sorted(layers.get(net.replace(chr(92), ''), set()) & held))}", file=sys.stderr)
    if patch.dirty and not args.keep_wires:
        raise flowlib.FlowError(f"{len(patch.dirty)} nets of the change lie on held layers")
    check_patch(patch, endpoints, routed, routed_values, new_values, new_points, functions, leaves, args.patterns)
    return {
        "usable": usable,
        "new": new, "routed": routed, "patch": patch, "endpoints": endpoints, "added": added,
        "changed": changed, "restructured": restructured, "unproven": unproven, "functions": functions,
        "leaves": leaves, "routed_values": routed_values, "new_values": new_values, "new_points": new_points,
    }


def cone_cost(patch, netlist, net, limit=64):
    # Cells that building a net would copy, up to the limit
    count = 0
    stack = [net]
    seen = set()
    while stack and count < limit:
        current = stack.pop()
        if current in seen or patch.known(current) is not None:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "port" or netlist.cells[driver[0]]["kind"] != "logic":
            continue
        count += 1
        stack.extend(n for _, n in netlist.inputs_of(driver[0]))
    return count


def mend(patch, new, old_net, new_net, old_value, new_values, width):
    # A changed cut net takes the base's own function combined with one net of
    # the patched cone, where that is cheaper than its whole new cone: the new
    # function is the old one ORed with a net that covers what it adds, or ANDed
    # with one that covers what it keeps.
    mask = (1 << width) - 1
    value = new_values[new_net]
    forms = []
    if old_value & ~value & mask == 0:
        forms.append(("or", value & ~old_value))
    if value & ~old_value & mask == 0:
        forms.append(("and", (~(old_value & ~value)) & mask))
    candidates = []
    stack = [(new_net, 0)]
    seen = set()
    while stack:
        current, depth = stack.pop()
        if current in seen or depth > 8:
            continue
        seen.add(current)
        current_value = new_values[current]
        for form, need in forms:
            if form == "or" and need & ~current_value & mask == 0 and current_value & ~value & mask == 0:
                candidates.append((cone_cost(patch, new, current), form, current))
            if form == "and" and current_value & ~need & mask == 0 and value & ~current_value & mask == 0:
                candidates.append((cone_cost(patch, new, current), form, current))
        driver = new.driver.get(current)
        if driver and driver[0] != "port" and new.cells[driver[0]]["kind"] == "logic":
            stack.extend((n, depth + 1) for _, n in new.inputs_of(driver[0]))
    driver = new.driver[new_net]
    whole = 1 + sum(cone_cost(patch, new, n) for _, n in new.inputs_of(driver[0]))
    candidates = [c for c in candidates if c[2] != new_net]
    best = min(candidates) if candidates else None
    # A cut net that may not be routed again needs the OR or AND form, whose term
    # can go in behind its driver, even where its whole new cone is cheaper.
    if best is None or (best[0] + 1 >= whole and patch.usable(old_net)):
        print(f"eco: cut net {old_net} takes its whole new cone ({whole} cells)")
        return patch.rebuild(new_net)
    cost, form, net = best
    print(f"eco: cut net {old_net} takes its base function {form.upper()} one net ({cost} cells, "
          f"against {whole} for its new cone)")
    if not patch.usable(old_net):
        pushed = push(patch, old_net, new_values[net], value, width)
        if pushed is not None:
            return ("pushed", pushed, net)
    patch.base_values[old_net] = old_value
    source = patch.reference(net)
    return patch.combine(old_net, form == "or", ("base", old_net), source)


BUFFER_FAMILIES = ("BUF", "HB1", "HB2", "HB3", "HB4")


def push(patch, target, extra, expected, width, depth=0):
    # A cut net that the change may not route again keeps its wires: the term
    # goes in at an input of its driver instead, and on back through the
    # drivers while the input's own net may not be routed again either.
    mask = (1 << width) - 1
    routed = patch.routed
    values = patch.routed_values
    driver = routed.driver.get(target)
    if depth > 6 or driver is None or driver[0] == "port" or routed.cells[driver[0]]["kind"] != "logic":
        return None
    name, out_pin = driver
    cell = routed.cells[name]
    inputs = dict(routed.inputs_of(name))
    names, code = patch.functions[cell["master"]][out_pin]
    for pin, input_net in sorted(inputs.items()):
        if input_net.startswith("const:"):
            continue
        value = values[input_net]
        for kind, new_value in (("or", value | extra), ("and", value & extra),
                                ("andnot", value & ~extra & mask), ("ornot", (value | ~extra) & mask)):
            if new_value == value:
                continue
            scope = {"M": mask}
            for input_name in names:
                scope[input_name] = new_value if input_name == pin else values.get(inputs.get(input_name), 0)
            if eval(code, {}, scope) & mask != expected:
                continue
            if os.environ.get("ECO_DEBUG"):
                print(f"eco debug: {target} <- {name}/{pin} {kind} usable {patch.usable(input_net)}")
            if patch.usable(input_net):
                print(f"eco: cut net keeps its wires; the term goes in at {name}/{pin} ({kind})")
                return [(name, pin, input_net, kind, new_value)]
            deeper = push(patch, input_net, extra, new_value, width, depth + 1) if kind == "or" or kind == "and" \
                else None
            if deeper is not None:
                return deeper

    # Two inputs of one AND or OR term, such as A1 and A2 of an AO221, each
    # combined with the new term
    pins = [(p, n) for p, n in sorted(inputs.items()) if not n.startswith("const:") and patch.usable(n)]
    for index, (first, first_net) in enumerate(pins):
        for second, second_net in pins[index + 1:]:
            for kind in ("or", "and"):
                scope = {"M": mask}
                for input_name in names:
                    value = values.get(inputs.get(input_name), 0)
                    if input_name in (first, second):
                        value = value | extra if kind == "or" else value & extra
                    scope[input_name] = value
                if eval(code, {}, scope) & mask == expected:
                    print(f"eco: cut net keeps its wires; the term goes in at {name}/{first} and {name}/{second} "
                          f"({kind})")
                    return [(name, first, first_net, kind, (values[first_net] | extra) if kind == "or"
                             else (values[first_net] & extra)),
                            (name, second, second_net, kind, (values[second_net] | extra) if kind == "or"
                             else (values[second_net] & extra))]
    return None


def reaches(netlist, net, targets, stops=(), memo=None):
    # Whether the combinational cone of a net, up to the stop nets, holds one of
    # the leaves
    memo = {} if memo is None else memo
    if net in memo:
        return memo[net]
    stack = [net]
    seen = set()
    found = False
    while stack and not found:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in stops and current != net:
            continue
        leaf = Signatures.leaf(netlist, current)
        if leaf is not None:
            found = leaf in targets
            continue
        name, _ = netlist.driver[current]
        stack.extend(n for _, n in netlist.inputs_of(name))
    memo[net] = found
    return found


# ------------------------------------------------------------------
# Mapping onto the spare types
# ------------------------------------------------------------------

def liberty_text(liberty_paths):
    # Function text of every output pin, for the patch module
    texts = {}
    for path in liberty_paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    texts.setdefault(cell, {})[pin] = match.group(1)
    return texts


def to_verilog(text, names):
    # Liberty's ! * + ^ and juxtaposition-free forms as Verilog operators
    expression = re.sub(r"!\s*", "~", text)
    expression = expression.replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: names.get(m.group(1), m.group(1)), expression)


def write_patch_module(patch, endpoints, texts, path):
    # The copied cells as one module, its inputs the nets that the routed base
    # carries, its outputs the nets that the end points take
    inputs = {}
    wires = {}
    assigns = []
    outputs = {}

    def port_of(ref):
        if ref[0] == "net":
            return wires.setdefault(ref[1], f"n{len(wires)}")
        key = tuple(ref)
        return inputs.setdefault(key, f"i{len(inputs)}")

    drivers = {}
    cell_inputs = defaultdict(dict)
    for name, pin, ref in patch.connections:
        if ref[0] == "net" and pin in ("Y", "SN", "CON", "H", "L"):
            drivers[ref[1]] = (name, pin)
        else:
            cell_inputs[name][pin] = ref
    masters = {c["name"]: c["master"] for c in patch.cells}
    fixed_cells = {c["name"] for c in patch.cells if c.get("fixed")}
    fixed = []
    for net, (name, pin) in drivers.items():
        if name in fixed_cells:
            continue
        master = masters[name]
        if master.startswith("TIELO"):
            assigns.append((port_of(("net", net)), "1'b0"))
            continue
        if master.startswith("TIEHI"):
            assigns.append((port_of(("net", net)), "1'b1"))
            continue
        text = texts.get(master, {}).get(pin)
        if text is None:
            raise flowlib.FlowError(f"no function text for {master}/{pin}")
        names = {p: port_of(r) for p, r in cell_inputs[name].items()}
        assigns.append((port_of(("net", net)), to_verilog(text, names)))
    # A fixed cell stands outside the module: its new term leaves by a port of
    # its own, and its base input is a reference of the routed base.
    fixed_outputs = {}
    for net, (name, pin) in drivers.items():
        if name not in fixed_cells:
            continue
        term = cell_inputs[name]["A1"]
        port = f"f{len(fixed)}"
        fixed_outputs[port] = port_of(term)
        fixed.append({"name": name, "master": masters[name], "term": port, "base": tuple(cell_inputs[name]["B"]),
                      "net": net})
    fixed_nets = {f["net"]: f for f in fixed}
    output_assigns = []
    for key, ref in endpoints:
        if ref[0] == "net" and ref[1] in fixed_nets:
            fixed_nets[ref[1]].setdefault("keys", []).append(key)
            continue
        port = f"o{len(outputs)}"
        outputs[port] = (key, ref)
        output_assigns.append((port, port_of(ref)))
    for port, source in fixed_outputs.items():
        output_assigns.append((port, source))
    lines = ["// Patch logic of the ECO, generated by flow/eco.py", "module eco_patch ("]
    ports = [f"  input  {p}" for p in sorted(inputs.values(), key=flowlib.natural_key)]
    ports += [f"  output {p}" for p in list(outputs) + list(fixed_outputs)]
    lines.append(",\n".join(ports))
    lines.append(");")
    for wire in sorted(wires.values(), key=flowlib.natural_key):
        lines.append(f"  wire {wire};")
    for target, expression in assigns:
        lines.append(f"  assign {target} = {expression};")
    for port, source in output_assigns:
        lines.append(f"  assign {port} = {source};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return {name: list(ref) for ref, name in inputs.items()}, outputs, fixed


def read_mapped(path, views, spare_types, input_refs, outputs, fixed):
    # The mapped patch as cells of the spare types, with their connections in
    # references of the routed base
    text = Path(path).read_text()
    mapped = Netlist(path, views)
    aliases = {}
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[clean(target)] = net_name(source)
    cells = []
    for name, cell in mapped.cells.items():
        if cell["master"] not in spare_types:
            raise flowlib.FlowError(f"the mapped patch holds {cell['master']}, which is no spare type")
        cells.append({"name": name, "master": cell["master"], "pins": dict(cell["pins"]),
                      "outputs": [p for p, d in cell["directions"].items() if d[0] == "OUTPUT"]})

    def resolve(net, seen=()):
        if net in aliases and net not in seen:
            return resolve(aliases[net], seen + (net,))
        return net

    def reference(net):
        net = resolve(net)
        if net.startswith("const:"):
            raise flowlib.FlowError("the mapped patch needs a constant, and the spares have no tie to give it")
        if net in input_refs:
            return ("ref", tuple(input_refs[net]))
        return ("wire", net)

    endpoint_sources = {}
    for port, (key, _) in outputs.items():
        endpoint_sources[key] = reference(port)
    for index, cell in enumerate(fixed):
        base = f"fixed_base_{index}"
        input_refs[base] = list(cell["base"])
        output = f"fixed_out_{index}"
        cells.append({"name": f"fixed_{index}", "master": cell["master"],
                      "pins": {"A1": cell["term"], "A2": cell["term"], "B": base, "Y": output}, "outputs": ["Y"]})
        for key in cell.get("keys", []):
            endpoint_sources[key] = ("wire", output)
    return cells, reference, endpoint_sources


# ------------------------------------------------------------------
# Spare assignment
# ------------------------------------------------------------------

def free_spares(plan, routed, components, dbu, tie_master, usable):
    spares = []
    for cluster in plan["clusters"]:
        tie_nets = {f"{t}_net" for t in cluster["ties"]}
        for cell in cluster["cells"]:
            if cell["master"] == tie_master:
                continue
            inst = routed.cells.get(cell["name"])
            if inst is None:
                raise flowlib.FlowError(f"planned spare {cell['name']} is not in the routed base")
            free = all(net in tie_nets for pin, net in inst["pins"].items()
                       if inst["directions"][pin][0] != "OUTPUT" and pin not in ("CLK", "SI", "SE"))
            # Its tie and scan nets are routed again when it is used.
            free = free and all(usable(net) for pin, net in inst["pins"].items()
                                if net is not None and pin not in ("CLK", "SI", "SE"))
            component = components[db_name(cell["name"])]
            spares.append({"name": cell["name"], "master": cell["master"], "cluster": cluster["name"],
                           "x": component["x"] / dbu, "y": component["y"] / dbu, "free": free})
    return spares


def pin_location(ref, components, dbu, ports):
    if ref[0] == "port":
        return ports.get(ref[1])
    if ref[0] == "pin":
        component = components.get(ref[1])
        if component and component["x"] is not None:
            return (component["x"] / dbu, component["y"] / dbu)
    return None


def assign_spares(nodes, edges, anchors, spares):
    # Greedy: the node whose nearest free spare of its type is nearest goes
    # first, and the positions of the others follow their placed neighbours.
    position = {}
    free = defaultdict(list)
    for spare in spares:
        if spare["free"]:
            free[spare["master"]].append(spare)
    for master in {n["master"] for n in nodes.values()}:
        need = sum(1 for n in nodes.values() if n["master"] == master)
        if len(free[master]) < need:
            raise flowlib.FlowError(f"the change needs {need} of {master}, and {len(free[master])} are free")
    assigned = {}

    def estimate(name):
        points = list(anchors.get(name, []))
        points += [position[o] for o in edges[name] if o in position]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    while len(assigned) < len(nodes):
        best = None
        for name, node in nodes.items():
            if name in assigned:
                continue
            guess = estimate(name)
            if guess is None:
                continue
            for spare in free[node["master"]]:
                distance = abs(spare["x"] - guess[0]) + abs(spare["y"] - guess[1])
                if best is None or distance < best[0]:
                    best = (distance, name, spare)
        if best is None:
            raise flowlib.FlowError("patch cells with no placed neighbour: " +
                                    " ".join(n for n in nodes if n not in assigned)[:200])
        _, name, spare = best
        assigned[name] = spare
        position[name] = (spare["x"], spare["y"])
        free[spare["master"]].remove(spare)
    return assigned


# ------------------------------------------------------------------
# Patch onto the spares
# ------------------------------------------------------------------

def map_patch(args):
    views = read_pins(args.lef)
    plan = json.loads(Path(args.plan).read_text())
    tie_master = args.tie
    spare_types = set(args.spare_types.split())
    logic = changed_logic(args, views)
    patch, endpoints, new = logic["patch"], logic["endpoints"], logic["new"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # The copied cells are mapped onto the spare types by synthesis.
    texts = liberty_text(args.liberty)
    module = work / "eco_patch.v"
    mapped_path = work / "eco_patch_mapped.v"
    input_refs, outputs, fixed = write_patch_module(patch, endpoints, texts, module)
    command = args.map_command.format(input=module, output=mapped_path)
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    (work / "eco_patch_map.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not mapped_path.exists():
        raise flowlib.FlowError(f"mapping the patch onto the spare types failed, see {work / 'eco_patch_map.log'}")
    cells, reference, endpoint_sources = read_mapped(mapped_path, views, spare_types, input_refs, outputs, fixed)
    print(f"eco: {len(patch.cells)} cells copied, {len(cells)} spare gates after mapping: " +
          " ".join(f"{family(m)} {n}" for m, n in sorted(Counter(c['master'] for c in cells).items())))

    flop_master = args.flop
    nodes = {}
    for cell in cells:
        nodes[("gate", cell["name"])] = {"master": cell["master"], "cell": cell}
    for name in logic["added"]:
        nodes[("register", name)] = {"master": flop_master, "register": name}
    routed = logic["routed"]

    # Without a layout the patch goes onto the netlist as cells of their own,
    # and new registers keep the patched netlist's names and cells.
    if not args.def_file:
        assigned = {}
        for node, info in nodes.items():
            if node[0] == "register":
                master = logic["new"].cells.get(node[1], {}).get("master", "DFFHQNx1_ASAP7_75t_L")
                assigned[node] = {"name": db_name(node[1]), "master": master}
            else:
                assigned[node] = {"name": f"eco_spare_{len(assigned)}", "master": info["master"]}
        connect_patch(args, logic, cells, reference, endpoint_sources, assigned, [])
        return 0

    # Nodes: the mapped gates and the new registers, each to take a spare
    components = read_components(args.def_file)
    dbu = def_units(args.def_file)
    ports = {}
    spares = free_spares(plan, routed, components, dbu, tie_master, logic["usable"])
    edges = defaultdict(set)
    anchors = defaultdict(list)
    wire_pins = defaultdict(list)
    for cell in cells:
        for pin, net in cell["pins"].items():
            if net is None:
                continue
            source = reference(net)
            if source[0] == "wire":
                wire_pins[source[1]].append(("gate", cell["name"]))
            else:
                ref = source[1]
                if ref[0] == "pin" and ("register", ref[1].replace("\\", "")) in nodes:
                    wire_pins[("q", ref[1])].append(("gate", cell["name"]))
                    continue
                location = pin_location(ref, components, dbu, ports)
                if location is not None:
                    anchors[("gate", cell["name"])].append(location)
    for key, source in endpoint_sources.items():
        kind, owner, pin = key
        target = ("register", owner) if owner in logic["added"] else None
        if kind == "boundary":
            sinks = [pin_location(["pin", db_name(n), p], components, dbu, ports) for n, p in routed.sinks[owner]]
            sinks = [s for s in sinks if s is not None]
            location = (sum(s[0] for s in sinks) / len(sinks), sum(s[1] for s in sinks) / len(sinks)) \
                if sinks else None
        else:
            location = pin_location(["pin", db_name(owner), pin], components, dbu, ports) \
                if target is None else None
        if source[0] == "wire":
            if target is not None:
                wire_pins[source[1]].append(target)
            elif location is not None:
                for node in [n for n in nodes if n[0] == "gate" and source[1] in nodes[n]["cell"]["pins"].values()]:
                    anchors[node].append(location)
        elif target is not None:
            location = pin_location(source[1], components, dbu, ports)
            if location is not None:
                anchors[target].append(location)
    # A new register stands by the logic of its data input, and its output
    # crosses to its loads in a cycle of its own, so its loads pull at their
    # own places and not at the register's.
    for name in logic["added"]:
        for node in wire_pins.get(("q", db_name(name)), []) + wire_pins.get(("q", name), []):
            if not anchors.get(node):
                edges[node].add(("register", name))
    for net, members in wire_pins.items():
        for a in members:
            for b in members:
                if a != b:
                    edges[a].add(b)
    assigned = assign_spares(nodes, edges, anchors, spares)
    buffer_long_nets(args, logic, cells, input_refs, assigned, spares, wire_pins)
    connect_patch(args, logic, cells, reference, endpoint_sources, assigned, spares)
    return 0


def buffer_long_nets(args, logic, cells, input_refs, assigned, spares, wire_pins):
    # A new net whose loads lie farther than the buffer reach from its driver
    # takes a chain of spare buffers, one about every reach along the way.
    reach = args.buffer_reach
    used = {s["name"] for s in assigned.values()}
    free = [s for s in spares if s["free"] and s["master"] == args.buffer and s["name"] not in used]
    port_of_register = {}
    for port, ref in input_refs.items():
        if ref[0] == "pin" and ("register", ref[1].replace("\\", "")) in assigned:
            port_of_register[("register", ref[1].replace("\\", ""))] = port
    drivers = {}
    for node, port in port_of_register.items():
        drivers[port] = node
    for cell in cells:
        for pin in cell["outputs"]:
            drivers[cell["pins"][pin]] = ("gate", cell["name"])
    position = {node: (s["x"], s["y"]) for node, s in assigned.items()}
    count = 0
    for net, driver in sorted(drivers.items()):
        if driver not in position:
            continue
        loads = [(cell, pin) for cell in cells for pin, n in cell["pins"].items()
                 if n == net and pin not in cell["outputs"] and ("gate", cell["name"]) in position]
        start = position[driver]
        far = [(c, p) for c, p in loads if abs(position[("gate", c["name"])][0] - start[0]) +
               abs(position[("gate", c["name"])][1] - start[1]) > reach]
        if not far:
            continue
        end = (sum(position[("gate", c["name"])][0] for c, _ in far) / len(far),
               sum(position[("gate", c["name"])][1] for c, _ in far) / len(far))
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        stages = max(1, int(length // reach))
        source = net
        for stage in range(1, stages + 1):
            point = (start[0] + (end[0] - start[0]) * stage / (stages + 1),
                     start[1] + (end[1] - start[1]) * stage / (stages + 1))
            if not free:
                raise flowlib.FlowError(f"no free {args.buffer} left for the long net {net}")
            spare = min(free, key=lambda s: abs(s["x"] - point[0]) + abs(s["y"] - point[1]))
            free.remove(spare)
            name = f"eco_buffer_{count}"
            count += 1
            output = f"eco_buffer_net_{count}"
            cells.append({"name": name, "master": args.buffer, "pins": {"A": source, "Y": output},
                          "outputs": ["Y"]})
            assigned[("gate", name)] = spare
            source = output
        for cell, pin in far:
            cell["pins"][pin] = source
        print(f"eco: net {net} runs {length:.0f} um to {len(far)} loads and takes {stages} spare buffers")


def connect_patch(args, logic, cells, reference, endpoint_sources, assigned, spares):
    # Connections in the routed base
    spare_of = {node: spare["name"] for node, spare in assigned.items()}
    register_spare = {db_name(node[1]): spare_of[node] for node in assigned if node[0] == "register"}
    net_names = {}
    # A changed cut net keeps its name and its loads, and takes a spare as driver.
    for key, source in endpoint_sources.items():
        if key[0] == "boundary" and source[0] == "wire":
            net_names[source[1]] = key[1]

    def base_ref(source):
        if source[0] == "wire":
            return ("net", net_names.setdefault(source[1], f"eco_net_{len(net_names)}"))
        ref = source[1]
        if ref[0] == "pin" and ref[1] in register_spare:
            return ("pin", register_spare[ref[1]], ref[2])
        return tuple(ref)

    connections = []
    for cell in cells:
        spare = spare_of[("gate", cell["name"])]
        for pin, net in sorted(cell["pins"].items()):
            if net is None:
                continue
            connections.append((spare, pin, base_ref(reference(net))))
    end_connections = []
    for key, source in endpoint_sources.items():
        kind, owner, pin = key
        if kind == "port":
            raise flowlib.FlowError(f"output port {owner} changes; the ports keep their drivers")
        if kind == "boundary":
            end_connections.append((db_name(owner), "-", base_ref(source)))
            continue
        target = register_spare.get(db_name(owner), db_name(owner))
        end_connections.append((target, pin, base_ref(source)))
    check_mapped(logic, cells, reference, endpoint_sources, register_spare)
    write_spare_patch(args, logic, assigned, connections, end_connections, net_names, spares)


def check_mapped(logic, cells, reference, endpoint_sources, register_spare):
    # The mapped gates must give every end point the patched netlist's
    # function over the patterns, as the copied cells did.
    functions = logic["functions"]
    width = logic["patch"].width
    mask = (1 << width) - 1
    routed = logic["routed"]
    routed_pins = {}
    for name, cell in routed.cells.items():
        for pin, net in cell["pins"].items():
            routed_pins[(db_name(name), pin)] = net
    drivers = {}
    for cell in cells:
        for pin in cell["outputs"]:
            drivers[cell["pins"][pin]] = cell
    values = {}

    def value(source):
        if source[0] == "ref":
            ref = source[1]
            if ref[0] == "base":
                return logic["patch"].base_values[ref[1]]
            if ref[0] == "port":
                return logic["routed_values"][ref[1]]
            if (ref[1], ref[2]) in routed_pins and ref[1] not in register_spare:
                return logic["routed_values"][routed_pins[(ref[1], ref[2])]]
            return logic["leaves"][("leaf", ref[1].replace("\\", ""), ref[2])]
        net = source[1]
        if net in values:
            return values[net]
        cell = drivers[net]
        pin = next(p for p in cell["outputs"] if cell["pins"][p] == net)
        names, code = functions[cell["master"]][pin]
        scope = {"M": mask}
        for input_name in names:
            scope[input_name] = value(reference(cell["pins"][input_name]))
        values[net] = eval(code, {}, scope) & mask
        return values[net]

    wrong = [key for key, source in endpoint_sources.items()
             if value(source) != logic["new_values"][logic["new_points"][key][1]]]
    if wrong:
        raise flowlib.FlowError(f"{len(wrong)} end points of the mapped patch compute the wrong function: "
                                + " ".join(" ".join(k) for k in wrong[:4]))
    print(f"eco: {len(endpoint_sources)} end points of the mapped patch compute the patched netlist's functions")


def write_spare_patch(args, logic, assigned, connections, end_connections, net_names, spares):
    masters = {spare["name"]: spare["master"] for spare in assigned.values()}
    used = sorted(masters, key=flowlib.natural_key)
    lines = ["# Patch of the routed base onto its spare cells, generated by flow/eco.py", ""]
    lines.append("set eco_spares {")
    lines += [f"  {{{tcl_word(name)} {masters[name]}}}" for name in used]
    lines.append("}")
    lines.append("")
    lines.append("set eco_connections {")
    lines += [f"  {{{tcl_word(name)} {pin} {tcl_ref(ref)}}}" for name, pin, ref in connections]
    lines.append("}")
    lines.append("")
    lines.append("set eco_end_points {")
    lines += [f"  {{{tcl_word(name)} {pin} {tcl_ref(ref)}}}" for name, pin, ref in end_connections]
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    by_name = {spare["name"]: spare for spare in spares}
    for name, master in masters.items():
        by_name.setdefault(name, {"master": master, "cluster": None, "x": 0.0, "y": 0.0})
    record = {
        "scope": args.scope.split(),
        "counts": {
            "end_points_changed": len(logic["changed"]),
            "registers_added": len(logic["added"]),
            "restructured_kept": logic["restructured"],
            "unproven_outside": len(logic["unproven"]),
            "cells_copied": len(logic["patch"].cells),
            "spares_used": len(used),
            "nets_reused": logic["patch"].reused,
            "nets_new": len(net_names),
        },
        "spares_used": [{"name": n, "master": by_name[n]["master"], "cluster": by_name[n]["cluster"],
                         "x": round(by_name[n]["x"], 3), "y": round(by_name[n]["y"], 3),
                         "role": next((k[1] if k[0] == "gate" else k[1]) for k, s in assigned.items()
                                      if s["name"] == n)} for n in used],
        "registers": {k[1]: s["name"] for k, s in assigned.items() if k[0] == "register"},
        "end_points": [f"{name}/{pin}" for name, pin, _ in end_connections],
        "unproven": [" ".join(k) for k in logic["unproven"]],
        "kept_wires": sorted(logic["patch"].dirty),
    }
    Path(args.json).write_text(json.dumps(record, indent=1) + "\n")
    for key, value in record["counts"].items():
        print(f"eco: {key:22s} {value}")


# ------------------------------------------------------------------
# Report of the routed change
# ------------------------------------------------------------------

VIA_LAYER = re.compile(r"^VIA(\d)(\d)")


def net_blocks(path, section):
    # Each net of a section as its text, spaces folded
    text = Path(path).read_text()
    body = flowlib.section_text(text, section, path)
    blocks = {}
    for entry in flowlib.statements(body):
        head = re.match(r"-\s+(\S+)", entry)
        blocks[head.group(1)] = entry
    return blocks


def wire_layers(entry):
    # Metal length by layer, in DEF units, and the via layers of a net's routing
    lengths = Counter()
    vias = Counter()
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return lengths, vias
    for part in re.split(r"\bNEW\b", routing[1]):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
        last = None
        for x, y in points:
            x = last[0] if x == "*" and last else x
            y = last[1] if y == "*" and last else y
            point = (int(x), int(y))
            if last is not None:
                lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        lengths[layer] += 0
        for word in words[1:]:
            match = VIA_LAYER.match(word)
            if match:
                vias[f"V{min(int(match.group(1)), int(match.group(2)))}"] += 1
    return lengths, vias


def def_net_layers(path):
    # The metal and via layers of every routed net of a layout
    result = {}
    for name, entry in net_blocks(path, "NETS").items():
        lengths, vias = wire_layers(entry)
        result[name.replace("\\", "")] = set(lengths) | set(vias)
    return result


def write_report(args):
    before = read_components(args.before)
    after = read_components(args.after)
    dbu = def_units(args.after)
    held = set(args.held.split())
    touched = set(Path(args.touched).read_text().split())
    patch = json.loads(Path(args.patch).read_text())
    failures = []

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(n for n in set(before) & set(after) if before[n]["master"] != after[n]["master"])
    moved = sorted(n for n in set(before) & set(after)
                   if (before[n]["x"], before[n]["y"], before[n]["orient"], before[n]["status"]) !=
                   (after[n]["x"], after[n]["y"], after[n]["orient"], after[n]["status"]))
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} cells {label}: " + " ".join(names[:4]))

    nets_before = net_blocks(args.before, "NETS")
    nets_after = net_blocks(args.after, "NETS")
    changed = sorted(n for n in set(nets_before) | set(nets_after) if nets_before.get(n) != nets_after.get(n))
    stray = [n for n in changed if n.replace("\\", "") not in {t.replace("\\", "") for t in touched}]
    if stray:
        failures.append(f"{len(stray)} nets changed that the change did not touch: " + " ".join(stray[:4]))
    special_before = net_blocks(args.before, "SPECIALNETS")
    special_after = net_blocks(args.after, "SPECIALNETS")
    if special_before != special_after:
        failures.append("the special nets (power grid) changed: " +
                        " ".join(n for n in special_before if special_before.get(n) != special_after.get(n))[:200])

    lines = ["ECO routing report", ""]
    lines.append(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    lines.append(f"nets touched {len(touched)}, nets whose routing changed {len(changed)}, "
                 f"special nets unchanged: {'yes' if special_before == special_after else 'no'}")
    lines.append("")
    lines.append(f"{'net':<48} {'before um':>10} {'after um':>10}  layers after")
    nets_record = []
    for name in changed:
        old_lengths, old_vias = wire_layers(nets_before.get(name, ""))
        new_lengths, new_vias = wire_layers(nets_after.get(name, ""))
        layers = sorted(set(new_lengths) | set(new_vias) | set(old_lengths) | set(old_vias))
        on_held = sorted(set(layers) & held)
        if on_held:
            failures.append(f"net {name} has wires on the held layers {' '.join(on_held)}")
        total_old = sum(old_lengths.values()) / dbu
        total_new = sum(new_lengths.values()) / dbu
        used = " ".join(f"{l} {new_lengths[l] / dbu:.1f}" for l in sorted(new_lengths)) + \
            ("  " + " ".join(f"{v} {new_vias[v]}" for v in sorted(new_vias)) if new_vias else "")
        lines.append(f"{name[:48]:<48} {total_old:>10.1f} {total_new:>10.1f}  {used}")
        nets_record.append({"net": name, "before_um": round(total_old, 2), "after_um": round(total_new, 2),
                            "layers": {l: round(new_lengths[l] / dbu, 2) for l in new_lengths},
                            "vias": dict(new_vias)})
    lines.append("")
    lines.append("Spares used")
    for spare in patch["spares_used"]:
        lines.append(f"  {spare['name']:<24} {spare['master']:<22} ({spare['x']:.2f}, {spare['y']:.2f})  "
                     f"{spare['role']}")
    lines.append("")
    lines += [f"FAIL  {f}" for f in failures] or ["PASS  no cell added, removed, moved or resized; only touched "
                                                  "nets rerouted, none on a held layer; power grid unchanged"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    record = {"cells_added": len(added), "cells_removed": len(removed), "cells_resized": len(resized),
              "cells_moved": len(moved), "nets_touched": len(touched), "nets_rerouted": len(changed),
              "nets": nets_record, "failures": failures}
    Path(args.json).write_text(json.dumps(record, indent=1) + "\n")
    print("\n".join(lines[-max(1, len(failures)):]))
    return 1 if failures else 0


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Functional change mapped onto the spare cells")
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("map")
    patch.add_argument("--old", required=True, help="the base's synthesized netlist")
    patch.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    patch.add_argument("--routed", required=True, help="the base's routed netlist")
    patch.add_argument("--old-units", help="the base's netlist with its kept modules")
    patch.add_argument("--new-units", help="the patched netlist with its kept modules")
    patch.add_argument("--def", dest="def_file", help="the base's routed layout; without it the patch is only mapped")
    patch.add_argument("--plan", required=True, help="the spare plan of the base")
    patch.add_argument("--lef", nargs="+", required=True)
    patch.add_argument("--liberty", nargs="+", required=True)
    patch.add_argument("--spare-types", required=True)
    patch.add_argument("--flop", required=True)
    patch.add_argument("--tie", required=True)
    patch.add_argument("--clock-root", required=True)
    patch.add_argument("--map-command", required=True, help="maps {input} onto the spare types into {output}")
    patch.add_argument("--patterns", type=int, default=16384)
    patch.add_argument("--buffer", default="BUFx4_ASAP7_75t_L", help="the spare buffer for long nets")
    patch.add_argument("--buffer-reach", type=float, default=60.0, help="um of a new net between buffers")
    patch.add_argument("--reuse", choices=["structure", "function"], default="structure")
    patch.add_argument("--scope", required=True)
    patch.add_argument("--held", default="", help="layers that the change may not route on")
    patch.add_argument("--keep-wires", action="store_true",
                       help="nets on held layers keep their wires, and the router adds to them")
    patch.add_argument("--work", required=True)
    patch.add_argument("--tcl", required=True)
    patch.add_argument("--json", required=True)
    report = commands.add_parser("report")
    report.add_argument("--before", required=True, help="the base's routed layout")
    report.add_argument("--after", required=True, help="the ECO's routed layout")
    report.add_argument("--patch", required=True)
    report.add_argument("--touched", required=True, help="the nets that the edit touched")
    report.add_argument("--held", required=True, help="the layers that the change must not use")
    report.add_argument("--out", required=True)
    report.add_argument("--json", required=True)
    args = parser.parse_args()
    try:
        if args.command == "map":
            return map_patch(args)
        return write_report(args)
    except flowlib.FlowError as error:
        print(f"eco: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
