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
  shift 3
  local log=$build/$label/logs/metal_eco.log
  echo "metal_eco: $label"
  make --no-print-directory eco-layout ECO_BASE_BUILD=0 ECO_BUILD=$build/$label ECO_CHANGE=$change "$@" \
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
cases=tests/cases/metal_eco
expect_stop missing_kind $cases/missing_kind.tcl "no spare cluster holds MAJx2"
expect_stop beyond_reach $cases/beyond_reach.tcl "beyond the reach of 60.0 um"
expect_stop far_spare $cases/far_spare.tcl "beyond the reach of 60.0 um"
expect_stop taken_twice $cases/taken_twice.tcl "already taken by this change"
expect_stop wrong_start $cases/missing_kind.tcl "is not the layout recorded in" ECO_START_SUMS=$cases/wrong_start.sha256

# on the layout of change rev2, made first on the base and rev1
expect_stop used_earlier $cases/used_earlier.tcl "already used by an earlier change" ECO=rev2_used ECO_PARENT=rev2

echo "$passed passed, $failed failed"
test $failed -eq 0
