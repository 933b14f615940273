#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco.py  Functional patch, scan chains and figures of the ECO
# ------------------------------------------------------------------

import argparse
import gzip
import json
import random
import re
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


def simulate(netlist, functions, leaves, width, generator):
    # Value of every net over random patterns, leaves drawn once for both netlists
    mask = (1 << width) - 1
    values = {}

    def leaf_value(key):
        if key not in leaves:
            leaves[key] = generator.getrandbits(width)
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

    def of_netlist(self, netlist):
        result = {}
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
    def __init__(self, routed, new, routed_sigs, new_sigs, routed_values, new_values, width, components, by_function):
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
            self.existing.setdefault(routed_sigs[net], ref)
            if informative(value, width):
                self.functional.setdefault(value, ref)
        self.built_values = {}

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
            self.built[sig] = ("pin", db_name(name), pin)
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


def compute_patch(args):
    views = read_pins(args.lef)
    old = Netlist(args.old, views)
    new = Netlist(args.new, views)
    components = read_components(args.def_file) if args.def_file else None
    exclusions = flowlib.scan_exclusions({"rtl": args.rtl})
    scope = args.scope.split()
    print(f"eco: {len(old.cells)} cells in the old netlist, {len(new.cells)} in the new one")

    signatures = Signatures()
    old_sigs = signatures.of_netlist(old)
    new_sigs = signatures.of_netlist(new)
    functions = read_functions(args.liberty)
    leaves = {}
    generator = random.Random(1)
    old_values = simulate(old, functions, leaves, args.patterns, generator)
    new_values = simulate(new, functions, leaves, args.patterns, generator)
    routed = Netlist(args.routed, views)
    if components is None:
        # Without a layout every cell of the netlist that is patched may be reused
        components = {db_name(name): {} for name in routed.cells}
    routed_sigs = signatures.of_netlist(routed)
    routed_values = simulate(routed, functions, leaves, args.patterns, generator)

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

    # Registers by name; a register that changes its kind is removed and added.
    old_registers = {n for n, c in old.cells.items() if c["kind"] == "register"}
    new_registers = {n for n, c in new.cells.items() if c["kind"] == "register"}
    added = sorted(new_registers - old_registers, key=flowlib.natural_key)
    removed = sorted(old_registers - new_registers, key=flowlib.natural_key)
    for name in sorted(old_registers & new_registers):
        if family(old.cells[name]["master"]) != family(new.cells[name]["master"]):
            raise flowlib.FlowError(f"register {name} changes from {old.cells[name]['master']} "
                                    f"to {new.cells[name]['master']}")
    old_gates = {n for n, c in old.cells.items() if c["kind"] == "gate"}
    added_gates = sorted(n for n, c in new.cells.items() if c["kind"] == "gate" and n not in new_gate_names)
    mapped_gates = set(new_gate_names.values())
    removed_gates = sorted(n for n in old_gates if n not in mapped_gates)
    if added_gates or removed_gates:
        raise flowlib.FlowError(f"clock gates added {added_gates} or removed {removed_gates}: "
                                "the stage builds no clock tree")
    for kind in ("macro",):
        if {n for n, c in old.cells.items() if c["kind"] == kind} != {n for n, c in new.cells.items() if c["kind"] == kind}:
            raise flowlib.FlowError("the macros differ between the netlists")
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        raise flowlib.FlowError("the ports differ between the netlists")

    # An end point is changed when its cone differs in structure and, over the
    # random patterns, in function. Synthesis restructures units whose source
    # is untouched, and the logic in place is kept wherever it computes the same.
    changed = []
    restructured = 0
    unproven = []
    for key, (name, net) in new_points.items():
        if key not in old_points:
            if key[0] != "register" or key[1] not in added:
                raise flowlib.FlowError(f"end point {key} is new but its cell is not")
            continue
        old_net = old_points[key][1]
        if old_sigs[old_net] == new_sigs[net]:
            continue
        same = old_values[old_net] == new_values[net]
        inside = key[0] != "port" and unit(key[1], scope) is not None
        if same and informative(new_values[net], args.patterns):
            restructured += 1
        elif same and not inside:
            unproven.append(key)
        else:
            changed.append(key)
    dropped = [key for key in old_points if key not in new_points and key[1] not in removed]
    if dropped:
        raise flowlib.FlowError(f"end points lost without their register: {dropped[:5]}")
    by_unit = Counter((k[1].split(".")[0] if k[0] != "port" else "ports") for k in changed)
    print("eco: changed end points by unit: " + " ".join(f"{u} {n}" for u, n in sorted(by_unit.items())))
    for key in unproven:
        print(f"eco: outside the scope, equal on every pattern but nearly constant: {' '.join(key)}")

    # Clock sources of the registers that stay, and of the new ones
    reclocked = []
    clocks = {}
    for name in sorted(new_registers, key=flowlib.natural_key):
        source = gate_map.get(new_sources.get(name))
        if source is None:
            raise flowlib.FlowError(f"register {name} has no clock source in the old netlist")
        if name in old_registers and old_sources.get(name) != source:
            reclocked.append(name)
        if name in added or name in reclocked:
            clocks[name] = source

    # Every change must lie in the scope.
    outside = [key for key in changed if key[0] == "port" or unit(key[1], scope) is None]
    outside += [("register", n, "") for n in added + removed if unit(n, scope) is None]
    if outside:
        for key in outside[:20]:
            print(f"eco: change outside the scope {' '.join(scope)}: {key[0]} {key[1]} {key[2]}", file=sys.stderr)
        raise flowlib.FlowError(f"{len(outside)} changes lie outside the scope")

    # Cones of the changed and added end points
    patch = Patch(routed, new, routed_sigs, new_sigs, routed_values, new_values, args.patterns, components,
                  args.reuse == "function")
    endpoints = []
    for key in sorted(changed + [k for k in new_points if k[1] in added], key=lambda k: flowlib.natural_key(" ".join(k))):
        name, net = new_points[key]
        endpoints.append((key, patch.reference(net)))

    check_patch(patch, endpoints, routed, routed_values, new_values, new_points, functions, leaves, args.patterns)

    # New registers become scan flops where the flow would swap them, unless
    # the patch is for a netlist before scan.
    registers = []
    for name in added:
        master = new.cells[name]["master"]
        twin = flowlib.scan_twin(master)
        scanned = twin is not None and not flowlib.is_excluded(name, exclusions)
        if twin is None and not flowlib.is_excluded(name, exclusions):
            raise flowlib.FlowError(f"new register {name} ({master}) has no scan twin")
        scanned = scanned and not args.before_scan
        registers.append({"name": db_name(name), "master": twin if scanned else master, "scan": scanned,
                          "unit": unit(name, scope)})

    counts = {
        "end_points_old": len(old_points), "end_points_new": len(new_points), "changed": len(changed),
        "restructured_kept": restructured,
        "unproven_outside": len(unproven),
        "registers_added": len(added), "registers_removed": len(removed), "registers_reclocked": len(reclocked),
        "cells_copied": sum(1 for c in patch.cells if not c["master"].startswith("TIE")),
        "ties_added": sum(1 for c in patch.cells if c["master"].startswith("TIE")),
        "nets_reused": patch.reused,
    }
    by_kind = Counter(k[0] for k in changed)
    for kind, count in sorted(by_kind.items()):
        counts[f"changed_{kind}"] = count
    write_patch(args, patch, endpoints, registers, removed, clocks, counts, scope)
    for key, value in counts.items():
        print(f"eco: {key:22s} {value}")
    return 0


