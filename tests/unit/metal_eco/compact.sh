#!/usr/bin/env bash
# Metal-only stage on the compact base
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=build/metal_eco_bad_compact
cases=tests/cases/metal_eco
cd "$root"
rm -rf "$build"
mkdir -p "$build"

passed=0
failed=0

# Stop the whole test on a step that must pass.
must_pass() {
  local label=$1
  shift
  echo "metal_eco: $label"
  "$@" > "$build/$label.log" 2>&1 || {
    tail -n 20 "$build/$label.log" | sed 's/^/  /'
    echo "metal_eco: FAIL: $label, see $build/$label.log"
    exit 1
  }
}

# A make run that must fail with the given message, before any stage.
expect_refusal() {
  local label=$1
  local message=$2
  shift 2
  local log=$build/$label.make.log
  echo "metal_eco: $label"
  make --no-print-directory "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "metal_eco: $label passed, and it must fail"
    failed=$((failed + 1))
  elif ! grep -q -- "$message" "$log"; then
    tail -n 5 "$log" | sed 's/^/  /'
    echo "metal_eco: $label failed without its message, see $log"
    failed=$((failed + 1))
  elif grep -q 'eco: metal_eco started' "$log"; then
    echo "metal_eco: $label started the stage, see $log"
    failed=$((failed + 1))
  else
    grep -m 1 -e "$message" "$log" | sed 's/^/  /'
    echo "metal_eco: $label refused as it should"
    passed=$((passed + 1))
  fi
}

# the refusal cases, each on the compact base
eco_start=(OUTLINE=compact)
source "$here/expect.sh"

# The compact base must stand in build/compact with its recorded sums. A
# missing base fails here.
must_pass compact_base make --no-print-directory eco-base-check OUTLINE=compact ECO_BASE_BUILD=0
grep -E '^eco: (base|the synthesized)' "$build/compact_base.log" | sed 's/^/  /'

# Make the compact trial change and check it against its sums.
must_pass compact_trial make --no-print-directory eco-sums-check ECO=compact_trial OUTLINE=compact ECO_BASE_BUILD=0
grep -E '^eco: (compact_trial|metal_eco done)' "$build/compact_trial.log" | sed 's/^/  /'

# Check the trial layout's spares with the trial's list of used spares.
must_pass compact_trial_floorplan python3 scripts/check_floorplan.py --def build/eco_compact_trial/final/ceiba_tnr.def \
  --settings flow/settings.tcl --settings flow/compact/settings.tcl --flow flow \
  --used-spares $cases/compact_trial/spares.txt
grep -E 'listed spares|all checks passed' "$build/compact_trial_floorplan.log" | sed 's/^/  /'

# a named spare beyond reach on the compact base
expect_stop compact_far_spare $cases/compact_far_spare.tcl "beyond the reach of 60.0 um"

# A tap on the slowest setup path of the compact base, found only once the
# change is routed. On a base that does not meet timing the same tap makes a
# path below zero worse, under the same message.
expect_slack_stop compact_slack $cases/compact_slack.tcl "negative slack: setup at slow"

# a change of one base run on the other
expect_refusal compact_trial_on_standard "compact_trial is a change of the compact base" \
  eco-layout ECO=compact_trial ECO_BASE_BUILD=0 ECO_BUILD=$build/compact_trial_on_standard
expect_refusal trial_on_compact "trial is a change of the standard base" \
  eco-layout ECO=trial OUTLINE=compact ECO_BASE_BUILD=0 ECO_BUILD=$build/trial_on_compact

# Compact sums whose synthesized netlist is not the standard base's: the
# standard sums are copied with another sum for the netlist.
sed 's/^[0-9a-f]\{64\}\(  synth\/ceiba_tnr\.v\)$/0000000000000000000000000000000000000000000000000000000000000000\1/' \
  eco/base.sha256 > $build/other_synth.sha256
expect_refusal other_synth "the standard base's netlist sums to 0000" \
  eco-base-check OUTLINE=compact ECO_BASE_BUILD=0 ECO_STANDARD_SUMS=$build/other_synth.sha256
expect_refusal other_synth_record "the standard base's netlist sums to 0000" \
  eco-base-record OUTLINE=compact ECO_BASE_BUILD=0 ECO_STANDARD_SUMS=$build/other_synth.sha256 \
  ECO_BASE_SUMS=$build/other_synth_record.sha256
if compgen -G "$build/other_synth_record.sha256*" > /dev/null; then
  echo "metal_eco: other_synth_record left a sums file behind in $build"
  failed=$((failed + 1))
fi

# compact sums that leave out the GDS
grep -v '\.gds$' eco/base_compact.sha256 > $build/no_gds.sha256
expect_refusal no_gds "no_gds.sha256 names build/compact/final/ceiba_tnr.def build/compact/final/ceiba_tnr.v" \
  eco-base-check OUTLINE=compact ECO_BASE_BUILD=0 ECO_BASE_SUMS=$build/no_gds.sha256

echo "$passed passed, $failed failed"
test $failed -eq 0
