#!/bin/bash
# ------------------------------------------------------------------
# apply.sh  Patched copy of the release sources
# ------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
patches=$root/eco

if [ "${1:-}" = "--patches" ]; then
  patches=$(cd "${2:?--patches needs a folder}" && pwd) || exit 1
  shift 2
fi
out=${1:?usage: eco/apply.sh [--patches DIR] OUT}

# A copy that failed keeps no design description, so no bench can run on it
fail() {
  echo "apply.sh: $*" >&2
  [ -z "${out_made:-}" ] || rm -f "$out/design.json"
  exit 1
}

command -v patch > /dev/null || fail "patch is not on PATH"

# ------------------------------------------------------------------
# Patches and their scope
# ------------------------------------------------------------------

# Each patch may touch its own part of the sources only, given as a pattern
# of paths. The testbench patch is applied when it is there, and may add runs
# and vectors. The others are required.
declare -A scope=(
  [rtl]='rtl/'
  [model]='model/'
  [interface]='doc/interface\.rst$'
  [tb]='tb/|tests/|design\.json$'
  [tests]='tests/'
  [design]='design\.json$'
)
required="rtl model interface"

for name in $required; do
  [ -f "$patches/$name.patch" ] || fail "missing patch $patches/$name.patch"
done

for file in "$patches"/*.patch; do
  name=$(basename "$file" .patch)
  [ -n "${scope[$name]:-}" ] || fail "$file has no known scope (rtl, model, interface, tb, tests or design)"
  outside=$(sed -n 's/^+++ b\/\([^[:space:]]*\).*/\1/p' "$file" | grep -Ev "^(${scope[$name]})" | paste -sd" ")
  [ -z "$outside" ] || fail "$file touches $outside, outside its scope ${scope[$name]}"
  grep -q '^+++ b/' "$file" || fail "$file changes no file"
done

# ------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------

# The marker keeps the script from deleting a folder that it did not make
if [ -e "$out" ]; then
  [ -f "$out/.eco_copy" ] || fail "$out exists and is not a copy made by apply.sh"
  rm -rf "$out"
fi
mkdir -p "$out/doc" || fail "cannot make $out"
touch "$out/.eco_copy"
out_made=1

cp -r "$root/rtl" "$root/tb" "$root/model" "$root/tests" "$out/" || fail "copy into $out failed"
cp "$root/design.json" "$out/design.json" || fail "copy into $out failed"
cp "$root/doc/interface.rst" "$out/doc/interface.rst" || fail "copy into $out failed"
find "$out" \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +

# ------------------------------------------------------------------
# Patches
# ------------------------------------------------------------------

# No fuzz and no reversed guesses, so that a patch applies exactly or fails
for file in "$patches"/*.patch; do
  if ! patch -p1 --no-backup-if-mismatch --fuzz=0 --force --reject-file=- -d "$out" < "$file"; then
    fail "$(basename "$file") does not apply to the release sources"
  fi
done

# ------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------

# OUT/design.json is generated here from the repository's design.json, as a
# patch may have left it, with every source, bench and data path moved into
# OUT. Paths stay relative to the repository root, where the bench runs, when
# OUT lies inside it.
python3 - "$root" "$out" << 'EOF' || fail "design.json could not be rewritten"
import json
import os
import sys

root, out = (os.path.abspath(path) for path in sys.argv[1:3])
prefix = os.path.relpath(out, root)
if prefix.startswith(".."):
    prefix = out

path = os.path.join(out, "design.json")
with open(path) as handle:
    design = json.load(handle)

def moved(value):
    if isinstance(value, list):
        return [moved(item) for item in value]
    return os.path.join(prefix, value)

for table, keys in ((design, ("files", "inc", "spec", "model")), (design["bench"], ("files", "inc", "data"))):
    for key in keys:
        if table.get(key):
            table[key] = moved(table[key])

for name in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(os.path.join(root, name)):
        sys.exit(f"apply.sh: {name} is listed in design.json and missing")

with open(path, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
EOF

echo "apply.sh: $(ls "$patches"/*.patch | xargs -n 1 basename | paste -sd' ') applied in $out"
