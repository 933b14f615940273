#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_cases.py  Failing clock tree reports from the good pair
# ------------------------------------------------------------------

import re
from pathlib import Path

here = Path(__file__).resolve().parent
func_a = (here / "good_func_a.rpt").read_text().splitlines()
func_b = (here / "good_func_b.rpt").read_text().splitlines()


def shifted(line, fields, delta):
    return re.sub(rf"({fields})\s+(\S+)", lambda m: f"{m.group(1)} {float(m.group(2)) + delta:7.1f}", line)


# Mode B's branch 40 ps late: over the mode match and insertion limits
late = [shifted(line, "latest|least|mean|earliest", 40.0) if re.match(r"clock (core_bb|clk_bb) ", line) else line
        for line in func_b]
(here / "bad_match_func_b.rpt").write_text("\n".join(late) + "\n")

# One register group 100 ps early: over the skew limit
early = [shifted(line, "least", -100.0) if line.startswith("clock core_rf  register") else line for line in func_a]
(here / "bad_skew_func_a.rpt").write_text("\n".join(early) + "\n")

# A report cut off in its first line
(here / "bad_truncated_func_a.rpt").write_text(func_a[0][:40] + "\n")
