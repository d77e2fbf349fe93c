#!/usr/bin/env bash
# Metal-only stage on a change that it cannot make
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=build/metal_eco_bad
cd "$root"
rm -rf "$build"

passed=0
failed=0

# Run the stage on one bad change file. It must fail with the given message
# and must not have started routing, so that a stage that could not run at
# all does not count.
expect_stop() {
  local label=$1
  local change=$2
  local message=$3
  local log=$build/$label/logs/metal_eco.log
  echo "metal_eco: $label"
  make --no-print-directory eco-layout ECO_BASE_BUILD=0 ECO_BUILD=$build/$label ECO_CHANGE=$change \
    > "$build/$label.make.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "metal_eco: $label passed, and it must fail"
    failed=$((failed + 1))
  elif [ ! -f "$log" ] || ! grep -q -- "$message" "$log"; then
    tail -n 5 "$build/$label.make.log" | sed 's/^/  /'
    echo "metal_eco: $label failed without its message, see $build/$label.make.log"
    failed=$((failed + 1))
  elif grep -q '^eco: routing' "$log" || [ -e "$build/$label/final/ceiba_tnr.def" ]; then
    echo "metal_eco: $label stopped only after routing had started, see $log"
    failed=$((failed + 1))
  else
    grep '^eco: FAIL' "$log" | sed 's/^/  /'
    echo "metal_eco: $label failed before routing as it should"
    passed=$((passed + 1))
  fi
}

mkdir -p "$build"
expect_stop missing_kind tests/cases/metal_eco/missing_kind.tcl "no spare cluster holds MAJx2"

echo "$passed passed, $failed failed"
test $failed -eq 0
