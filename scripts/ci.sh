#!/bin/bash
# ------------------------------------------------------------------
# ci.sh  CI steps with a pass and fail count
# ------------------------------------------------------------------

scope=${1:-all}
logs=build/ci/$scope
mkdir -p $logs
passed=0
failed=0
listed=""
declare -A result

# Counts a finished step; a listed miss stays visible with its reason and
# does not stop the landing.
account() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" = 0 ]; then
    result[$name]=pass
    passed=$((passed + 1))
    echo "---- $name: passed in $seconds s"
  elif grep -q "^$name " tb/pending 2>/dev/null; then
    result[$name]=listed
    listed="$listed $name"
    tail -n 10 $logs/$name.log
    echo "---- $name: FAILED in $seconds s, a listed miss in tb/pending:"
    grep "^$name " tb/pending
  else
    result[$name]=fail
    failed=$((failed + 1))
    tail -n 30 $logs/$name.log
    echo "---- $name: FAILED in $seconds s, log in $logs/$name.log"
  fi
}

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
  "$@" > $logs/$name.log 2>&1
  account $name $? $(( $(date +%s) - start ))
}

# Starts a step that needs no other beside the rest; finish counts it.
declare -A background
start() {
  local name=$1
  shift
  echo "---- $name: $* (beside the steps below)"
  rm -f $logs/$name.status
  (
    begin=$(date +%s)
    "$@" > $logs/$name.log 2>&1
    echo "$? $(( $(date +%s) - begin ))" > $logs/$name.status
  ) &
  background[$name]=$!
}

# Starts a step beside the rest once the step that it needs has passed.
start_after() {
  local need=$1 name=$2
  shift 2
  if [ "${result[$need]}" != pass ]; then
    echo "---- $name: skipped, $need did not pass"
    result[$name]=fail
    failed=$((failed + 1))
    return
  fi
  start $name "$@"
}

finish() {
  local name=$1 status=1 seconds=0
  if [ -z "${background[$name]:-}" ]; then
    return
  fi
  wait ${background[$name]}
  if [ -f $logs/$name.status ]; then
    read status seconds < $logs/$name.status
  else
    echo "---- $name: no status written" >> $logs/$name.log
  fi
  account $name $status $seconds
}

if [ "$scope" = signoff ]; then
  # The routed layout, the project's own checks on it, then the whole sign-off
  step route           ""                make --no-print-directory route
  step gds             "route"           make --no-print-directory gds
  step views           "gds"             make --no-print-directory views
  step views_check     "views"           make --no-print-directory views-check
  step views_check_bad ""                make --no-print-directory views-check-fails
  step views_model_bad "views"           make --no-print-directory views-check-timing-fails
  step timing_route    "route"           make --no-print-directory timing-route
  step clock_tree      "route"           make --no-print-directory clock-report
  step closure         "route"           make --no-print-directory closure-report
  step pin_table       "route"           make --no-print-directory pin-table
  step cells           "route"           make --no-print-directory check-cells
  step scan_flush      "route"           make --no-print-directory scan-flush-route
  step scan_enable     "route"           make --no-print-directory scan-enable-timing
  step scan_enable_bad "route"           make --no-print-directory scan-enable-timing-fails
  step shift_power     "route"           make --no-print-directory shift-power
  step latency         ""                make --no-print-directory latency
  step reset_state     ""                make --no-print-directory reset-xcheck
  step bench_4state    ""                make --no-print-directory bench-4state
  step lockstep        ""                make --no-print-directory lockstep
  step clock_switch    ""                bash tests/run_clock_switch.sh
  step passes_wrap     ""                bash tests/run_passes_wrap.sh
  step signoff         "gds"             signoff run signoff/fordyce_dpd.toml \
                                           -D layout_def=$(make --no-print-directory -s routed-def) \
                                           -D rf_period=$(make --no-print-directory -s rf-period) -j 8 ${SIGNOFF_ARGS:-}
  step power_breakdown "signoff"         make --no-print-directory power-breakdown
  step grade_views     "views"           make --no-print-directory grade-views
  step spares          "route"           make --no-print-directory check-spares
  step spares_bad      "route"           make --no-print-directory check-spares-fails

else
  # The sign-off's source checks and the long counter test read no build
  # result, so they run beside synthesis and the flow.
  if [ "$scope" = all ]; then
    start signoff_project signoff run signoff/fordyce_dpd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8
    start passes_wrap bash tests/run_passes_wrap.sh
    start mutant_proofs_bad make --no-print-directory mutant-proofs-fails
  fi
  step synth           ""                make --no-print-directory synth
  step flow            "synth"           make --no-print-directory place

  # The early sign-off reads only the placed layout, and its audits take most
  # of its time on one thread each, so it runs beside the checks below.
  start_after flow early make --no-print-directory early
  step equivalence     "flow"            make --no-print-directory equiv-flow
  step equiv_fails     "synth"           make --no-print-directory equiv-fails
  step floorplan_check "flow"            make --no-print-directory check-floorplan
  step floorplan_bad   ""                make --no-print-directory check-floorplan-fails
  step clock_bad       ""                make --no-print-directory check-clock-fails
  step cells_bad       ""                make --no-print-directory check-cells-fails
  step vt_recover_bad  ""                make --no-print-directory vt-recover-fails
  step pins_bad        ""                make --no-print-directory pin-table-fails
  step scan_flush      "flow"            make --no-print-directory scan-flush
  step scan_flush_bad  "flow"            make --no-print-directory scan-flush-fails
  step scan_order_bad  ""                make --no-print-directory scan-order-fails
  step latency         "synth"           make --no-print-directory latency
  step latency_bad     ""                make --no-print-directory latency-fails
  step latency_report  "synth"           make --no-print-directory latency-report
  step latency_rpt_bad ""                make --no-print-directory latency-report-fails
  step views_check_bad ""                make --no-print-directory views-check-fails
  step closure_bad     ""                make --no-print-directory closure-report-fails
  step power_bad       ""                make --no-print-directory power-breakdown-fails
  step estimate_bad    ""                make --no-print-directory power-estimate-fails
  if [ "$scope" = all ]; then
    step clock_switch  ""                bash tests/run_clock_switch.sh
    step reset_state   ""                make --no-print-directory reset-xcheck
    step reset_fails   ""                make --no-print-directory reset-xcheck-fails
    step lockstep      ""                make --no-print-directory lockstep
    step lockstep_bad  ""                make --no-print-directory lockstep-fails
    step bench_runs    ""                make --no-print-directory bench-runs
    step line_stale_bad ""               make --no-print-directory line-stale-fails
    step line_proofs   ""                make --no-print-directory line-proofs
    step line_proofs_bad ""              make --no-print-directory line-proofs-fails
    step mutant_proofs ""                make --no-print-directory mutant-proofs
    step model_tests   ""                python3 -m pytest -q tests/
    finish passes_wrap
    finish mutant_proofs_bad
    finish signoff_project
  fi
  finish early
fi

if [ -n "$listed" ]; then
  echo "listed misses, not counted as passed:$listed"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
