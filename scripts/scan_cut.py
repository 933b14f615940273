#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_cut.py  Netlist copy with one scan chain cut short
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path


def instance_span(text, flop):
    # Chain files keep the layout's escapes, the netlist an escaped identifier
    name = "\\" + flop.replace("\\", "") + " "
    start = text.find(name)
    if start < 0 or text.find(name, start + 1) >= 0:
        raise ValueError(f"flop {flop} is not exactly once in the netlist")
    return start, text.index(");", start) + 2


def shift_input(text, span):
    pins = re.findall(r"\.SI\((\\\S+ |[^()\s]+)\)", text[span[0]:span[1]])
    if len(pins) != 1:
        raise ValueError(f"{len(pins)} SI pins at {text[span[0]:span[0] + 80]}")
    return pins[0]


def main():
    parser = argparse.ArgumentParser(description="Feed one scan flop from the shift input of the flop before it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=800)
    args = parser.parse_args()

    flops = json.loads(Path(args.chains).read_text())["chains"][args.chain]["flops"]
    if not 1 <= args.position < len(flops):
        print(f"scan_cut: position {args.position} is outside chain {args.chain}", file=sys.stderr)
        return 1
    text = Path(args.netlist).read_text()
    try:
        before = shift_input(text, instance_span(text, flops[args.position - 1]["name"]))
        span = instance_span(text, flops[args.position]["name"])
        cut = shift_input(text, span)
    except ValueError as error:
        print(f"scan_cut: {error}", file=sys.stderr)
        return 1

    # The flop before is left out of the chain, so it is one flop shorter and of the other polarity.
    block = text[span[0]:span[1]].replace(f".SI({cut})", f".SI({before})")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:span[0]] + block + text[span[1]:])
    print(f"scan_cut: chain {args.chain}, flop {args.position} ({flops[args.position]['name']}) "
          f"takes SI from {before.strip()} in place of {cut.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
