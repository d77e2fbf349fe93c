#!/usr/bin/env bash
# Read stream stall at a frame's end
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/read_stall/unit}
rtl=${RTL_DIR:-$root/rtl}
models=${MODEL_DIR:-$root/tests/models}
jobs=${JOBS:-2}
hold_line=${HOLD_LINE:-241}
holds_lanes2=${HOLDS_LANES2:-"0 3000 4000 20000"}
holds_lanes1=${HOLDS_LANES1:-"0 5000 7000 20000"}
case_name=edges96
case_files="params config estimate pixels bayer write"

if ! command -v verilator > /dev/null; then
  echo "read_stall: verilator not found" >&2
  exit 1
fi
if ! compgen -G "$rtl/*.v" > /dev/null; then
  echo "read_stall: no RTL in $rtl" >&2
  exit 1
fi
for file in $case_files; do
  if [ ! -f "$root/tests/cases/$case_name/$file.hex" ]; then
    echo "read_stall: missing tests/cases/$case_name/$file.hex" >&2
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build"
sources=("$rtl"/*.v "$models"/*.v "$here/tb_read_stall.sv")

# The committed case is made for two lanes, and the matcher's candidates
# depend on the lane count, so the one-lane case comes from the same generator.
echo "read_stall: generating $case_name for one lane"
if ! python3 - "$root" "$build/cases" "$case_name" > "$build/cases.log" 2>&1 <<'EOF'
import sys
from pathlib import Path
sys.path.insert(0, str(Path(sys.argv[1]) / "model"))
import make_cases
make_cases.CASE_LANES[sys.argv[3]] = 1
make_cases.make_case(sys.argv[3], Path(sys.argv[2]), None)
EOF
then
  tail -n 10 "$build/cases.log" | sed 's/^/  /'
  echo "read_stall: FAILED to generate the one-lane case"
  exit 1
fi
for file in $case_files; do
  if [ ! -s "$build/cases/$case_name/$file.hex" ]; then
    echo "read_stall: missing $build/cases/$case_name/$file.hex" >&2
    exit 1
  fi
done

passed=0
failed=0

# Run one hold, judged by the bench's verdict, the exit status and the RTL's own assertions
run_hold() {
  local log="$build/$1.log"
  local lanes=$2
  local hold=$3
  local case_dir=$4
  shift 4
  local start end status asserts verdict seconds
  start=$(date +%s.%N)
  # keep going after an assertion so that the run still reports its mismatches and any hang
  "$build/lanes$lanes/sim" +case_dir="$case_dir" +hold_line="$hold_line" +hold_cycles="$hold" \
    +verilator+error+limit+1000000 "$@" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
  asserts=$(grep -c 'Assertion failed' "$log")
  verdict=$(grep -m 1 '^read_stall: verdict' "$log" | sed 's/^read_stall: verdict //')
  if [ -z "$verdict" ]; then
    verdict="no verdict, exit status $status"
  fi
  if [ "$asserts" -gt 0 ]; then
    verdict="$verdict, $asserts RTL assertions ($(grep -m 1 -o '[a-z_]*\.v:[0-9]*: Assertion failed' "$log" | sed 's/: Assertion failed//'))"
  fi
  RUN_LINE="LANES $lanes, hold $hold after line $hold_line: $verdict, $seconds s"
  [ $status -eq 0 ] && [ "$asserts" -eq 0 ] && grep -q '^PASS$' "$log"
}

# Build once per lane count
for lanes in 2 1; do
  echo "read_stall: building LANES $lanes"
  if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -GLANES="$lanes" \
       --top-module tb_read_stall -Mdir "$build/lanes$lanes" -o sim "${sources[@]}" > "$build/build_lanes$lanes.log" 2>&1; then
    tail -n 20 "$build/build_lanes$lanes.log" | sed 's/^/  /'
    echo "read_stall: FAILED to build LANES $lanes"
    exit 1
  fi
done

# Hold the read stream after the chosen line of the first frame
for lanes in 2 1; do
  if [ "$lanes" -eq 2 ]; then
    holds=$holds_lanes2
    case_dir=$root/tests/cases/$case_name
  else
    holds=$holds_lanes1
    case_dir=$build/cases/$case_name
  fi
  for hold in $holds; do
    if run_hold "lanes${lanes}_hold$hold" "$lanes" "$hold" "$case_dir"; then
      echo "read_stall: passed $RUN_LINE"
      passed=$((passed + 1))
    else
      echo "read_stall: FAILED $RUN_LINE"
      failed=$((failed + 1))
    fi
  done
done

# Spoil one expected beat of each output, which both frames must then miss
for stream in bayer write; do
  if [ "$stream" = bayer ]; then
    beat=5000
    place="Bayer beat $beat"
  else
    beat=13600
    place="state write beat $beat"
  fi
  log="$build/spoiled_$stream.log"
  run_hold "spoiled_$stream" 2 0 "$root/tests/cases/$case_name" +corrupt_"$stream"="$beat"
  if grep -q '^FAIL$' "$log" && grep -q "^read_stall: verdict FAIL, frame 1 1 mismatches, frame 2 1 mismatches, first at frame 1 $place " "$log"; then
    echo "read_stall: passed spoiled $place caught in both frames, $RUN_LINE"
    passed=$((passed + 1))
  else
    echo "read_stall: FAILED spoiled $place not caught as it must be, $RUN_LINE"
    failed=$((failed + 1))
  fi
done

echo "read_stall: logs in $build"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
