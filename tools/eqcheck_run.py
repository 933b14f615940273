#!/usr/bin/env python3
# ------------------------------------------------------------------
# eqcheck_run.py  Netlist against RTL proof with gatesyn and eqcheck
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOOLS = Path(__file__).resolve().parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

CELL_LIBRARIES = [
    f"asap7sc7p5t_{group}_{flavor}_SS_nldm_{stamp}.{suffix}"
    for flavor in ("LVT", "SLVT", "RVT")
    for group, stamp, suffix in (
        ("AO", "211120", "lib.gz"),
        ("INVBUF", "220122", "lib.gz"),
        ("OA", "211120", "lib.gz"),
        ("SIMPLE", "211120", "lib.gz"),
        ("SEQ", "220123", "lib"),
    )
]
MACRO_LIBRARIES = [
    "fakeram_256x128.lib",
    "fakeram_256x64.lib",
    "fakeram7_64x256.lib",
    "fakeregfile_128x64.lib",
]

# The chains are stitched in layout only, so the scan outputs are compared
# nowhere and scan_en is held at 0
REMOVED_PORTS = ["scan_out"]
HOLDS = ["scan_en=0"]
CLOCKS = ["clk_rf", "clk_bb", "scan_clk"]
RESETS = ["rst_n=0"]

# Findings after which an x of the RTL may take any value in the netlist
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def run(command, cwd=None):
    print("+", " ".join(str(word) for word in command), flush=True)
    return subprocess.run([str(word) for word in command], cwd=cwd).returncode


def strip_ports(source, target, top, ports):
    """Copy a netlist, turning the given outputs of the top into plain wires."""
    text = source.read_text()
    header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"eqcheck_run: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"\boutput(\s+(\[[^\]]*\]\s*)?){port}\s*;", rf"wire\1{port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_run: no output {port} in {source}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--hints", required=True, type=Path)
    parser.add_argument("--sources", required=True, type=Path)
    parser.add_argument("--top", default="fordyce_dpd")
    parser.add_argument("--param", action="append", default=[], help="parameter of the top, as NAME=VALUE")
    parser.add_argument("--work", default="build/eqcheck", type=Path)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--hold", action="append", help="input held constant, as NAME=VALUE")
    parser.add_argument("--clock", action="append", help="clock input")
    parser.add_argument("--reset", action="append", help="reset input and its active value, as NAME=VALUE")
    parser.add_argument("--reset-cycles", default="4")
    parser.add_argument("--remove-port", action="append", help="output that the netlist may lack")
    args = parser.parse_args()
    holds = args.hold if args.hold is not None else HOLDS
    clocks = args.clock if args.clock is not None else CLOCKS
    resets = args.reset if args.reset is not None else RESETS
    removed = args.remove_port if args.remove_port is not None else REMOVED_PORTS
    holds, resets, removed = ([item for item in items if item] for items in (holds, resets, removed))

    # The checker refuses paths through links and inputs in its own folder
    work = args.work.resolve()
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    libraries = [KIT / name for name in CELL_LIBRARIES + MACRO_LIBRARIES]
    for library in libraries:
        if not library.is_file():
            sys.exit(f"eqcheck_run: missing library {library}")

    # Reference from the RTL
    reference = inputs / "ref.v"
    findings = inputs / "ref.findings"
    command = ["gatesyn", "ref", "--top", args.top, "--threads", args.threads,
               "-o", reference, "--findings", findings]
    for parameter in args.param:
        command += ["-G", parameter]
    for library in libraries:
        command += ["--lib", library]
    for port in removed:
        command += ["--remove-port", port]
    command += ["-f", args.sources.resolve()]
    if run(command) != 0:
        sys.exit("eqcheck_run: the reference was not written")

    # Netlist and hints
    netlist = inputs / "net.v"
    strip_ports(args.netlist, netlist, args.top, removed)
    shutil.copytree(args.hints, inputs / "hints")

    kinds = set()
    for line in findings.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            kinds.add(line.split()[0])
    golden_x = "dont_care" if kinds & DONT_CARE_KINDS else "free"

    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    as_map = lambda pairs: "{" + ", ".join(pair.replace("=", ": ", 1) for pair in pairs) + "}"
    template = (TOOLS / "eqcheck_job.yaml").read_text()
    (work / "job.yaml").write_text(template.format(
        top=args.top,
        liberty_files=quoted(libraries),
        golden_x=golden_x,
        clocks=quoted(clocks),
        constants=as_map(holds),
        resets=as_map(resets),
        reset_cycles=args.reset_cycles,
        threads=args.threads,
        wall=args.wall,
    ))

    # Only a pass counts; 2 is no answer, which may hide a real fault
    status = run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, f"refused or failed ({status})")
    print(f"eqcheck_run: {args.netlist} against the RTL: {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
