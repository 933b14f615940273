#!/bin/bash
# ------------------------------------------------------------------
# run_clock_switch.sh  Clock root switching test, with its failing case
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
work=${WORK:-build/tb/clock_switch}
rtl=${RTL_DIR:-rtl}
mkdir -p "$work"

build() {
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module clock_switch_tb -GSTANDIN=$1 -Mdir "$work/obj$1" \
    tests/clock_switch_tb.sv tests/clock_switch_standin.sv \
    $rtl/dpd_clock.sv $rtl/dpd_clock_*.sv $rtl/dpd_source_gate.sv $rtl/dpd_sync.sv \
    tb/cells/asap7_cells.sv > "$work/build$1.log" 2>&1
}

status=0

build 0 && "$work/obj0/Vclock_switch_tb" > "$work/clock.log" 2>&1
grep -E "clock root|CLOCK SWITCH" "$work/clock.log"
if ! grep -q "CLOCK SWITCH PASS" "$work/clock.log"; then
  echo "dpd_clock: FAILED"
  status=1
fi

# The plain multiplexer must be caught, or the pulse check proves nothing
build 1 && "$work/obj1/Vclock_switch_tb" > "$work/standin.log" 2>&1
grep -m 3 -E "(high pulse|low phase) of" "$work/standin.log"
if grep -q "CLOCK SWITCH FAIL" "$work/standin.log" && grep -qE "(high pulse|low phase) of" "$work/standin.log"; then
  echo "plain multiplexer stand-in: failed as expected, so the pulse check works"
else
  echo "plain multiplexer stand-in: NOT caught, the pulse check is broken"
  status=1
fi

exit $status
