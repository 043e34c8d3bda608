#!/usr/bin/env bash
# ============================================================
# run_engine_bench.sh
# Build the partition testbench and run every test
# ============================================================
#
# Usage: tests/run_engine_bench.sh [-n] [RUN ...]
#   -n    reuse the last build
#   RUN   plusargs of one run, such as "+test=stalls +seed=3"
#
# The runs are taken from the partition's design file when it lists them,
# else from the list below, which is the one the design file should hold.

set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

build="build/tb_engine"
period_ns="0.714"

runs=(
  "+test=sustained"
  "+test=one_lane"
  "+test=virus"
  "+test=edge"
  "+test=multijob"
  "+test=stalls +seed=3"
  "+test=resets +seed=5"
  "+test=bist"
  "+test=bist_fault +sram_fault=fakeregfile_128x64"
  "+test=random +seed=11"
  "+test=widths"
  "+test=read_order +seed=13"
)

rebuild=1
if [ "${1:-}" = "-n" ]; then
  rebuild=0
  shift
fi

# ------------------------------------------------------------
# Run list
# ------------------------------------------------------------
if [ $# -gt 0 ]; then
  runs=("$@")
else
  design="$(grep -l '"top": *"merge_engine"' designs/*.json 2>/dev/null | head -n 1)"
  if [ -n "$design" ]; then
    mapfile -t listed < <(python3 -c 'import json, sys; [print(p) for p in (json.load(open(sys.argv[1])).get("bench") or {}).get("plusargs", [])]' "$design")
    if [ ${#listed[@]} -gt 0 ]; then
      runs=("${listed[@]}")
      echo "runs from $design"
    fi
  fi
fi

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------
if [ $rebuild -eq 1 ]; then
  rm -rf "$build/obj"
  mkdir -p "$build/logs"
  start=$(date +%s.%N)
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
      --top-module merge_engine_tb --Mdir "$build/obj" -o merge_engine_tb \
      rtl/common/*.sv rtl/engine/*.sv sim/macros/*.sv tb/engine_case_pkg.sv \
      $(ls tb/engine_*.sv | grep -v engine_case_pkg) tb/merge_engine_tb.sv \
      > "$build/logs/build.log" 2>&1; then
    tail -n 30 "$build/logs/build.log"
    echo "build FAILED"
    exit 1
  fi
  printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
fi
mkdir -p "$build/logs"

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name="$(echo "$run" | sed 's/^+//; s/ +/,/g')"
  log="$build/logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/merge_engine_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  last="$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict="PASS"
    passed=$((passed + 1))
  else
    verdict="FAIL"
    failed=$((failed + 1))
  fi
  figures="$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  printf '%-4s %6.1f s  %-50s %s\n' "$verdict" "$seconds" "$name" "$figures"
  if [ "$verdict" = "FAIL" ]; then
    grep -m 5 -e 'ERROR' -e '%Error' "$log" | sed 's/^/       /'
  fi
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
