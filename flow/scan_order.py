#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_order.py  Scan chain order by clock leaf
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flowlib  # noqa: E402
import scan  # noqa: E402

ORDERS = ("leaf", "location")


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_leaves(path):
    flops = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6:
            raise flowlib.FlowError(f"{path}:{number}: expected name, x, y, leaf net, gate and arrival")
        name, x, y, leaf, gate, arrival = fields
        if name in flops:
            raise flowlib.FlowError(f"{path}:{number}: {name} is listed twice")
        try:
            flops[name] = {"name": name, "x": float(x), "y": float(y), "leaf": leaf, "gate": gate,
                           "arrival": float(arrival)}
        except ValueError:
            raise flowlib.FlowError(f"{path}:{number}: unreadable position or arrival") from None
    if not flops:
        raise flowlib.FlowError(f"{path} lists no scan flops")
    return flops


def placed_chains(record, flops):
    chains = [[f["name"] for f in chain["flops"]] for chain in record["chains"]]
    if not chains or not all(chains):
        raise flowlib.FlowError("the placed record holds an empty chain or none")
    stitched = [name for chain in chains for name in chain]
    if len(set(stitched)) != len(stitched):
        raise flowlib.FlowError("a flop stands twice in the placed chains")
    new = set(flops) - set(stitched)
    gone = set(stitched) - set(flops)
    if new or gone:
        example = " ".join(sorted(new | gone)[:3])
        raise flowlib.FlowError(f"the scan flops differ from the placed chains: {len(new)} new, {len(gone)} gone "
                                f"({example})")
    return [[flops[name] for name in chain] for chain in chains]


# ------------------------------------------------------------------
# Order
# ------------------------------------------------------------------

def distance(flop, point):
    return abs(flop["x"] - point[0]) + abs(flop["y"] - point[1])


def walk(flops, point):
    ordered = []
    left = list(flops)
    while left:
        flop = min(left, key=lambda f: (distance(f, point), f["name"]))
        left.remove(flop)
        ordered.append(flop)
        point = (flop["x"], flop["y"])
    return ordered


def leaf_order(chain, gate_cost):
    # The chain keeps its flops and starts where it started. Each leaf is walked
    # whole, and the next leaf is the nearest one, with gate_cost um counted for
    # a change of gate.
    leaves = {}
    for flop in chain:
        leaves.setdefault(flop["leaf"], []).append(flop)
    gate = {leaf: members[0]["gate"] for leaf, members in leaves.items()}

    ordered = []
    point = (chain[0]["x"], chain[0]["y"])
    present = None
    while leaves:
        def cost(leaf):
            reach = min(distance(f, point) for f in leaves[leaf])
            if present is None:
                return (reach, leaf)
            if gate[leaf] != gate[present]:
                reach += gate_cost
            return (reach, leaf)

        present = min(leaves, key=cost)
        ordered.extend(walk(leaves.pop(present), point))
        point = (ordered[-1]["x"], ordered[-1]["y"])
    return ordered


def link_counts(chains):
    links = [(a, b) for chain in chains for a, b in zip(chain, chain[1:])]
    return {
        "links": len(links),
        "leaf": sum(a["leaf"] != b["leaf"] for a, b in links),
        "gate": sum(a["gate"] != b["gate"] for a, b in links),
        "later": sum(b["arrival"] > a["arrival"] for a, b in links if a["leaf"] != b["leaf"]),
        "length": sum(abs(a["x"] - b["x"]) + abs(a["y"] - b["y"]) for a, b in links),
    }


def summary(label, counts):
    return (f"scan order {label}: {counts['links']} links, {counts['leaf']} between leaves "
            f"({counts['later']} to a later leaf), {counts['gate']} between gates, "
            f"{counts['length']:.0f} um from flop to flop")


def write_order(args):
    record = json.loads(Path(args.placed).read_text())
    flops = read_leaves(args.leaves)
    before = placed_chains(record, flops)
    if args.order == "leaf":
        after = [leaf_order(chain, args.gate_cost) for chain in before]
    else:
        after = before

    # The clock-control and synchronizer flops stay off the chains, and no chain
    # may end on a synchronizer's first stage.
    exclusions = flowlib.scan_exclusions({"rtl": args.rtl})
    for index, chain in enumerate(after):
        kept = [f["name"] for f in chain if flowlib.is_excluded(f["name"], exclusions)]
        if kept:
            raise flowlib.FlowError(f"chain {index} holds {len(kept)} flops that stay off the chains ({kept[0]})")
        last = flowlib.clean_name(chain[-1]["name"])
        if re.search(r"sync[./]meta", last):
            raise flowlib.FlowError(f"chain {index} would end on the synchronizer stage {last}")

    chains = [[(f["name"], f["x"], f["y"]) for f in chain] for chain in after]
    heading = "Scan chains ordered by clock leaf" if args.order == "leaf" else "Scan chains ordered by location"
    Path(args.tcl).write_text("\n".join(scan.chain_lines(chains, heading)) + "\n")
    Path(args.json).write_text(json.dumps(scan.chain_record(chains, record["enable_buffers"]), indent=1) + "\n")

    print(summary("by location", link_counts(before)))
    if args.order == "leaf":
        print(summary("by leaf", link_counts(after)))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Order each scan chain by clock leaf, keeping its flops")
    parser.add_argument("--leaves", required=True, help="scan flops with position, leaf net, gate and arrival")
    parser.add_argument("--placed", required=True, help="chain record of the placed netlist")
    parser.add_argument("--rtl", required=True, help="RTL folder, for the unscanned synchronizers")
    parser.add_argument("--order", choices=ORDERS, required=True)
    parser.add_argument("--gate-cost", type=float, required=True, help="um counted for a change of gate")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    try:
        return write_order(args)
    except (flowlib.FlowError, OSError, KeyError, ValueError) as error:
        print(f"scan_order: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
