#!/bin/bash
# Block matcher unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/matcher"
build=${MATCHER_BUILD:-"$root/build/matcher/unit"}
threads=${THREADS:-2}
mkdir -p "$build"

rtl="$root/rtl/w_binning.v $root/rtl/ref_builder.v $root/rtl/block_matcher.v $root/rtl/sram_256x32.v $root/rtl/clock_gate.v $root/tests/models/fakeram7_256x32.v $root/tests/models/ICGx1_ASAP7_75t_R.v"

# build the testbench for one LANES value
build_bench() {
  local lanes=$1
  echo "build: LANES=$lanes"
  verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -GLANES="$lanes" --top-module tb_matcher -Mdir "$build/obj_$lanes" \
    "$here/tb_matcher.sv" $rtl > "$build/build_$lanes.log" 2>&1 \
    || { echo "FAIL: build LANES=$lanes, see $build/build_$lanes.log"; exit 1; }
}

failures=0

# run one case against its golden vectors
run_case() {
  local name=$1 lanes=$2 golden=$3 plus=$4
  local dir="$build/$name"
  echo "case $name: LANES=$lanes $golden $plus"
  python3 "$here/golden.py" --out "$dir" --lanes "$lanes" $golden
  if "$build/obj_$lanes/Vtb_matcher" +data="$dir" $plus > "$dir/sim.log" 2>&1 \
     && grep -q "^PASS" "$dir/sim.log"; then
    grep "^matcher" "$dir/sim.log" | sed 's/^/  /'
    echo "  PASS"
  else
    grep -E "^matcher|FAIL|Assert|assert|Error" "$dir/sim.log" | head -12 | sed 's/^/  /'
    echo "  FAIL ($dir/sim.log)"
    failures=$((failures + 1))
  fi
}

lanes_list=${LANES_LIST:-"2 1"}
for lanes in $lanes_list; do
  build_bench "$lanes"
done

for lanes in $lanes_list; do
  run_case "basic_$lanes" "$lanes" "--stripes 2 --rows 2 --seed 3" "+stripes=2 +rows=2 +no_wait=1"
  run_case "frames_$lanes" "$lanes" "--stripes 3 --rows 3 --motion-x -10 --motion-y 6 --seed 19" "+stripes=3 +rows=3 +frames=3"
  run_case "reset_$lanes" "$lanes" "--stripes 2 --rows 2 --motion-x 4 --motion-y 2 --seed 23" "+stripes=2 +rows=2 +reset_at=$((4000 * (3 - lanes)))"
  run_case "pan_up_$lanes" "$lanes" "--stripes 2 --rows 9 --motion-x 16 --motion-y 14 --seed 5" "+stripes=2 +rows=9 +no_wait=1"
  run_case "pan_down_$lanes" "$lanes" "--stripes 2 --rows 6 --motion-x -16 --motion-y -16 --cfa-x 1 --seed 7" "+stripes=2 +rows=6 +cfa_x=1 +no_wait=1"
  run_case "flat_$lanes" "$lanes" "--stripes 1 --rows 6 --kind flat --noise 0 --thresh 0" "+stripes=1 +rows=6 +thresh=0 +no_wait=1"
  run_case "random_gaps_$lanes" "$lanes" "--stripes 3 --rows 3 --kind noise --current random --cfa-y 1 --thresh 350000 --seed 11" "+stripes=3 +rows=3 +cfa_y=1 +thresh=350000 +gap=30 +tap_gap=20"
  run_case "stall_small_$lanes" "$lanes" "--stripes 2 --rows 3 --motion-x 6 --motion-y -4 --seed 13" "+stripes=2 +rows=3 +stall_line=40 +stall_cycles=$((1000 + 1500 * (2 - lanes)))"
  run_case "stall_large_$lanes" "$lanes" "--stripes 1 --rows 9 --motion-x 16 --motion-y 14 --seed 17" "+stripes=1 +rows=9 +stall_line=245 +stall_cycles=$((150 + 250 * (2 - lanes)))"
done

# The check itself must reject a wrong expectation.
first=${lanes_list%% *}
echo "case corrupt_$first: one expected SAD off by one, must fail"
dir="$build/corrupt_$first"
python3 "$here/golden.py" --out "$dir" --lanes "$first" --stripes 1 --rows 2 --seed 3 --corrupt 4
if "$build/obj_$first/Vtb_matcher" +data="$dir" +stripes=1 +rows=2 > "$dir/sim.log" 2>&1; then
  echo "  FAIL: the testbench passed a wrong expectation"
  failures=$((failures + 1))
else
  grep "^FAIL" "$dir/sim.log" | head -2 | sed 's/^/  /'
  echo "  PASS (rejected)"
fi

# The matcher's own checks must stop a line admitted before its windows.
echo "case early_$first: odd lines admitted without odd_line_ready, must fail"
dir="$build/stall_large_$first"
if "$build/obj_$first/Vtb_matcher" +data="$dir" +stripes=1 +rows=9 +stall_line=245 +stall_cycles=150 +ignore_ready=1 \
   > "$build/early_$first.log" 2>&1; then
  echo "  FAIL: the matcher accepted an odd line before its windows"
  failures=$((failures + 1))
else
  grep -m 2 -i "assert" "$build/early_$first.log" | sed 's/^/  /'
  echo "  PASS (rejected)"
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures case(s)"
  exit 1
fi
echo "PASS: all cases"
