#!/usr/bin/env bash
# Chain rules of the floorplan check on small layouts
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/floorplan_check}
mkdir -p "$build"
cd "$root"

passed=0
failed=0

# Run the check on a layout with the given chain lengths. The layouts hold
# no macros, rows or taps, so only the scan lines of the verdict count.
run_case() {
  local label=$1
  local core=$2
  local apb=$3
  python3 "$here/scan_def.py" --core "$core" --apb "$apb" --out "$build/$label.def" || return 2
  python3 scripts/check_floorplan.py --def "$build/$label.def" --settings flow/settings.tcl --flow flow \
    > "$build/$label.log" 2>&1
  grep -q "check_floorplan: chain 15:" "$build/$label.log" || return 2
  grep -E "FAIL (chain|chains|.*scan|.*SE is)" "$build/$label.log"
}

# balanced: core_clk chains of 20 and 21, one short apb_pclk chain
echo "floorplan_check: balanced chains"
if run_case balanced 20,21,20,21,20,21,20,21,20,21,20,21,20,21,20 7; then
  echo "floorplan_check: balanced chains FAILED the chain rules, see $build/balanced.log"
  failed=$((failed + 1))
elif grep -q "check_floorplan: chain 15: 7 flip-flops in apb_pclk" "$build/balanced.log"; then
  echo "floorplan_check: balanced chains pass the chain rules"
  passed=$((passed + 1))
else
  echo "floorplan_check: balanced chains were not traced, see $build/balanced.log"
  failed=$((failed + 1))
fi

# unbalanced: one core_clk chain two flip-flops longer than the rest
echo "floorplan_check: unbalanced chains"
verdict="chains of core_clk are unbalanced: \[20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 22\]"
if run_case unbalanced 22,20,20,20,20,20,20,20,20,20,20,20,20,20,20 7 > /dev/null \
  && grep -q "FAIL $verdict" "$build/unbalanced.log"; then
  grep "FAIL chains" "$build/unbalanced.log" | sed 's/^/  /'
  echo "floorplan_check: unbalanced chains failed as they should"
  passed=$((passed + 1))
else
  echo "floorplan_check: unbalanced chains were not caught, see $build/unbalanced.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
