#!/usr/bin/env bash
# ============================================================
# bound_fault.sh
# Read-port bound check against a raised issue limit
# ============================================================
#
# Usage: tests/bench/bound_fault.sh [BUILD]
#
# Copies the RTL into BUILD (build/bound_fault by default), raises the
# fetcher's issue limit from 30 to 32 counted beats, and runs the
# read_order bench run on the copy. The check passes only when the bench
# reports both read-port bounds as exceeded and the run fails.

set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

build="${1:-build/bound_fault}"
run="+test=read_order +seed=13"
period_ns="0.714"
message="read port bound exceeded"

rm -rf "$build"
mkdir -p "$build/logs"
cp -r rtl "$build/rtl"

# ------------------------------------------------------------
# Fault
# ------------------------------------------------------------
fetcher="$build/rtl/engine/run_fetcher.sv"
sed -i 's/\(localparam logic \[5:0\] ISSUE_LIMIT *= *\)6'"'"'d30;/\16'"'"'d32;/' "$fetcher"
if ! grep -q "ISSUE_LIMIT *= *6'd32;" "$fetcher"; then
  echo "FAIL: issue limit not found in $fetcher"
  exit 1
fi

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
    --top-module merge_engine_tb --Mdir "$build/obj" -o merge_engine_tb \
    "$build"/rtl/common/*.sv "$build"/rtl/engine/*.sv sim/macros/*.sv tb/engine_case_pkg.sv \
    $(ls tb/engine_*.sv | grep -v engine_case_pkg) tb/merge_engine_tb.sv \
    > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "FAIL: build"
  exit 1
fi

# ------------------------------------------------------------
# Run
# ------------------------------------------------------------
log="$build/logs/read_order.log"
# shellcheck disable=SC2086
timeout 120 "$build/obj/merge_engine_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
status=$?

grep "$message" "$log"
grep "^read port peak" "$log"
verdict=0
for bound in "beats requested and not taken" "requests open"; do
  if ! grep -q "$message: [0-9]* $bound" "$log"; then
    echo "FAIL: no '$message' line for $bound with the issue limit raised (log $log)"
    verdict=1
  fi
done
if [ $status -ne 0 ] && [ $status -ne 1 ]; then
  echo "FAIL: the run ended with exit $status (log $log)"
  verdict=1
fi
if ! grep -q '^BENCH FAIL' "$log"; then
  echo "FAIL: the run did not fail (log $log)"
  verdict=1
fi
[ $verdict -eq 0 ] && echo "PASS: both read-port bounds fired with the issue limit raised"
exit $verdict