def endpoint_ref(key):
    kind, owner, pin = key
    if kind == "port":
        return ["port", owner]
    return ["pin", db_name(owner), pin]


def write_patch(args, patch, endpoints, registers, removed, clocks, counts, scope):
    lines = ["# Functional patch of the routed database", ""]
    lines.append("set eco_removed {")
    lines += [f"  {tcl_word(db_name(n))}" for n in removed]
    lines.append("}")
    lines.append("")
    lines.append("set eco_registers {")
    lines += [f"  {{{tcl_word(r['name'])} {r['master']}}}" for r in registers]
    lines.append("}")
    lines.append("")
    lines.append("set eco_cells {")
    lines += [f"  {{{tcl_word(c['name'])} {c['master']}}}" for c in patch.cells]
    lines.append("}")
    lines.append("")
    lines.append("set eco_connections {")
    lines += [f"  {{{tcl_word(name)} {pin} {tcl_ref(ref)}}}" for name, pin, ref in patch.connections]
    lines.append("}")
    lines.append("")
    lines.append("set eco_end_points {")
    lines += [f"  {{{tcl_ref(endpoint_ref(key))} {tcl_ref(ref)}}}" for key, ref in endpoints]
    lines.append("}")
    lines.append("")
    lines.append("set eco_clocks {")
    lines += [f"  {{{tcl_word(db_name(n))} {tcl_word(db_name(s[0]))} {s[1]}}}" for n, s in sorted(clocks.items())]
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    record = {
        "scope": scope,
        "counts": counts,
        "registers_added": registers,
        "registers_removed": [db_name(n) for n in removed],
        "cells_added": [c["name"] for c in patch.cells],
        "end_points_changed": [" ".join(k).strip() for k, _ in endpoints
                               if db_name(k[1]) not in {r["name"] for r in registers}],
        "clocks": {db_name(n): db_name(s[0]) + "/" + s[1] for n, s in clocks.items()},
    }
    Path(args.json).write_text(json.dumps(record, indent=1) + "\n")


# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

def write_chains(args):
    settings = flowlib.read_settings(args.settings)
    count = int(settings["SCAN_CHAINS"])
    fanout = int(settings["SCAN_ENABLE_FANOUT"])
    record = json.loads(Path(args.chains).read_text())
    patch = json.loads(Path(args.patch).read_text())
    components = read_components(args.def_file)
    dbu = def_units(args.def_file)

    def position(name):
        component = components.get(name)
        if component is None or component["x"] is None:
            raise flowlib.FlowError(f"{args.def_file}: scan flop {name} is not placed")
        return (component["x"] / dbu, component["y"] / dbu)

    # One order through all chains, as the chains were cut from it
    order = [f["name"] for chain in record["chains"] for f in chain["flops"]]
    before = [chain["length"] for chain in record["chains"]]
    if len(record["chains"]) != count:
        raise flowlib.FlowError(f"{args.chains}: {len(record['chains'])} chains, the settings give {count}")
    removed = set(patch["registers_removed"])
    order = [name for name in order if name not in removed]
    new_flops = [r["name"] for r in patch["registers_added"] if r["scan"]]

    # Each new flop follows the nearest flop of the order, and flops that
    # follow one flop are walked nearest first.
    grid = defaultdict(list)
    cell = 20.0
    for index, name in enumerate(order):
        x, y = position(name)
        grid[(int(x // cell), int(y // cell))].append((x, y, name))
    followers = defaultdict(list)
    for name in new_flops:
        x, y = position(name)
        best = None
        reach = 0
        while best is None or reach <= 2:
            gx, gy = int(x // cell), int(y // cell)
            for i in range(gx - reach, gx + reach + 1):
                for j in range(gy - reach, gy + reach + 1):
                    for ox, oy, other in grid.get((i, j), ()):
                        distance = abs(ox - x) + abs(oy - y)
                        if best is None or distance < best[0]:
                            best = (distance, other)
            reach += 1
            if reach > 200:
                raise flowlib.FlowError("no scan flop near the new flops")
        followers[best[1]].append(name)
    merged = []
    for name in order:
        merged.append(name)
        group = followers.get(name, [])
        current = position(name)
        while group:
            group.sort(key=lambda n: abs(position(n)[0] - current[0]) + abs(position(n)[1] - current[1]))
            next_name = group.pop(0)
            merged.append(next_name)
            current = position(next_name)
    if len(merged) != len(order) + len(new_flops):
        raise flowlib.FlowError("new flops were lost from the order")

    chains = split_even(merged, count)
    lines = ["# Scan chains of the ECO, the new flops inserted by location", "", "set scan_chains {"]
    for index, chain in enumerate(chains):
        names = " ".join(tcl_word(name) for name in chain)
        lines.append(f"  {{scan_in[{index}] scan_out[{index}] {{{names}}}}}")
    lines.append("}")
    lines.append("set scan_enable_fanout " + str(fanout))
    lines.append("set scan_enable_buffer " + settings["SCAN_ENABLE_BUFFER"])
    lines.append("set scan_new_flops {" + " ".join(tcl_word(n) for n in new_flops) + "}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    result = {"chains": []}
    for index, chain in enumerate(chains):
        result["chains"].append({
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": len(chain),
            "scan_out_inverted": len(chain) % 2 == 1,
            "flops": [{"name": name, "inverted": position_index % 2 == 1} for position_index, name in enumerate(chain)],
        })
    result["enable_buffers"] = record.get("enable_buffers")
    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    after = [len(c) for c in chains]
    print(f"scan: {len(new_flops)} flops added, {len(removed)} removed")
    print(f"scan: chain lengths before {' '.join(map(str, before))}")
    print(f"scan: chain lengths after  {' '.join(map(str, after))}")
    return 0


def split_even(items, count):
    base, extra = divmod(len(items), count)
    parts = []
    start = 0
    for index in range(count):
        size = base + (1 if index < extra else 0)
        parts.append(items[start:start + size])
        start += size
    return parts


# ------------------------------------------------------------------
# Figures and exceptions
# ------------------------------------------------------------------

def write_report(args):
    before = read_components(args.before)
    after = read_components(args.after)
    patch = json.loads(Path(args.patch).read_text())
    fill = set(args.fill_cells.split())

    def cells(components):
        return {n: c for n, c in components.items() if c["master"] not in fill}

    start, end = cells(before), cells(after)
    added = sorted(set(end) - set(start), key=flowlib.natural_key)
    removed = sorted(set(start) - set(end), key=flowlib.natural_key)
    resized = sorted((n for n in set(start) & set(end) if start[n]["master"] != end[n]["master"]),
                     key=flowlib.natural_key)
    moved = sorted((n for n in set(start) & set(end)
                    if (start[n]["x"], start[n]["y"], start[n]["orient"]) != (end[n]["x"], end[n]["y"], end[n]["orient"])),
                   key=flowlib.natural_key)
    new_registers = {r["name"] for r in patch["registers_added"]}
    patch_cells = set(patch["cells_added"])

    # Nets routed anew, new ones included, and nets of the release whose
    # wires were destroyed, from the stages' own logs
    routed_anew = None
    rerouted = 0
    for log in (args.repair_log, args.route_log):
        for line in Path(log).read_text().splitlines():
            match = re.search(r"eco: wires of (\d+) nets destroyed(, (\d+) of them in this stage| ahead)", line)
            if match and match.group(3) is not None:
                routed_anew = int(match.group(1))
                rerouted += int(match.group(3))
            elif match:
                rerouted += int(match.group(1))
    drc = None
    if args.drc:
        text = Path(args.drc).read_text() if Path(args.drc).is_file() else None
        if text is not None:
            drc = len(re.findall(r"^\s*violation type", text, re.M | re.I))

    lines = ["ECO figures against the routed release", ""]
    rows = [
        ("cells added", len(added)),
        ("  new registers", sum(1 for n in added if n in new_registers)),
        ("  copied logic and ties", sum(1 for n in added if n in patch_cells)),
        ("  buffers and others", sum(1 for n in added if n not in new_registers and n not in patch_cells)),
        ("cells removed", len(removed)),
        ("cells resized", len(resized)),
        ("cells moved", len(moved)),
        ("nets routed anew", "unknown" if routed_anew is None else routed_anew),
        ("  nets of the release rerouted", rerouted),
        ("router DRC violations", "unknown" if drc is None else drc),
    ]
    for key, value in patch["counts"].items():
        rows.append((f"patch {key.replace('_', ' ')}", value))
    for label, value in rows:
        lines.append(f"{label:34s} {value}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Exceptions for the frozen comparison, grouped by class
    groups = [
        ("registers added by the new RTL", [n for n in added if n in new_registers]),
        ("logic copied from the new netlist and its ties", [n for n in added if n in patch_cells]),
        ("clock buffers added for the new flops", [n for n in added if n.startswith("eco_clock_")]),
        ("buffers added by repair and the scan enable", [n for n in added if n not in new_registers and n not in patch_cells
                                                         and not n.startswith("eco_clock_")]),
        ("cells removed: registers dropped by the new RTL and logic left driving nothing", removed),
        ("cells resized by repair", resized),
        ("cells moved", moved),
    ]
    text = []
    for reason, names in groups:
        text.append(f"# {reason} ({len(names)})")
        text += names
        text.append("")
    Path(args.exceptions).write_text("\n".join(text))
    if moved and args.strict:
        print(f"eco: {len(moved)} cells of the release moved", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Functional ECO on the routed release")
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("patch")
    patch.add_argument("--old", required=True)
    patch.add_argument("--new", required=True)
    patch.add_argument("--routed", required=True)
    patch.add_argument("--def", dest="def_file", help="layout of the netlist that is patched, if any")
    patch.add_argument("--before-scan", action="store_true", help="keep new registers as synthesis mapped them")
    patch.add_argument("--lef", nargs="+", required=True)
    patch.add_argument("--rtl", required=True)
    patch.add_argument("--liberty", nargs="+", required=True)
    patch.add_argument("--patterns", type=int, default=16384)
    patch.add_argument("--reuse", choices=["structure", "function"], default="structure")
    patch.add_argument("--scope", default="u_analysis")
    patch.add_argument("--tcl", required=True)
    patch.add_argument("--json", required=True)
    scan = commands.add_parser("scan")
    scan.add_argument("--def", dest="def_file", required=True)
    scan.add_argument("--chains", required=True)
    scan.add_argument("--patch", required=True)
    scan.add_argument("--settings", required=True)
    scan.add_argument("--tcl", required=True)
    scan.add_argument("--json", required=True)
    report = commands.add_parser("report")
    report.add_argument("--before", required=True)
    report.add_argument("--after", required=True)
    report.add_argument("--patch", required=True)
    report.add_argument("--fill-cells", required=True)
    report.add_argument("--repair-log", required=True)
    report.add_argument("--route-log", required=True)
    report.add_argument("--drc")
    report.add_argument("--strict", action="store_true")
    report.add_argument("--out", required=True)
    report.add_argument("--exceptions", required=True)
    args = parser.parse_args()
    try:
        if args.command == "patch":
            return compute_patch(args)
        if args.command == "scan":
            return write_chains(args)
        return write_report(args)
    except flowlib.FlowError as error:
        print(f"eco: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
