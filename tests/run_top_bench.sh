#!/usr/bin/env bash
# ============================================================
# run_top_bench.sh
# Build the top testbench and run each entry
# ============================================================

set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root" || exit 1

# TOP_BENCH_RTL and TOP_BENCH_BUILD let a fault test build the bench on a
# changed copy of the RTL in a folder of its own.
rtl="${TOP_BENCH_RTL:-rtl}"
build="${TOP_BENCH_BUILD:-build/tb_top}"
period_ns="0.714"
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"

default_runs=(
  "+test=sustained"
  "+test=virus"
  "+test=basic"
  "+test=contention"
  "+test=busy"
  "+test=bist"
  "+test=bist_fault +sram_fault=fakeregfile_128x64"
  "+test=rst_core +seed=2"
  "+test=rst_reg +seed=3"
  "+test=rst_both +seed=4"
  "+test=order +seed=5"
  "+test=random +seed=9"
)

# -n runs the last build again; each further argument is the plusargs of
# one run. Without them the runs come from the top's design file, or from
# the list above while that file does not exist.
build_again=1
if [ "${1:-}" = "-n" ]; then
  build_again=0
  shift
fi

# ============================================================
# Run list
# ============================================================

runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
elif [ -f designs/merge_top.json ]; then
  mapfile -t runs < <(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1])).get("bench") or {}
for entry in bench.get("plusargs") or []:
    print(entry)
' designs/merge_top.json)
  echo "runs from designs/merge_top.json"
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=("${default_runs[@]}")
fi

# ============================================================
# Build
# ============================================================

mkdir -p "$build/logs"
if [ $build_again -eq 1 ]; then
  rm -rf "$build/obj"
  started=$(date +%s.%N)
  # shellcheck disable=SC2046
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
       --top-module merge_top_tb --Mdir "$build/obj" -o merge_top_tb \
       "$rtl"/common/*.sv "$rtl"/engine/*.sv "$rtl"/top/*.sv sim/macros/*.sv \
       "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
       "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
       tb/top_channel.sv tb/top_axi_master.sv tb/merge_top_tb.sv \
       tests/bench/top_engine_probe.sv \
       > "$build/logs/build.log" 2>&1; then
    grep -m 20 -e '%Error' "$build/logs/build.log"
    echo "build FAILED (log in $build/logs/build.log)"
    exit 1
  fi
  printf 'build %.0f s\n' "$(echo "$(date +%s.%N) - $started" | bc)"
fi
if [ ! -x "$build/obj/merge_top_tb" ]; then
  echo "no bench binary in $build/obj"
  exit 1
fi

# ============================================================
# Runs
# ============================================================

passed=0
failed=0
all_started=$(date +%s.%N)
for run in "${runs[@]}"; do
  name="$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')"
  log="$build/logs/$(echo "$name" | tr -c 'A-Za-z0-9_=,.\n-' '_').log"
  started=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/merge_top_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $started" | bc)

  # the simulator's own report after $finish starts with "- ", and the
  # engine port probe prints its peaks after the bench's verdict
  last="$(grep -v -e '^- ' -e '^probe: ' -e '^[[:space:]]*$' "$log" | tail -n 1)"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e 'probe: ERROR' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict="PASS"
    passed=$((passed + 1))
  else
    verdict="FAIL"
    failed=$((failed + 1))
  fi
  figure="$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  printf '%-4s %6.1f s  %-45s %s\n' "$verdict" "$seconds" "$name" "$figure"
  if [ "$verdict" = "FAIL" ]; then
    grep -m 6 -e 'ERROR' -e '%Error' -e 'watchdog' "$log" | sed 's/^/      /'
  fi
  grep -e '^summary: read peaks' -e '^probe: engine port' "$log" | sed 's/^/      /'
done
printf 'runs %.1f s\n' "$(echo "$(date +%s.%N) - $all_started" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
