#!/usr/bin/env bash
# ============================================================
# top_bound_fault.sh
# Read bound check against a fetcher with a raised limit
# ============================================================

set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root" || exit 1

work="build/top_bound_fault"
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# Issue up to 32 beats counted, so that 34 can be in flight
fetcher="$work/rtl/engine/run_fetcher.sv"
sed -i 's/ISSUE_LIMIT = 6'"'"'d30;/ISSUE_LIMIT = 6'"'"'d32;/' "$fetcher"
if ! grep -q "ISSUE_LIMIT = 6'd32;" "$fetcher"; then
  echo "FAIL: the issue limit was not found in $fetcher"
  exit 1
fi

TOP_BENCH_RTL="$work/rtl" TOP_BENCH_BUILD="$work/tb" tests/run_top_bench.sh +test=held > "$work/bench.txt" 2>&1
status=$?
log="$work/tb/logs/test=held.log"
if [ ! -f "$log" ]; then
  cat "$work/bench.txt"
  echo "FAIL: the held run left no log"
  exit 1
fi

# the bench's check at the channel ports and the probe's at the engine ports
message="$(grep -m 1 'ERROR read bound:' "$log")"
probe="$(grep -m 1 'probe: ERROR engine .* at the engine port' "$log")"
if [ $status -eq 0 ] || [ -z "$message" ] || [ -z "$probe" ]; then
  grep -m 5 -e 'ERROR' -e 'BENCH' "$log"
  echo "FAIL: the held run on the raised limit lacks a read bound message of the bench or of the probe"
  exit 1
fi
echo "$message"
echo "$probe"
echo "PASS: the read bound checks fail on the raised limit"
