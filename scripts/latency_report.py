#!/usr/bin/env python3
# ------------------------------------------------------------------
# latency_report.py  Register stages of the port paths and LMS loop
# ------------------------------------------------------------------

import argparse
import collections
import gzip
import heapq
import re
import sys
import textwrap
from pathlib import Path

PORT_LIMIT = 40
LOOP_LIMIT = 8
SEARCH_DEPTH = 2 * LOOP_LIMIT

MAIN_DELAY = r"u_main_delay\..*"
INCREMENT = r"u_lms\.u_update\..*\.u_increment\.increment_[iq]_n\[\d+\]\$.*"
RESIDUAL = r"u_lms\.u_update\.r_[iq]\[\d+\]\$.*"
SECOND_SLOT = r"u_packet\.u_status_fifo\.g_entry\[1\]\.word\[\d+\].*"
# A delay line written in turn holds a word in one entry for as many advances as it
# has entries, so an entry counts that many stages.
LINE_ENTRY = r"(.+_line)\.g_entry\[(\d+)\]\..+"

# Shift paths are no data paths, so the scan pins of the flops are left out.
SCAN_PINS = {"SI", "SE"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
LIBERTY = re.compile(r"^\s*(cell|pin|bus|ff|latch|memory)\s*\(\s*\"?([^\")]*)\"?\s*\)"
                     r"|^\s*(direction|clock|clock_gating_integrated_cell)\s*:\s*\"?(\w+)", re.M)


class ReportError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "kind": "logic"})
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = name.split("[")[0]
            elif group in ("ff", "latch") and cell["kind"] == "logic":
                cell["kind"] = "flop"
            elif group == "memory":
                cell["kind"] = "macro"
            elif attribute == "clock_gating_integrated_cell":
                cell["kind"] = "clock gate"
            elif attribute == "direction" and pin:
                cell["pins"].setdefault(pin, value)
            elif attribute == "clock" and value == "true" and pin:
                cell["clocks"].add(pin)
    if not cells:
        raise ReportError("no cell in the Liberty files")
    return cells


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []

    def bits(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in "{,}":
                continue
            if token[0].isdigit():
                bits += [None] * (int(token.split("'")[0]) if "'" in token else 32)
                continue
            if not NAME.fullmatch(token):
                raise ReportError(f"unexpected {token!r} in {' '.join(tokens[:8])}")
            if position < len(tokens) and tokens[position] == "[":
                close = tokens.index("]", position)
                select = tokens[position + 1:close]
                high, low = int(select[0]), int(select[-1])
                position = close + 1
            elif token in self.ranges:
                high, low = self.ranges[token]
            else:
                bits.append(token)
                continue
            step = -1 if high >= low else 1
            bits += [f"{token}[{index}]" for index in range(high, low + step, step)]
        return bits


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", Path(path).read_text(), flags=re.S)
    netlist = Netlist()
    statement = []
    modules = 0
    for token in TOKEN.findall(text):
        if token == "endmodule":
            modules += 1
        elif token == ";":
            read_statement(netlist, statement)
            statement = []
        else:
            statement.append(token)
    if statement or modules != 1:
        raise ReportError(f"{path}: {modules} modules and {len(statement)} tokens left over, one flat module expected")
    return netlist


def read_statement(netlist, tokens):
    keyword = tokens[0]
    if keyword == "module":
        return
    if keyword in ("input", "output", "inout", "wire"):
        names = tokens[1:]
        if names[0] == "[":
            span = (int(names[1]), int(names[3]))
            names = names[5:]
            netlist.ranges.update((name, span) for name in names if name != ",")
        bits = netlist.bits(names)
        if keyword == "input":
            netlist.inputs += bits
        elif keyword == "output":
            netlist.outputs += bits
        return
    if keyword == "assign":
        equal = tokens.index("=")
        netlist.instances.append(("assign", "assign", {"Y": tokens[1:equal], "A": tokens[equal + 1:]}))
        return
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        raise ReportError(f"statement not understood: {' '.join(tokens[:12])}")

    pins = {}
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise ReportError(f"connection not understood in {tokens[1]}: {' '.join(tokens[position:position + 6])}")
        depth = 1
        end = position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        pins[tokens[position + 1]] = tokens[position + 3:end - 1]
        position = end
    netlist.instances.append((tokens[0], tokens[1].lstrip("\\"), pins))


# ------------------------------------------------------------------
# Register graph
# ------------------------------------------------------------------

class Graph:
    """Nets and register stages as nodes, so a path weighs its count of register stages"""

    def __init__(self):
        self.index = {}
        self.names = []
        self.weight = []
        self.macro = []
        self.successors = []
        self.predecessors = []

    def node(self, key, name=None, weight=0, macro=False):
        if key not in self.index:
            self.index[key] = len(self.names)
            self.names.append(name or key)
            self.weight.append(weight)
            self.macro.append(macro)
            self.successors.append([])
            self.predecessors.append([])
        return self.index[key]

    def connect(self, source, target):
        self.successors[source].append(target)
        self.predecessors[target].append(source)

    def registers(self, pattern):
        expression = re.compile(pattern)
        found = [n for n, name in enumerate(self.names) if self.weight[n] and expression.fullmatch(name)]
        if not found:
            raise ReportError(f"no register matches {pattern}")
        return found


def build_graph(netlist, cells):
    graph = Graph()
    counts = collections.Counter()
    for kind, name, pins in netlist.instances:
        if kind == "assign":
            for source, target in zip(netlist.bits(pins["A"]), netlist.bits(pins["Y"])):
                if source and target:
                    graph.connect(graph.node(source), graph.node(target))
            continue
        if not pins:
            counts["without pins"] += 1
            continue
        cell = cells.get(kind)
        if cell is None:
            raise ReportError(f"cell {kind} of {name} is in no Liberty file")
        unknown = set(pins) - set(cell["pins"])
        if unknown:
            raise ReportError(f"{name} ({kind}) connects pins {sorted(unknown)} that its Liberty cell lacks")
        counts[cell["kind"]] += 1
        if cell["kind"] == "clock gate":
            continue

        stage = cell["kind"] in ("flop", "macro")
        inputs, outputs = [], []
        for pin, expression in pins.items():
            if pin in cell["clocks"] or (stage and pin in SCAN_PINS):
                continue
            nets = [graph.node(n) for n in netlist.bits(expression) if n]
            (outputs if cell["pins"][pin] == "output" else inputs).extend(nets)
        if stage:
            register = graph.node("cell " + name, name, 1, cell["kind"] == "macro")
            for net in inputs:
                graph.connect(net, register)
            for net in outputs:
                graph.connect(register, net)
        else:
            for net in inputs:
                for output in outputs:
                    graph.connect(net, output)
    return graph, counts


def weigh_lines(graph, pattern):
    """Give each entry register of a delay line the line's count of entries as its weight"""
    expression = re.compile(pattern)
    entries = collections.defaultdict(set)
    members = collections.defaultdict(list)
    for node, name in enumerate(graph.names):
        match = expression.fullmatch(name.lstrip("\\")) if graph.weight[node] else None
        if match:
            entries[match.group(1)].add(int(match.group(2)))
            members[match.group(1)].append(node)
    for line, indices in entries.items():
        if indices != set(range(len(indices))):
            raise ReportError(f"the entries of {line} are not numbered 0 to {len(indices) - 1}")
        for node in members[line]:
            graph.weight[node] = len(indices)
    return {line: len(indices) for line, indices in sorted(entries.items())}


def fewest_stages(graph, sources, depth=SEARCH_DEPTH):
    """Fewest register stages from the sources to each node within the depth, sources not counted"""
    distance = {s: 0 for s in sources}
    queue = collections.deque(sources)
    while queue:
        node = queue.popleft()
        for successor in graph.successors[node]:
            step = distance[node] + graph.weight[successor]
            if step <= depth and step < distance.get(successor, step + 1):
                distance[successor] = step
                if graph.weight[successor]:
                    queue.append(successor)
                else:
                    queue.appendleft(successor)
    return distance


# ------------------------------------------------------------------
# Port to port
# ------------------------------------------------------------------

def reachable(sources, edges, allowed):
    seen = set(sources)
    stack = list(sources)
    while stack:
        for neighbour in edges[stack.pop()]:
            if neighbour in allowed and neighbour not in seen:
                seen.add(neighbour)
                stack.append(neighbour)
    return seen


def topological(graph, nodes):
    waiting = {n: sum(p in nodes for p in graph.predecessors[n]) for n in nodes}
    order = [n for n, count in waiting.items() if count == 0]
    for node in order:
        for successor in graph.successors[node]:
            if successor in waiting:
                waiting[successor] -= 1
                if waiting[successor] == 0:
                    order.append(successor)
    if len(order) < len(nodes):
        looped = [graph.names[n] for n in set(nodes) - set(order) if graph.weight[n]]
        raise ReportError(f"{len(looped)} registers between the ports lie on loops, such as {looped[:3]}")
    return order


def port_paths(graph, sources, targets, through):
    """Fewest and most stages over every path that crosses no macro, and over those through the named registers"""
    allowed = {n for n in range(len(graph.names)) if not graph.macro[n]}
    cone = reachable(sources, graph.successors, allowed) & reachable(targets, graph.predecessors, allowed)
    order = topological(graph, cone)

    # Stages up to and including a node, and after it
    before, after = {}, {}
    for node in order:
        counts = [before[p] for p in graph.predecessors[node] if p in cone] or [(0, 0)]
        weight = graph.weight[node]
        before[node] = (min(c[0] for c in counts) + weight, max(c[1] for c in counts) + weight)
    for node in reversed(order):
        counts = [(after[s][0] + graph.weight[s], after[s][1] + graph.weight[s])
                  for s in graph.successors[node] if s in cone] or [(0, 0)]
        after[node] = (min(c[0] for c in counts), max(c[1] for c in counts))

    ends = [before[t] for t in targets if t in cone]
    if len(ends) < len(targets):
        raise ReportError(f"{len(targets) - len(ends)} output bits are reached by no path without a macro")
    crossing = [n for n in through if n in cone]
    if not crossing:
        raise ReportError("no path between the ports crosses the main path delay")
    return {
        "all": (min(e[0] for e in ends), max(e[1] for e in ends)),
        "through": (min(before[n][0] + after[n][0] for n in crossing),
                    max(before[n][1] + after[n][1] for n in crossing)),
    }


# ------------------------------------------------------------------
# LMS loop
# ------------------------------------------------------------------

# The term products and the gradient products share one array, so an increment also reaches the
# shifted gradient in two stages. Only a loop through the residual is the update loop.
def update_loops(graph, increments, residuals):
    """For each increment register, its shortest loop, and its shortest loop through a residual register"""
    from_increment = {i: fewest_stages(graph, graph.successors[i]) for i in increments}
    from_residual = {r: fewest_stages(graph, graph.successors[r]) for r in residuals}
    loops = {}
    for increment in increments:
        through = [from_increment[increment][r] + from_residual[r][increment] for r in residuals
                   if r in from_increment[increment] and increment in from_residual[r]]
        if not through:
            raise ReportError(f"{graph.names[increment]} reaches no residual register and back "
                              f"within {SEARCH_DEPTH} stages")
        loops[increment] = (from_increment[increment].get(increment), min(through))
    return loops


# ------------------------------------------------------------------
# Readback
# ------------------------------------------------------------------

def fewest_after(graph, start):
    """Fewest register stages to each node, from registers already at the given counts"""
    distance = dict(start)
    heap = [(count, node) for node, count in start.items()]
    heapq.heapify(heap)
    while heap:
        count, node = heapq.heappop(heap)
        if count > distance[node]:
            continue
        for successor in graph.successors[node]:
            step = count + graph.weight[successor]
            if step < distance.get(successor, step + 1):
                distance[successor] = step
                heapq.heappush(heap, (step, successor))
    return distance


# A register read answers with its header and then the register's value, which enters
# the status FIFO in the slot behind the header. The FIFO holds words in place while
# m_sts_tready is low, so only the fewest stages are a latency.
def readback(graph, sources, targets, second_slot):
    """Fewest stages to the response header, and to the register word through the FIFO's second slot"""
    reached = fewest_after(graph, {s: 0 for s in sources})
    header = [reached[t] for t in targets if t in reached]
    if not header:
        raise ReportError("no bit of m_sts_tdata is reached from s_obs_tdata")
    slot = {r: reached[r] for r in second_slot if r in reached}
    if not slot:
        raise ReportError("no register of the status FIFO's second slot is reached from s_obs_tdata")
    through = fewest_after(graph, slot)
    word = [through[t] for t in targets if t in through]
    if not word:
        raise ReportError("no bit of m_sts_tdata is reached from the status FIFO's second slot")
    return min(header), min(word)


# ------------------------------------------------------------------
# Bench figure
# ------------------------------------------------------------------

def bench_latency(path):
    """The port-to-port latency that a passing workload run printed"""
    lines = [line.strip() for line in Path(path).read_text(errors="replace").splitlines() if line.strip()]
    if any(line.startswith("BENCH FAIL") for line in lines) or not lines or lines[-1] != "BENCH PASS":
        raise ReportError(f"{path}: the run did not end with BENCH PASS")
    figures = [line.split() for line in lines if line.startswith("FIGURE latency_cycles")]
    if len(figures) != 1 or len(figures[0]) != 3 or not figures[0][2].isdigit():
        raise ReportError(f"{path}: {len(figures)} lines 'FIGURE latency_cycles N', one expected")
    return int(figures[0][2])


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def span(low, high):
    return f"{low}" if low == high else f"{low} to {high}"


def write_report(path, netlist, bench, rows, stalled, failures):
    header = ("Path", "Register stages", "Cycles", "Bench", "Limit", "Result")
    widths = [max(len(str(row[n])) for row in [header] + rows) for n in range(len(header))]
    lines = [
        "Latency of fordyce_dpd",
        "",
        f"Netlist   {netlist}",
        f"Bench     {bench}, workload run",
        "",
        "  ".join(f"{text:{width}s}" for text, width in zip(header, widths)).rstrip(),
        "  ".join("-" * width for width in widths),
    ]
    lines += ["  ".join(f"{str(text):{width}s}" for text, width in zip(row, widths)).rstrip() for row in rows]
    notes = [
        "Register stages are counted on the synthesized netlist, without the scan inputs of the flops.",
        "A word takes one cycle a stage from its handshake, because the first register takes it at the",
        "handshake's edge and every output port is driven by a register.",
        "Port to port, the sample's own path through the main path delay is counted.",
        "An entry of a delay line written in turn counts as many stages as its line has entries.",
    ]
    if stalled:
        notes += ["The longer count is the path through the output buffer's second word, which holds a sample",
                  "only while the converter stalls."]
    notes += [
        "The update loop runs from an increment register through a residual register and back.",
        "A register read is counted with the status FIFO empty and m_sts_tready high.",
        "The bench figure is the workload run's largest latency over a stretch at full rate.",
    ]
    lines += [""] + textwrap.wrap(" ".join(notes), 96) + ["", f"LATENCY {'FAIL' if failures else 'PASS'}"]
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def port_bits(graph, ports, name):
    bits = [graph.node(b) for b in ports if b.split("[")[0] == name]
    if not bits:
        raise ReportError(f"no port {name}")
    return bits


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {text}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Count register stages between the ports and around the LMS loop")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--main-delay", default=MAIN_DELAY, help="registers of the main path delay")
    parser.add_argument("--increment", default=INCREMENT, help="increment registers of the LMS")
    parser.add_argument("--residual", default=RESIDUAL, help="residual registers of the LMS")
    parser.add_argument("--second-slot", default=SECOND_SLOT, help="registers of the status FIFO's second slot")
    parser.add_argument("--line-entry", default=LINE_ENTRY, help="entry registers of the delay lines written in turn")
    parser.add_argument("--bench", help="output of the testbench's workload run")
    parser.add_argument("--report", help="report to write, with the readback and the bench figure")
    args = parser.parse_args()
    if bool(args.bench) != bool(args.report):
        parser.error("--bench and --report go together")

    try:
        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist)
        graph, counts = build_graph(netlist, cells)
        print(f"netlist {args.netlist}: " + ", ".join(f"{n} {k}" for k, n in sorted(counts.items())))
        lines = weigh_lines(graph, args.line_entry)
        for line, count in lines.items():
            print(f"delay line {line}: {count} entries, each counted as {count} stages")

        sources = port_bits(graph, netlist.inputs, "s_tx_tdata")
        targets = port_bits(graph, netlist.outputs, "m_dac_tdata")
        reached = fewest_stages(graph, sources, depth=len(graph.names))
        if any(t not in reached for t in targets):
            raise ReportError("some bits of m_dac_tdata are not reached from s_tx_tdata")
        paths = port_paths(graph, sources, targets, graph.registers(args.main_delay))
        loops = update_loops(graph, graph.registers(args.increment), graph.registers(args.residual))
        if args.report:
            header, word = readback(graph, port_bits(graph, netlist.inputs, "s_obs_tdata"),
                                    port_bits(graph, netlist.outputs, "m_sts_tdata"),
                                    graph.registers(args.second_slot))
    except (ReportError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  netlist could not be measured: {type(error).__name__}: {error}")
        return 1

    # Results
    fewest, most = paths["all"]
    sample_fewest, sample_most = paths["through"]
    shortest = [s for s, _ in loops.values() if s is not None]
    residual_loops = [r for _, r in loops.values()]
    rows = [
        ("s_tx_tdata to m_dac_tdata, any path", min(reached[t] for t in targets), None),
        ("s_tx_tdata to m_dac_tdata, paths without a macro", fewest, most),
        ("s_tx_tdata to m_dac_tdata, through the main path delay", sample_fewest, sample_most),
        (f"LMS loop through one of {len(loops)} increment registers", min(shortest, default=None), None),
        ("LMS loop through increment and residual registers", min(residual_loops), max(residual_loops)),
    ]
    print(f"{'Register stages':56s}{'fewest':>7s}{'most':>6s}")
    for label, low, high in rows:
        print(f"{label:56s}{low if low is not None else '-':>7}{high if high is not None else '':>6}")

    # The low-pass taps reach the output from 11 stages before to 11 after the centre tap, so
    # the limit is judged on the sample's own path through the main path delay, as the bench counts it.
    failures = verdict(sample_most <= PORT_LIMIT, f"port to port latency {sample_most} stages, limit {PORT_LIMIT}")
    failures += verdict(max(residual_loops) <= LOOP_LIMIT,
                        f"LMS update loop {max(residual_loops)} stages, limit {LOOP_LIMIT}")
    if not args.report:
        return 1 if failures else 0

    # Bench figure, which must lie within the stages counted on the sample's path
    try:
        figure = bench_latency(args.bench)
        bench_passed = figure <= PORT_LIMIT and sample_fewest <= figure <= sample_most
        failures += verdict(bench_passed, f"bench latency {figure} cycles, limit {PORT_LIMIT}, "
                                          f"{span(sample_fewest, sample_most)} stages counted")
    except (ReportError, OSError) as error:
        figure = "none"
        bench_passed = False
        failures += verdict(False, f"no bench figure: {error}")

    def result(passed):
        return "PASS" if passed else "FAIL"

    stages = span(sample_fewest, sample_most)
    loop = span(min(residual_loops), max(residual_loops))
    rows = [
        ("s_tx_tdata to m_dac_tdata", stages, stages, figure, PORT_LIMIT,
         result(sample_most <= PORT_LIMIT and bench_passed)),
        ("LMS coefficient update loop", loop, loop, "-", LOOP_LIMIT, result(max(residual_loops) <= LOOP_LIMIT)),
        ("s_obs_tdata to m_sts_tdata, response header", header, header, "-", "none", "-"),
        ("s_obs_tdata to m_sts_tdata, register word", word, word, "-", "none", "-"),
    ]
    print()
    write_report(args.report, args.netlist, args.bench, rows, sample_most > sample_fewest, failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
