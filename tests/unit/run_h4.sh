#!/usr/bin/env bash
# ============================================================
# run_h4.sh
# Build and run the top-level unit tests
# ============================================================
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="$root/build/unit_h4"
mkdir -p "$build"

tests=(register_map submit dispatch limit results bist interrupt
       crossbar_route crossbar_both register_reset core_reset)

# build
if ! verilator --binary --timing -j 2 --timescale 1ps/1ps \
    --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module merge_top_unit_tb \
    -Mdir "$build/obj" -o unit_tb \
    "$root/tests/unit/unit_pkg.sv" \
    "$root/tests/unit/kit_cells_sim.sv" \
    "$root/tests/unit/merge_engine_stub.sv" \
    "$root/tests/unit/channel_model.sv" \
    "$root/tests/unit/merge_top_unit_tb.sv" \
    "$root"/rtl/common/clock_gate.sv \
    "$root"/rtl/common/clock_buffer.sv \
    "$root"/rtl/top/*.sv > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL build"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

# run, each test from three random start states
passed=0
failed=0
for name in "${tests[@]}"; do
  result=PASS
  start=$(date +%s%N)
  for seed in 1 2 3; do
    log="$build/$name.$seed.log"
    timeout 20 "$build/obj/unit_tb" "+test=$name" \
        +verilator+rand+reset+2 "+verilator+seed+$seed" > "$log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] || ! grep -q "^PASS $name" "$log"; then
      result=FAIL
      [ "$status" -eq 124 ] && echo "  seed $seed timed out after 20 s"
      grep -E "miss:|FAIL" "$log" | sed "s/^/  seed $seed: /" | head -n 20
    fi
  done
  elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$result $name (${elapsed_ms} ms for three seeds)"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
