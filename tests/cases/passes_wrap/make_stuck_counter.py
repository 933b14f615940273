#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_stuck_counter.py  Packet unit with a lost bit in its pass counter
# ------------------------------------------------------------------

"""Copy the packet unit with one bit of the applied-pass counter held at 0 in its adder."""

# The copy is the failing case of tests/run_passes_wrap.sh, written into the build folder at
# run time, so it always follows the frozen RTL.

import argparse
import pathlib
import sys

COUNTER = "passes_applied    <= passes_applied + {15'd0, pass_done};"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bit", type=int, required=True, help="counter bit held at 0 in the adder")
    parser.add_argument("--source", default="rtl/dpd_packet.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    if text.count(COUNTER) != 1:
        sys.exit(f"make_stuck_counter: the counter line was not found once in {args.source}")
    mask = f"~16'h{1 << args.bit:04x}"
    broken = COUNTER.replace("passes_applied + ", f"(passes_applied & {mask}) + ")
    pathlib.Path(args.out).write_text(text.replace(COUNTER, broken))
    print(f"make_stuck_counter: bit {args.bit} of the applied-pass counter held at 0 in {args.out}")


if __name__ == "__main__":
    main()
