#!/bin/bash
# ------------------------------------------------------------------
# run_passes_wrap.sh  Applied-pass counter test, with its failing case
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
work=${WORK:-build/tb/passes_wrap}
mkdir -p "$work"

# The long run reaches counter bit $1 (14 by default, about two minutes). A second argument
# repeats it on a copy whose counter loses that bit, and that run must fail.
bit=${1:-14}
stuck=${2:-}

sources() {
  ls rtl/*.sv | grep -v '^rtl/dpd_packet.sv$'
  echo "$1" tb/macros/*.sv tb/cells/asap7_cells.sv tests/passes_wrap_tb.sv
}

build() {
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module passes_wrap_tb -Mdir "$work/$1" $(sources "$2") > "$work/build_$1.log" 2>&1 \
    || { echo "build of $1 failed, see $work/build_$1.log"; exit 1; }
}

# run NAME BIT: the run's verdict line, or nothing after a crash
run() {
  timeout 3600 "$work/$1/Vpasses_wrap_tb" +bit=$2 > "$work/$1_bit$2.log" 2>&1
  grep -E "CHECK FAILED|passes in|PASSES WRAP" "$work/$1_bit$2.log" | head -n 4
}

status=0

build real rtl/dpd_packet.sv
python3 tests/cases/passes_wrap/make_stuck_counter.py --bit 4 --out "$work/stuck4_packet.sv" || exit 1
build stuck4 "$work/stuck4_packet.sv"

# The lost bit 4 must be seen after 16 passes, or the counter check proves nothing
run stuck4 4
if grep -q "PASSES WRAP FAIL" "$work/stuck4_bit4.log" && grep -q "PASSES reads" "$work/stuck4_bit4.log"; then
  echo "counter with bit 4 held at 0: failed as expected, so the check works"
else
  echo "counter with bit 4 held at 0: NOT caught, the check is broken"
  status=1
fi

start=$SECONDS
run real "$bit"
echo "real design through bit $bit: $((SECONDS - start)) s"
if ! grep -q "PASSES WRAP PASS" "$work/real_bit$bit.log"; then
  echo "dpd_packet: FAILED"
  status=1
fi

if [ -n "$stuck" ]; then
  python3 tests/cases/passes_wrap/make_stuck_counter.py --bit "$bit" --out "$work/stuck${bit}_packet.sv" || exit 1
  build "stuck$bit" "$work/stuck${bit}_packet.sv"
  start=$SECONDS
  run "stuck$bit" "$bit"
  echo "counter with bit $bit held at 0: $((SECONDS - start)) s"
  if ! grep -q "PASSES WRAP FAIL" "$work/stuck${bit}_bit$bit.log"; then
    echo "counter with bit $bit held at 0: NOT caught"
    status=1
  fi
fi

exit $status
