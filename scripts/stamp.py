#!/usr/bin/env python3
# ------------------------------------------------------------------
# stamp.py  Content stamp of a build step's inputs
# ------------------------------------------------------------------

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stamp only when its inputs' content changes")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="settings that count as input too")
    args = parser.parse_intermixed_args()

    lines = [f"text {hashlib.sha256(text.encode()).hexdigest()}" for text in args.text]
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            print(f"stamp: missing input {name}", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    content = "\n".join(lines) + "\n"

    # The date of the stamp moves only with the content, so make redoes a step only then.
    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == content:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    return 0


if __name__ == "__main__":
    sys.exit(main())
