#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_cases.py  Placed chains and broken copies of the scan order case
# ------------------------------------------------------------------

import json
from pathlib import Path

here = Path(__file__).resolve().parent
leaves = (here / "good/leaves.txt").read_text().splitlines()
chains = [[f"u_core.f{index}" for index in range(6)], ["u_core.g0", "u_core.g1"]]
synchronizer = "u_packet.u_other_sync.meta"


def record(chains):
    # Each flop passes its data on inverted, as SDFH does.
    placed = {"chains": []}
    for index, chain in enumerate(chains):
        placed["chains"].append({
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": len(chain),
            "scan_out_inverted": len(chain) % 2 == 1,
            "flops": [{"name": name, "inverted": position % 2 == 1} for position, name in enumerate(chain)],
        })
    placed["enable_buffers"] = 2
    return json.dumps(placed, indent=1) + "\n"


def write(case, name, text):
    (here / case).mkdir(exist_ok=True)
    (here / case / name).write_text(text)


write("good", "placed.json", record(chains))

# A chain flop missing from the leaves
write("bad_missing", "leaves.txt", "\n".join(line for line in leaves if not line.startswith("u_core.f5 ")) + "\n")

# A synchronizer's first stage on the second chain
write("bad_sync", "placed.json", record([chains[0], chains[1] + [synchronizer]]))
write("bad_sync", "leaves.txt", "\n".join(leaves + [f"{synchronizer} 2.000 20.000 clknet_leaf_4 u_clock.u_root.u_or 300.0"])
      + "\n")

# An arrival that is no number
write("bad_line", "leaves.txt", "\n".join(line.replace(" 310.0", " late") if line.startswith("u_core.f3 ") else line
                                          for line in leaves) + "\n")

# A flop listed twice
write("bad_twice", "leaves.txt", "\n".join(leaves + [leaves[-1]]) + "\n")
