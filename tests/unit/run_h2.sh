#!/usr/bin/env bash
# ============================================================
# run_h2.sh
# Build and run the fetcher and SRAM wrapper unit tests
# ============================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_h2
mkdir -p "$build"

macros="$root/sim/macros/fakeregfile_128x64.sv $root/sim/macros/fakeregfile_64x64.sv
        $root/sim/macros/fakeregfile_32x46.sv $root/sim/macros/fakeram7_128x64.sv"

passed=0
failed=0

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------
build_bench() {
  local name=$1
  local top=${name%_fan*}
  shift
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" -Mdir "$build/$name" -o "$name" "$@" $macros \
       > "$build/$name.build.log" 2>&1; then
    echo "FAIL: $name did not build (see $build/$name.build.log)"
    failed=$((failed + 1))
    return 1
  fi
}

# ------------------------------------------------------------
# Run, with a time limit
# ------------------------------------------------------------
run_bench() {
  local name=$1
  local exe=$2
  shift 2
  if timeout 20 "$exe" "$@" > "$build/$name.log" 2>&1 && grep -q "^PASS" "$build/$name.log"; then
    grep "^PASS" "$build/$name.log"
    passed=$((passed + 1))
  else
    grep -m 5 "FAIL" "$build/$name.log" || echo "FAIL: $name ended without a result"
    failed=$((failed + 1))
  fi
}

if build_bench sram_wrapper_tb "$root/rtl/common/sram_1r1w.sv" "$root/rtl/common/sram_1rw.sv" \
     "$root/tests/unit/sram_wrapper_tb.sv"; then
  run_bench sram_wrapper "$build/sram_wrapper_tb/sram_wrapper_tb"
  for macro in fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64; do
    run_bench "sram_wrapper_$macro" "$build/sram_wrapper_tb/sram_wrapper_tb" "+sram_fault=$macro"
  done
fi

fetcher_files="$root/rtl/common/sram_1r1w.sv $root/rtl/engine/read_staging.sv
               $root/rtl/engine/run_fetcher.sv $root/tests/unit/run_fetcher_tb.sv"

# shellcheck disable=SC2086
if build_bench run_fetcher_tb $fetcher_files; then
  run_bench run_fetcher "$build/run_fetcher_tb/run_fetcher_tb"
  for seed in 1 2 3; do
    run_bench "run_fetcher_seed$seed" "$build/run_fetcher_tb/run_fetcher_tb" "+verilator+seed+$seed"
  done
fi

# Queue depths that are not a power of two: 6 at fan-in 5, 3 at fan-in 10
for fan_in in 5 10; do
  # shellcheck disable=SC2086
  if build_bench "run_fetcher_tb_fan$fan_in" -GFAN_IN=$fan_in $fetcher_files; then
    run_bench "run_fetcher_fan$fan_in" "$build/run_fetcher_tb_fan$fan_in/run_fetcher_tb_fan$fan_in"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
