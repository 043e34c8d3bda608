#!/bin/sh
# ============================================================
# run_h3.sh
# Build and run the encoder and self-test unit tests
# ============================================================
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=build/unit_h3
cd "$ROOT" || exit 1
mkdir -p "$BUILD"

failed=0

# build NAME TOP [verilator options] SOURCES
build() {
  name=$1
  top=$2
  shift 2
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$BUILD/$name" -o "$name" "$@" \
    > "$BUILD/$name.build.log" 2>&1
}

# check NAME [plusargs]: run with a time limit and keep the log
check() {
  name=$1
  log=$2
  shift 2
  if timeout 20 "$BUILD/$name/$name" "$@" > "$BUILD/$log.log" 2>&1; then
    grep -E '^(PASS|rate)' "$BUILD/$log.log"
  else
    grep -E '^(ERROR|FAIL|rate)' "$BUILD/$log.log" | head -20
    echo "FAIL $log"
    failed=1
  fi
}

MACROS="sim/macros/fakeram7_128x64.sv sim/macros/fakeregfile_128x64.sv
        sim/macros/fakeregfile_64x64.sv sim/macros/fakeregfile_32x46.sv"
WRAPPERS="rtl/common/sram_1rw.sv rtl/common/sram_1r1w.sv"

# ------------------------------------------------------------
# Block encoder
# ------------------------------------------------------------
# shellcheck disable=SC2086
if build block_encoder block_encoder_tb $MACROS $WRAPPERS \
    rtl/engine/delta_bounds.sv rtl/engine/block_packer.sv \
    rtl/engine/write_port.sv rtl/engine/block_encoder.sv \
    tests/unit/block_encoder_tb.sv; then
  check block_encoder block_encoder
else
  grep -m 20 Error "$BUILD/block_encoder.build.log"
  echo "FAIL block_encoder (build)"
  failed=1
fi

# ------------------------------------------------------------
# Self-test, clean and with one faulty macro type
# ------------------------------------------------------------
# shellcheck disable=SC2086
if build sram_bist sram_bist_tb $MACROS $WRAPPERS \
    rtl/engine/sram_bist.sv tests/unit/sram_bist_tb.sv; then
  check sram_bist sram_bist_clean
  for macro in fakeregfile_32x46 fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64; do
    check sram_bist "sram_bist_$macro" "+sram_fault=$macro"
  done
else
  grep -m 20 Error "$BUILD/sram_bist.build.log"
  echo "FAIL sram_bist (build)"
  failed=1
fi

exit $failed
