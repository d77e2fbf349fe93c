#!/usr/bin/env bash
# State path unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/state_path/unit}
modes=${MODES:-"basic stall lag markers reset"}
lanes_list=${LANES_LIST:-"2 1"}
seed=${SEED:-1}
jobs=${JOBS:-2}
rtl=${RTL_DIR:-$root/rtl}

sources=(
  "$rtl/prefetch.v"
  "$rtl/state_window.v"
  "$rtl/warp_fetch.v"
  "$rtl/sram_256x64.v"
  "$rtl/clock_gate.v"
  "$root/tests/models/fakeram_256x64.v"
  "$root/tests/models/ICGx1_ASAP7_75t_R.v"
  "$here/tb_state_path.sv"
)

for tool in verilator iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "state_path: $tool not found" >&2
    exit 1
  fi
done

passed=0
failed=0

run_one() {
  local label=$1
  shift
  echo "state_path: running $label"
  # pass only on the closing line and without a failed check
  if "$@" > "$build/$label.log" 2>&1 && grep -q '^PASS$' "$build/$label.log" \
       && ! grep -q -E 'ERROR|%Error|Assertion failed' "$build/$label.log"; then
    grep -E '^(frame|summary)' "$build/$label.log" | sed 's/^/  /'
    echo "state_path: $label passed"
    passed=$((passed + 1))
  else
    tail -n 20 "$build/$label.log" | sed 's/^/  /'
    echo "state_path: $label FAILED (log in $build/$label.log)"
    failed=$((failed + 1))
  fi
}

mkdir -p "$build"

for lanes in $lanes_list; do
  # build the two-state model
  echo "state_path: building LANES=$lanes"
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module tb_state_path -GLANES="$lanes" \
    --Mdir "$build/verilator_l$lanes" -o sim "${sources[@]}" > "$build/build_l$lanes.log" 2>&1 \
    || { tail -n 30 "$build/build_l$lanes.log"; echo "state_path: build failed"; exit 1; }
  iverilog -g2012 -o "$build/icarus_l$lanes.vvp" -s tb_state_path -P tb_state_path.LANES="$lanes" \
    "${sources[@]}" > "$build/icarus_build_l$lanes.log" 2>&1 \
    || { tail -n 30 "$build/icarus_build_l$lanes.log"; echo "state_path: four-state build failed"; exit 1; }

  for mode in $modes; do
    # start every register from a random value
    run_one "l${lanes}_${mode}" "$build/verilator_l$lanes/sim" "+$mode" "+seed=$seed" \
      +verilator+rand+reset+2 "+verilator+seed+$seed"
  done

  # repeat two runs in four states
  for mode in basic reset; do
    run_one "l${lanes}_${mode}_four_state" vvp -n "$build/icarus_l$lanes.vvp" "+$mode" "+seed=$seed"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
