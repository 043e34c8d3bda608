#!/bin/sh
# ============================================================
# run_h1.sh
# Build and run the decoder and tree unit tests
# ============================================================
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=build/unit_h1
cd "$ROOT" || exit 1
mkdir -p "$BUILD"

failed=0

# build NAME TOP [verilator options] SOURCES
build() {
  name=$1
  top=$2
  shift 2
  verilator --binary --timing -j 2 -Wno-fatal \
    --top-module "$top" --Mdir "$BUILD/$name" -o "$name" "$@" \
    > "$BUILD/$name.build.log" 2>&1
}

# check NAME: run with a time limit and keep the log
check() {
  name=$1
  if timeout 20 "$BUILD/$name/$name" > "$BUILD/$name.log" 2>&1; then
    grep -E '^(PASS|rate)' "$BUILD/$name.log"
  else
    grep -E '^(ERROR|FAIL|rate)' "$BUILD/$name.log" | head -20
    echo "FAIL $name"
    failed=1
  fi
}

# ------------------------------------------------------------
# Lane decoder
# ------------------------------------------------------------
if build lane_decoder lane_decoder_tb \
    rtl/common/skid_buffer.sv rtl/common/stream_stage.sv \
    rtl/engine/bit_unpacker.sv rtl/engine/block_sizer.sv \
    rtl/engine/lane_decoder.sv tests/unit/lane_decoder_tb.sv; then
  check lane_decoder
else
  grep -m 20 Error "$BUILD/lane_decoder.build.log"
  echo "FAIL lane_decoder (build)"
  failed=1
fi

# ------------------------------------------------------------
# Merge tree at several fan-ins
# ------------------------------------------------------------
for fan_in in 8 5 4 10; do
  name=merge_tree_$fan_in
  if build "$name" merge_tree_tb -GFAN_IN="$fan_in" \
      rtl/common/skid_buffer.sv rtl/common/stream_stage.sv \
      rtl/engine/tree_node.sv rtl/engine/merge_tree.sv \
      tests/unit/merge_tree_tb.sv; then
    check "$name"
  else
    grep -m 20 Error "$BUILD/$name.build.log"
    echo "FAIL $name (build)"
    failed=1
  fi
done

exit $failed
