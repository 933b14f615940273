#!/bin/bash
# ------------------------------------------------------------------
# ci.sh  CI steps with a pass and fail count
# ------------------------------------------------------------------

scope=${1:-all}
mkdir -p build/ci
passed=0
failed=0
listed=""
declare -A result

# Runs one step unless a step it needs has failed.
step() {
  local name=$1 needs=$2
  shift 2
  for need in $needs; do
    if [ "${result[$need]}" != pass ]; then
      echo "---- $name: skipped, $need did not pass"
      result[$name]=fail
      failed=$((failed + 1))
      return
    fi
  done
  echo "---- $name: $*"
  local start=$(date +%s)
  if "$@" > build/ci/$name.log 2>&1; then
    result[$name]=pass
    passed=$((passed + 1))
    echo "---- $name: passed in $(( $(date +%s) - start )) s"
  elif grep -q "^$name " signoff/pending 2>/dev/null; then
    # A listed miss stays visible with its reason and does not stop the landing.
    result[$name]=listed
    listed="$listed $name"
    tail -n 10 build/ci/$name.log
    echo "---- $name: FAILED in $(( $(date +%s) - start )) s, a listed miss in signoff/pending:"
    grep "^$name " signoff/pending
  else
    result[$name]=fail
    failed=$((failed + 1))
    tail -n 30 build/ci/$name.log
    echo "---- $name: FAILED in $(( $(date +%s) - start )) s, log in build/ci/$name.log"
  fi
}

if [ "$scope" = all ]; then
  step signoff_project "" signoff run signoff/fordyce_dpd.toml --only lock,design,bench
fi
step synth           ""                make --no-print-directory synth
step flow            "synth"           make --no-print-directory place
step equivalence     "flow"            make --no-print-directory equiv-flow
step equiv_fails     "synth"           make --no-print-directory equiv-fails
step early           "flow"            make --no-print-directory early
step floorplan_check "flow"            make --no-print-directory check-floorplan
step floorplan_bad   ""                make --no-print-directory check-floorplan-fails
if [ "$scope" = all ]; then
  step clock_switch  ""                bash tests/run_clock_switch.sh
  step model_tests   ""                python3 -m pytest -q tests/
fi

if [ -n "$listed" ]; then
  echo "listed misses, not counted as passed:$listed"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
