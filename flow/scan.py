#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan.py  Scan exclusions and chain order by location
# ------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flowlib  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")


def tcl_pattern(pattern):
    # Flat names join levels with a dot or a slash, depending on what synthesis kept.
    if pattern.startswith("."):
        return "*[./]" + pattern.strip(".") + "[./]*"
    return pattern.rstrip(".") + "[./]*"


# ------------------------------------------------------------------
# Exclusions
# ------------------------------------------------------------------

def write_exclusions(args):
    settings = {"rtl": args.rtl}
    patterns = flowlib.scan_exclusions(settings)
    lines = ["# Flops kept off the scan chains", "", "set scan_exclude {"]
    lines += [f"  {{{tcl_pattern(p)}}}" for p in patterns]
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"scan exclusions: {' '.join(tcl_pattern(p) for p in patterns)}")
    return 0


# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

def serpentine(flops, stripe):
    # Stripes run east-west and alternate direction, so each chain covers one compact patch.
    ordered = []
    rows = {}
    for name, x, y in flops:
        rows.setdefault(int(y // stripe), []).append((name, x, y))
    for index, key in enumerate(sorted(rows)):
        row = sorted(rows[key], key=lambda f: (f[1], f[2], f[0]))
        if index % 2:
            row.reverse()
        ordered.extend(row)
    return ordered


def split_even(items, count):
    base, extra = divmod(len(items), count)
    parts = []
    start = 0
    for index in range(count):
        size = base + (1 if index < extra else 0)
        parts.append(items[start:start + size])
        start += size
    return parts


def enable_tree(chains, fanout, master):
    # Leaves follow the chain order, so each buffer serves neighbouring flops.
    level = []
    for chain_index, chain in enumerate(chains):
        for part_index, start in enumerate(range(0, len(chain), fanout)):
            part = chain[start:start + fanout]
            level.append({
                "name": f"scan_enable_buffer_{chain_index}_{part_index}",
                "x": sum(f[1] for f in part) / len(part),
                "y": sum(f[2] for f in part) / len(part),
                "sinks": [[f[0], "SE"] for f in part],
            })
    buffers = list(level)
    depth = 1
    while len(level) > fanout:
        groups = split_even(level, math.ceil(len(level) / fanout))
        upper = []
        for index, group in enumerate(groups):
            upper.append({
                "name": f"scan_enable_buffer_l{depth}_{index}",
                "x": sum(b["x"] for b in group) / len(group),
                "y": sum(b["y"] for b in group) / len(group),
                "sinks": [[b["name"], "A"] for b in group],
            })
        buffers.extend(upper)
        level = upper
        depth += 1
    for buffer in buffers:
        buffer["master"] = master
    return buffers, [[b["name"], "A"] for b in level]


def chain_lines(chains, heading):
    lines = [f"# {heading}", "", "set scan_chains {"]
    for index, chain in enumerate(chains):
        names = " ".join("{" + f[0] + "}" for f in chain)
        lines.append(f"  {{scan_in[{index}] scan_out[{index}] {{{names}}}}}")
    lines.append("}")
    return lines


def chain_record(chains, enable_buffers):
    # SDFH has only QN, so every flop inverts the shifted data.
    record = {"chains": []}
    for index, chain in enumerate(chains):
        record["chains"].append({
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": len(chain),
            "scan_out_inverted": len(chain) % 2 == 1,
            "flops": [{"name": f[0], "inverted": position % 2 == 1} for position, f in enumerate(chain)],
        })
    record["enable_buffers"] = enable_buffers
    return record


def write_chains(args):
    settings = flowlib.read_settings(args.settings)
    count = int(settings["SCAN_CHAINS"])
    fanout = int(settings["SCAN_ENABLE_FANOUT"])
    design = flowlib.read_def(args.def_file)
    flops = []
    for name, component in design.components.items():
        if SCAN_FLOP.match(component["master"]):
            if component["x"] is None:
                raise flowlib.FlowError(f"scan flop {name} is not placed")
            flops.append((name, component["x"], component["y"]))
    if len(flops) < count:
        raise flowlib.FlowError(f"{args.def_file}: {len(flops)} scan flops for {count} chains")

    ordered = serpentine(flops, float(settings["SCAN_STRIPE"]))
    chains = split_even(ordered, count)
    buffers, roots = enable_tree(chains, fanout, settings["SCAN_ENABLE_BUFFER"])

    lines = chain_lines(chains, "Scan chains ordered by location")
    lines.append("")
    lines.append("set scan_enable_buffers {")
    for buffer in buffers:
        sinks = " ".join("{{" + s[0] + "} " + s[1] + "}" for s in buffer["sinks"])
        lines.append(f"  {{{buffer['name']} {buffer['master']} {buffer['x']:.3f} {buffer['y']:.3f} {{{sinks}}}}}")
    lines.append("}")
    lines.append("set scan_enable_roots {" + " ".join("{{" + r[0] + "} " + r[1] + "}" for r in roots) + "}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    record = chain_record(chains, len(buffers))
    Path(args.json).write_text(json.dumps(record, indent=1) + "\n")
    lengths = [len(c) for c in chains]
    print(f"scan: {len(flops)} flops in {count} chains of {min(lengths)} to {max(lengths)}, "
          f"{len(buffers)} enable buffers")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan exclusions and chain order")
    commands = parser.add_subparsers(dest="command", required=True)
    exclude = commands.add_parser("exclude")
    exclude.add_argument("--rtl", required=True)
    exclude.add_argument("--tcl", required=True)
    stitch = commands.add_parser("stitch")
    stitch.add_argument("--def", dest="def_file", required=True)
    stitch.add_argument("--settings", required=True)
    stitch.add_argument("--tcl", required=True)
    stitch.add_argument("--json", required=True)
    args = parser.parse_args()
    try:
        if args.command == "exclude":
            return write_exclusions(args)
        return write_chains(args)
    except flowlib.FlowError as error:
        print(f"scan: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
