#!/usr/bin/env bash
# Layout readers of the compact outline
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../../.." && pwd -P)
build=${BUILD_DIR:-$root/build/outline_readers}
mkdir -p "$build"
cd "$root"

# Drop the flags and variables of a make that runs this test, so that each
# dry run sees only its own.
unset MAKEFLAGS MFLAGS MAKELEVEL

passed=0
failed=0

# Print the paths of a dry run that belong to the standard outline: a file
# of its layout other than synthesis, or a folder that its readers write.
standard_paths() {
  grep -oE "[^[:space:]\"'=;:,(){}|<>]*build/[^[:space:]\"'=;:,(){}|<>]*" "$1" \
    | sed "s#^$root/##" | sort -u \
    | grep -E '^build/flow(/|$)|^build/(own_checks|handoff|power_breakdown|bus_plan)(/|$)|^build/signoff/ceiba_tnr(-1g475)?(/|$)' \
    | grep -vE '^build/flow/(synth(/.*)?|hash|hash/synth\.sha(\.new)?|logs|logs/synth\.log)$'
}

# Dry-run a target with OUTLINE=compact and any other variables given. It
# passes when make succeeds, the commands name build/compact, every sign-off
# configuration that they name is the compact outline's, and nothing
# belongs to the standard outline.
dry_run() {
  local label=$1
  shift
  local log=$build/$label.log
  make -n --no-print-directory OUTLINE=compact "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    tail -n 5 "$log" | sed 's/^/  /'
    echo "outline_readers: $label: FAIL: make -n ended with exit $status"
    return 1
  fi
  if ! grep -q 'build/compact/' "$log"; then
    echo "outline_readers: $label: FAIL: no command names build/compact, see $log"
    return 1
  fi
  local config
  for config in $(grep -oE 'signoff/[[:alnum:]_-]+\.toml' "$log" | sort -u); do
    if [ ! -f "$config" ]; then
      echo "outline_readers: $label: FAIL: no configuration $config"
      return 1
    fi
    if ! grep -q '^layout = "build/compact"$' "$config" || ! grep -q '^name = "ceiba_tnr-compact' "$config"; then
      echo "outline_readers: $label: FAIL: $config is not the compact outline's"
      return 1
    fi
  done
  local stray
  stray=$(standard_paths "$log")
  if [ -n "$stray" ]; then
    echo "$stray" | head -n 5 | sed 's/^/  /'
    [ "$(echo "$stray" | wc -l)" -le 5 ] || echo "  and $(( $(echo "$stray" | wc -l) - 5 )) more"
    echo "outline_readers: $label: FAIL: the commands name the standard outline's files, see $log"
    return 1
  fi
  echo "outline_readers: $label: PASS: $(grep -c 'build/compact/' "$log") lines name build/compact, none the standard layout"
  return 0
}

# Run a target that must pass.
expect_pass() {
  echo "outline_readers: make -n $1 OUTLINE=compact"
  if dry_run "$1" "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Run a case that must fail and print the given text.
expect_failure() {
  local label=$1
  local text=$2
  shift 2
  echo "outline_readers: $label, which must fail"
  local output
  output=$(dry_run "$label" "$@")
  local status=$?
  echo "$output" | sed 's/^/  /'
  if [ $status -eq 0 ]; then
    echo "outline_readers: $label PASSED a bad wiring"
    failed=$((failed + 1))
  elif grep -qF -- "$text" <<< "$output"; then
    echo "outline_readers: $label failed as it should"
    passed=$((passed + 1))
  else
    echo "outline_readers: $label failed without naming $text"
    failed=$((failed + 1))
  fi
}

# bad wiring: a reader left on the standard layout or folders
expect_failure own_def_standard "build/flow/final/ceiba_tnr.def" own-checks OWN_DEF=build/flow/final/ceiba_tnr.def
expect_failure handoff_dir_standard "build/handoff/ceiba_tnr.gds" handoff HANDOFF_DIR=build/handoff
expect_failure power_signoff_standard "build/signoff/ceiba_tnr/report.json" power-breakdown POWER_SIGNOFF_DIR=build/signoff/ceiba_tnr
expect_failure config_standard "signoff/ceiba_tnr.toml is not the compact outline's" signoff-compact SIGNOFF_CONFIG=signoff/ceiba_tnr.toml
expect_failure bus_plan_out_standard "build/bus_plan" bus-plan BUS_PLAN_OUT=build/bus_plan

# the readers of the compact outline
for target in signoff-compact signoff-compact-1g475 own-checks power-breakdown handoff handoff-compare \
  flow-classes flow-picture flow-early bus-plan equivalence; do
  expect_pass $target
done

echo "outline_readers: $passed passed, $failed failed"
test $failed -eq 0
