#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_cases.py  Session records of a small threshold recovery
# ------------------------------------------------------------------

# Writes good/ and one folder for each broken copy. A broken case holds only
# the files that differ from the good one, and its expected line.

import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
SESSIONS = ("func_a:slow", "func_b:slow", "shift:slow", "func_a:fast", "func_b:fast", "shift:fast")

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - u_core.reg\\[0\\] SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_core.reg\\[1\\] SDFHx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_core._10_ NAND2x1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_core._11_ INVx1_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - u_core._12_ AO22x1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - hold14 BUFx2_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_SL + PLACED ( 1000 2160 ) N ;
    - u_core.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - u_clock.u_root.u_or OR2x6_ASAP7_75t_SL + PLACED ( 7000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
"""

SWAPS = [
    ("hold14", "BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_R", "logic"),
    ("u_core._10_", "NAND2x1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_R", "logic"),
    ("u_core._11_", "INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_L", "logic"),
    ("u_core.reg[0]", "SDFHx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_R", "register"),
    ("u_core.reg[1]", "SDFHx1_ASAP7_75t_SL", "SDFHx1_ASAP7_75t_R", "register"),
]

CLOCK_CELLS = "clkbuf_0_clk\nu_clock.u_root.u_or\nu_core.u_gate.u_icg\n"

# Under the 10 ps margins: an end that was under and kept its slack, one that
# gained, and at FF one that was under and is no longer.
ENDS = {
    "slow": [("max", "u_core.reg[0]/D", "8.250", "8.250"), ("max", "u_core.reg[1]/D", "9.100", "9.400")],
    "fast": [("min", "u_core.reg[1]/SI", "6.200", "6.600"), ("min", "u_core.reg[0]/SI", "9.800", "-")],
}


def swap_text(swaps):
    return "# instance\toriginal\tcurrent\tclass\n" + "".join("\t".join(row) + "\n" for row in swaps)


def session_text(mode, corner, swaps, ends=None, limits="limits before 0 after 0 new 0", tail="end of check"):
    lines = [f"vt_recover check mode {mode} corner {corner} swaps {len(swaps)} reverted 0", limits]
    checks = ("max", "min") if corner == "slow" else ("min",)
    ends = ENDS[corner] if ends is None else ends
    for delay in checks:
        margin = 10.0
        worst = min([float(after) for kind, _, _, after in ends if kind == delay and after != "-"] + [12.5])
        lines.append(f"worst {delay} margin {margin:.1f} before {worst - 0.3:.3f} after {worst:.3f}")
        lines += [f"end\t{delay}\t{name}\t{before}\t{after}" for kind, name, before, after in ends if kind == delay]
    return "\n".join(lines + [tail]) + "\n"


def write_case(name, files, expected=None):
    folder = HERE / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir()
    for file, text in files.items():
        (folder / file).write_text(text)
    if expected:
        (folder / "expected").write_text(expected + "\n")


def sessions(swaps, **changed):
    files = {}
    for entry in SESSIONS:
        mode, corner = entry.split(":")
        files[f"check.{mode}.{corner}.tsv"] = changed.get(entry) or session_text(mode, corner, swaps)
        files[f"swaps.{mode}.{corner}.tsv"] = swap_text(swaps)
    return files


def main():
    write_case("good", {"small.def": DEF, "swaps.tsv": swap_text(SWAPS), "clock_cells.txt": CLOCK_CELLS,
                        **sessions(SWAPS)})

    # An end that was above the setup margin falls under it.
    ends = ENDS["slow"] + [("max", "u_core.reg[1]/SE", "-", "9.500")]
    write_case("bad_setup", {"check.func_a.slow.tsv": session_text("func_a", "slow", SWAPS, ends)},
               r"^FAIL  func_a at slow setup: u_core.reg\[1\]/SE at 9.500 ps, before at or above the margin")

    # An end under the hold margin loses slack.
    ends = [("min", "u_core.reg[1]/SI", "6.200", "6.100")]
    write_case("bad_hold", {"check.func_b.fast.tsv": session_text("func_b", "fast", SWAPS, ends)},
               r"^FAIL  func_b at fast hold: u_core.reg\[1\]/SI at 6.100 ps, before 6.200 ps")

    # A session checked the list before a later one put a swap back.
    write_case("bad_stale", {"swaps.shift.fast.tsv": swap_text(SWAPS[1:])},
               "^FAIL  shift at fast checked another swap list than the final one")

    # A clock gate, a tree buffer and a cell of the clock unit keep their threshold.
    swaps = SWAPS + [("clkbuf_0_clk", "BUFx12_ASAP7_75t_SL", "BUFx12_ASAP7_75t_L", "logic")]
    write_case("bad_clock_cell", {"swaps.tsv": swap_text(swaps), **sessions(swaps)},
               "^FAIL  clkbuf_0_clk: BUFx12_ASAP7_75t_SL is on the clock")

    # A swap to a faster threshold
    swaps = SWAPS[:1] + [("u_core._12_", "AO22x1_ASAP7_75t_L", "AO22x1_ASAP7_75t_SL", "logic")] + SWAPS[1:]
    write_case("bad_faster", {"swaps.tsv": swap_text(swaps), **sessions(swaps)},
               "^FAIL  u_core._12_: AO22x1_ASAP7_75t_L to AO22x1_ASAP7_75t_SL is no step to a slower threshold")

    # A list that belongs to another layout
    swaps = [(name, "SDFHx2_ASAP7_75t_L" if name == "u_core.reg[0]" else original, current.replace("x1", "x2")
              if name == "u_core.reg[0]" else current, kind) for name, original, current, kind in SWAPS]
    write_case("bad_master", {"swaps.tsv": swap_text(swaps), **sessions(swaps)},
               r"^FAIL  u_core.reg\[0\]: listed as SDFHx2_ASAP7_75t_L, the layout holds SDFHx1_ASAP7_75t_L")

    # A pin newly over its slew limit
    write_case("bad_limits", {"check.func_b.slow.tsv": session_text("func_b", "slow", SWAPS,
                                                                     limits="limits before 3 after 4 new 1")},
               "^FAIL  func_b at slow: 1 pins newly over a slew or capacitance limit")

    # A session cut short, and a line that the check can't read
    write_case("bad_truncated", {"check.shift.slow.tsv": session_text("shift", "slow", SWAPS, tail="end\tmax")},
               r"^FAIL  .*check.shift.slow.tsv: not a whole session record")
    text = session_text("func_a", "fast", SWAPS).replace("end\tmin\tu_core.reg[1]/SI\t6.200\t6.600",
                                                         "end\tmin\tu_core.reg[1]/SI\t6.200 6.600")
    write_case("bad_unparsed", {"check.func_a.fast.tsv": text}, r"^FAIL  .*check.func_a.fast.tsv:4: unparsed line")


if __name__ == "__main__":
    main()
