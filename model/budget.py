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
LOWPASS_STAGES     = {"1.0": 3, "1.1": 4}
ANALYSIS_PASSES    = 2
LMS_READS          = 2
LMS_LOOP           = 7
STORE_STEPS        = 1 + RAM_LATENCY + 1 + 1 + 1
ACTUATOR_TO_OUTPUT = dpd.MAIN_STAGES - 10 + 2


def zero_slots(release):
    """Zero filter inputs ahead of sample 0 and after each read pass."""
    delay = (len(dpd.ANALYSIS_FILTERS[release].taps) - 1) // 2
    if release == "1.0":
        return 0, delay
    # The zeros after a read also give the next read its history, and a read
    # pass must stay a multiple of four slots to keep the decimation phase.
    length = -(-(dpd.CAPTURE_LENGTH + delay) // dpd.DECIMATION) * dpd.DECIMATION
    return delay, length - dpd.CAPTURE_LENGTH


def analysis_rows(release):
    ahead, after = zero_slots(release)
    stages = LOWPASS_STAGES[release]
    pipeline = RAM_LATENCY + MIXER_STAGES + stages + 1
    flush = f"2 x {after} zero inputs" if not ahead else f"{ahead} zero slots ahead of sample 0, then 2 x {after}"
    return [
        ("analysis low-pass flush", ahead + ANALYSIS_PASSES * after, flush),
        ("analysis pipeline", ANALYSIS_PASSES * pipeline,
         f"2 x (RAM {RAM_LATENCY}, mixer {MIXER_STAGES}, low-pass {stages}, write 1)"),
    ]


def schedule(subbands, iterations, delay, release="1.0"):
    """Rows of (step, cycles, basis) for one pass."""
    lms_cycles = iterations * dpd.DECIMATED_LENGTH * LMS_READS
    return [
        ("settle before the window (D + 64)", delay + SETTLE_EXTRA,
         "alignment delay D plus 64 qualifying cycles"),
        ("capture window", dpd.CAPTURE_LENGTH, "one pair a cycle"),
        ("capture tail", ALIGN_LATENCY + BASIS_LATENCY, "pairing 2, basis generator 10"),
        ("analysis reads, two passes", ANALYSIS_PASSES * dpd.CAPTURE_LENGTH,
         "2 x 512, " + ("both NCO lanes share each read" if subbands == 2 else "one NCO lane")),
        *analysis_rows(release),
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
    parser.add_argument("--release", choices=sorted(LOWPASS_STAGES), default="1.0",
                        help="analysis filter of the release")
    parser.add_argument("--compare", action="store_true", help="print releases 1.0 and 1.1 side by side")
    arguments = parser.parse_args(argv)

    releases = sorted(LOWPASS_STAGES) if arguments.compare else [arguments.release]
    columns = [(release, subbands) for subbands in (1, 2) for release in releases]
    tables = [schedule(subbands, arguments.iterations, arguments.delay, release) for release, subbands in columns]
    labels = [f"{release} S={subbands}" if arguments.compare else f"S={subbands}" for release, subbands in columns]
    width = 9 if arguments.compare else 7
    print(f"identification pass, release {', '.join(releases)}, {arguments.iterations} LMS iterations, "
          f"D = {arguments.delay}")
    print(f"{'step':<36}" + "".join(f"{label:>{width}}" for label in labels) + "  basis")
    for rows in zip(*tables):
        print(f"{rows[0][0]:<36}" + "".join(f"{row[1]:>{width}}" for row in rows) + f"  {rows[-1][2]}")
    failed = False
    for label, first in (("total with settle", 0), ("total from first captured sample", 1)):
        totals = [sum(row[1] for row in table[first:]) for table in tables]
        verdicts = ["ok" if total <= PASS_LIMIT else "OVER" for total in totals]
        failed |= "OVER" in verdicts
        print(f"{label:<36}" + "".join(f"{total:>{width}}" for total in totals)
              + f"  limit {PASS_LIMIT}: {', '.join(verdicts)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
