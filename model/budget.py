#!/usr/bin/env python3
# ------------------------------------------------------------------
# budget.py  Cycle budget of one identification pass
# ------------------------------------------------------------------

import argparse
import sys

import dpd_model as dpd

# ------------------------------------------------------------------
# Schedule constants
# ------------------------------------------------------------------
PASS_LIMIT         = 6000
SETTLE_EXTRA       = 64
RAM_LATENCY        = 2
ALIGN_LATENCY      = 2
BASIS_LATENCY      = 10
MIXER_STAGES       = 3
LOWPASS_STAGES     = 3
ANALYSIS_PASSES    = 2
ANALYSIS_PIPELINE  = RAM_LATENCY + MIXER_STAGES + LOWPASS_STAGES + 1
LMS_READS          = 2
LMS_LOOP           = 7
STORE_STEPS        = 1 + RAM_LATENCY + 1 + 1 + 1
ACTUATOR_TO_OUTPUT = dpd.MAIN_STAGES - 10 + 2


def schedule(subbands, iterations, delay):
    """Rows of (step, cycles, basis) for one pass."""
    lms_cycles = iterations * dpd.DECIMATED_LENGTH * LMS_READS
    return [
        ("settle before the window (D + 64)", delay + SETTLE_EXTRA,
         "alignment delay D plus 64 qualifying cycles"),
        ("capture window", dpd.CAPTURE_LENGTH, "one pair a cycle"),
        ("capture tail", ALIGN_LATENCY + BASIS_LATENCY, "pairing 2, basis generator 10"),
        ("analysis reads, two passes", ANALYSIS_PASSES * dpd.CAPTURE_LENGTH,
         "2 x 512, " + ("both NCO lanes share each read" if subbands == 2 else "one NCO lane")),
        ("analysis low-pass flush", ANALYSIS_PASSES * dpd.LPF_DELAY, "2 x 11 zero inputs"),
        ("analysis pipeline", ANALYSIS_PASSES * ANALYSIS_PIPELINE,
         f"2 x (RAM {RAM_LATENCY}, mixer {MIXER_STAGES}, low-pass {LOWPASS_STAGES}, write 1)"),
        ("LMS updates", lms_cycles, f"{iterations} x 128 samples x 2 reads"
         + (", subbands interleaved" if subbands == 2 else "")),
        ("LMS loop drain", RAM_LATENCY + LMS_LOOP, "RAM 2, update loop 7"),
        ("store read, add, write, load", STORE_STEPS, "request, RAM 2, add, write, load"),
        ("load to converter output", ACTUATOR_TO_OUTPUT, "stages 11 to 35 and the output buffer"),
    ]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Identification pass cycle budget")
    parser.add_argument("--iterations", type=int, default=8)
    parser.add_argument("--delay", type=int, default=255, help="ALIGN register D")
    arguments = parser.parse_args(argv)

    tables = {subbands: schedule(subbands, arguments.iterations, arguments.delay) for subbands in (1, 2)}
    print(f"identification pass, {arguments.iterations} LMS iterations, D = {arguments.delay}")
    print(f"{'step':<36}{'S=1':>7}{'S=2':>7}  basis")
    for row_one, row_two in zip(tables[1], tables[2]):
        print(f"{row_one[0]:<36}{row_one[1]:>7}{row_two[1]:>7}  {row_two[2]}")
    failed = False
    for label, first in (("total with settle", 0), ("total from first captured sample", 1)):
        totals = [sum(row[1] for row in tables[subbands][first:]) for subbands in (1, 2)]
        verdicts = ["ok" if total <= PASS_LIMIT else "OVER" for total in totals]
        failed |= "OVER" in verdicts
        print(f"{label:<36}{totals[0]:>7}{totals[1]:>7}  limit {PASS_LIMIT}: {verdicts[0]}, {verdicts[1]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
