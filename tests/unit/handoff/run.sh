#!/usr/bin/env bash
# Hand-off view check on bad inputs
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/handoff_bad}
cd "$root"
rm -rf "$build"
mkdir -p "$build/empty" "$build/read"

passed=0
failed=0

# Run the check on one input. It must end as expected and print the given
# line, so that a check that could not run does not count.
expect() {
  local outcome=$1
  local label=$2
  local verdict=$3
  shift 3
  local log=$build/$label.log
  echo "handoff_check: $label"
  "$@" > "$log" 2>&1
  local status=$?
  if { [ "$outcome" = fail ] && [ $status -eq 0 ]; } || { [ "$outcome" = pass ] && [ $status -ne 0 ]; }; then
    tail -n 5 "$log" | sed 's/^/  /'
    echo "handoff_check: $label did not $outcome, see $log"
    failed=$((failed + 1))
  elif grep -q -- "$verdict" "$log"; then
    grep -E 'FAIL|PASS|has no|not found|needs|resolved' "$log" | sed 's/^/  /'
    echo "handoff_check: $label did $outcome as it should"
    passed=$((passed + 1))
  else
    tail -n 5 "$log" | sed 's/^/  /'
    echo "handoff_check: $label ended without its verdict, see $log"
    failed=$((failed + 1))
  fi
}

check="python3 scripts/check_handoff.py"

# abstract: the good one, then the same with the pin data_out removed
expect pass abstract "handoff: PASS" \
  $check lef tests/unit/handoff/block.lef --def tests/unit/handoff/block.def
expect fail abstract_pin_missing "port data_out has no pin" \
  $check lef tests/unit/handoff/pin_missing.lef --def tests/unit/handoff/block.def

# constraints that still need the sign-off command's helper
expect fail constraints_helper "needs a file of this machine" \
  $check sdc tests/unit/handoff/helper.sdc

# constraints that name a port the netlist lacks, read by the timer
cp tests/unit/handoff/small_netlist.v "$build/read/ceiba_tnr.v"
cp tests/unit/handoff/unmatched.sdc "$build/read/ceiba_tnr_func_tt.sdc"
echo "handoff_check: reading unmatched.sdc with a small netlist"
HANDOFF_DIR=$build/read HANDOFF_CORNER=tt HANDOFF_MODE=func sta -no_init -exit flow/handoff/read_check.tcl \
  > "$build/read/read_func_tt.log" 2>&1
expect fail constraints_unmatched "port 'data_valid' not found" \
  $check sdc "$build/read/ceiba_tnr_func_tt.sdc" --log "$build/read/read_func_tt.log"

# a folder without views
expect fail views_missing "views missing or empty" \
  $check views "$build/empty" --def tests/unit/handoff/block.def --logs "$build/empty"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
