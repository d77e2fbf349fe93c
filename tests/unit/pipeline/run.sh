#!/usr/bin/env bash
# Pipeline control unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/pipeline/unit}
rtl=${RTL_DIR:-$root/rtl}
models=${MODEL_DIR:-$root/tests/models}
modes=${MODES:-"basic gaps stall markers top lanes3"}
lanes_list=${LANES_LIST:-"2 1"}
seed=${SEED:-1}
jobs=${JOBS:-2}

sources=(
  "$rtl/pix_intake.v"
  "$rtl/stripe_sequencer.v"
  "$rtl/line_buffer.v"
  "$rtl/bayer_out.v"
  "$rtl/state_writeback.v"
  "$rtl/sram_256x32.v"
  "$rtl/clock_gate.v"
  "$models/fakeram7_256x32.v"
  "$models/ICGx1_ASAP7_75t_R.v"
  "$here/tb_pipeline.sv"
)

if ! command -v verilator > /dev/null; then
  echo "pipeline: verilator not found" >&2
  exit 1
fi
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "pipeline: missing $source" >&2
    exit 1
  fi
done

mode_number() {
  case $1 in
    basic) echo 0 ;;
    gaps) echo 1 ;;
    stall) echo 2 ;;
    markers) echo 3 ;;
    *) echo "pipeline: unknown mode $1" >&2; exit 1 ;;
  esac
}

top_sources=("$rtl"/*.v "$models"/*.v "$here/tb_top_smoke.sv")

passed=0
failed=0
mkdir -p "$build"

# whole top: configure over APB, stream two frames, count beats and markers
run_top() {
  local lanes=$1
  local label="lanes${lanes}_top"
  local dir="$build/$label"
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "pipeline: building $label"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --assert \
       -GLANES="$lanes" --top-module tb_top_smoke -Mdir "$dir/obj" -o sim \
       "${top_sources[@]}" > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log" | sed 's/^/  /'
    echo "pipeline: $label FAILED to build"
    failed=$((failed + 1))
    return
  fi
  echo "pipeline: running $label"
  if "$dir/obj/sim" > "$dir/run.log" 2>&1 && grep -q '^PASS$' "$dir/run.log"; then
    grep -E '^summary' "$dir/run.log" | sed 's/^/  /'
    echo "pipeline: $label passed"
    passed=$((passed + 1))
  else
    tail -n 25 "$dir/run.log" | sed 's/^/  /'
    echo "pipeline: $label FAILED (log in $dir/run.log)"
    failed=$((failed + 1))
  fi
}

# LANES = 3 must stop at elaboration, naming the reason
run_lanes3() {
  local dir="$build/lanes3"
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "pipeline: elaborating the top at LANES = 3"
  if verilator --lint-only -GLANES=3 --top-module ceiba_tnr "$rtl"/*.v "$models"/*.v > "$dir/lint.log" 2>&1; then
    echo "pipeline: lanes3 FAILED (the top elaborated)"
    failed=$((failed + 1))
  elif grep -q "ceiba_tnr_lanes_must_be_1_or_2" "$dir/lint.log"; then
    echo "pipeline: lanes3 passed"
    passed=$((passed + 1))
  else
    tail -n 10 "$dir/lint.log" | sed 's/^/  /'
    echo "pipeline: lanes3 FAILED (no reason given)"
    failed=$((failed + 1))
  fi
}

case " $modes " in
  *" lanes3 "*) run_lanes3 ;;
esac

for lanes in $lanes_list; do
  for mode in $modes; do
    if [ "$mode" = lanes3 ]; then
      continue
    fi
    if [ "$mode" = top ]; then
      run_top "$lanes"
      continue
    fi
    label="lanes${lanes}_$mode"
    dir="$build/$label"
    rm -rf "$dir"
    mkdir -p "$dir"
    echo "pipeline: building $label"
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --assert \
         -GLANES="$lanes" -GMODE="$(mode_number "$mode")" -GSEED="$seed" \
         --top-module tb_pipeline -Mdir "$dir/obj" -o sim "${sources[@]}" > "$dir/build.log" 2>&1; then
      tail -n 20 "$dir/build.log" | sed 's/^/  /'
      echo "pipeline: $label FAILED to build"
      failed=$((failed + 1))
      continue
    fi
    echo "pipeline: running $label"
    if "$dir/obj/sim" > "$dir/run.log" 2>&1 && grep -q '^PASS$' "$dir/run.log"; then
      grep -E '^(frame [0-9]+:|summary)' "$dir/run.log" | sed 's/^/  /'
      echo "pipeline: $label passed"
      passed=$((passed + 1))
    else
      tail -n 25 "$dir/run.log" | sed 's/^/  /'
      echo "pipeline: $label FAILED (log in $dir/run.log)"
      failed=$((failed + 1))
    fi
  done
done

echo "pipeline: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
