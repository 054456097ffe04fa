#!/usr/bin/env bash
# Testbench runs that sign-off does not make, built in build/tb_extra or the folder given
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/tb_extra}
mkdir -p "$out"

# bench with the b0 emulation, on the RTL files of the top's design file
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/lds_top.json"))["files"]))') || exit 1
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j 4 --top-module lds_tb --Mdir "$out/obj" -o bench \
    tb/lds_cell_models.sv model/fakeram7_256x32.sv $rtl tb/lds_request_checks.sv tb/lds_tb.sv \
    tb/lds_eco_force.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL  bench build, see $out/build.log"
  exit 1
fi

failed=0
runs=0

passed() {
  [ "$1" = 0 ] && grep -qx "BENCH PASS" "$2" && ! grep -q "BENCH FAIL\|%Error" "$2"
}

# every case in revision b0, with the ECO emulated by force
for case_file in tests/cases/*.hex; do
  case "$case_file" in *.b0.hex) continue ;; esac
  test=$(basename "$case_file" .hex)
  log="$out/$test.b0.log"
  timeout 120 "$out/obj/bench" +test="$test" +revision=b0 +eco_force > "$log" 2>&1
  status=$?
  runs=$((runs + 1))
  if passed "$status" "$log"; then
    echo "pass  $test, revision b0 by force: $(grep -m 1 'staging terms gated off' "$log")"
  else
    echo "FAIL  $test, revision b0 by force (exit $status), see $log"
    failed=1
  fi
done

# two permutes interleaved: the block drains, and the request checks stop the run when asked to
log="$out/interleave.log"
timeout 120 "$out/obj/bench" +test=interleave > "$log" 2>&1
status=$?
runs=$((runs + 1))
if passed "$status" "$log"; then
  echo "pass  interleave, request checks off for the deliberate violation"
else
  echo "FAIL  interleave (exit $status), see $log"
  failed=1
fi

log="$out/interleave_checked.log"
timeout 120 "$out/obj/bench" +test=interleave +check_violations > "$log" 2>&1
status=$?
runs=$((runs + 1))
if [ "$status" != 0 ] && [ "$status" != 124 ] && ! grep -qx "BENCH PASS" "$log" &&
    grep -q "Assertion failed in lds_tb.u_request_checks" "$log"; then
  echo "pass  interleave with +check_violations stopped: $(grep -m 1 'Assertion failed' "$log")"
else
  echo "FAIL  interleave with +check_violations was not stopped by the request checks (exit $status), see $log"
  failed=1
fi

[ "$runs" -ge 4 ] || { echo "FAIL  only $runs runs"; failed=1; }
[ "$failed" = 0 ]
