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

# the refusal cases, each on the trial change's layout
eco_start=(ECO_PARENT=trial)
source "$here/expect.sh"

# Make the trial change, the parent of every case, and check it against
# its sums.
mkdir -p "$build"
echo "metal_eco: trial change"
make --no-print-directory eco-sums-check ECO=trial ECO_BASE_BUILD=0 > "$build/trial.log" 2>&1 || {
  tail -n 20 "$build/trial.log"
  echo "metal_eco: FAIL: the trial change was not made to its sums, see $build/trial.log"
  exit 1
}
grep '^eco: trial' "$build/trial.log" | sed 's/^/  /'

# Check the trial layout's spares with the trial's list of used spares.
echo "metal_eco: floorplan check of the trial layout with its used spares"
python3 scripts/check_floorplan.py --def build/eco_trial/final/ceiba_tnr.def --settings flow/settings.tcl --flow flow \
  --used-spares tests/cases/metal_eco/trial/spares.txt > "$build/trial_floorplan.log" 2>&1 || {
  grep FAIL "$build/trial_floorplan.log" | sed 's/^/  /'
  echo "metal_eco: FAIL: the floorplan check refused the trial layout, see $build/trial_floorplan.log"
  exit 1
}
grep -E 'listed spares|all checks passed' "$build/trial_floorplan.log" | sed 's/^/  /'

# spare kind
cases=tests/cases/metal_eco
expect_stop missing_kind $cases/missing_kind.tcl "no spare cluster holds MAJx2"
expect_stop wrong_kind $cases/wrong_kind.tcl "not the SDFHx1 that the edit asks for"

# reach, of the nearest spare and of a named one
expect_stop beyond_reach $cases/beyond_reach.tcl "beyond the reach of 60.0 um"
expect_stop far_spare $cases/far_spare.tcl "beyond the reach of 60.0 um"

# a spare taken twice in one change, and one that the trial change uses
expect_stop taken_twice $cases/taken_twice.tcl "already taken by this change"
expect_stop used_earlier $cases/used_earlier.tcl "already used by an earlier change"

# a start that is not the recorded one
expect_stop wrong_start $cases/revision_bit2.tcl "eco_trial/final/ceiba_tnr.odb is not the layout recorded in .*/wrong_start.sha256" \
  ECO_START_SUMS=$cases/wrong_start.sha256

# The stage reads the base in place of the named parent, the trial change.
expect_stop wrong_parent $cases/revision_bit2.tcl "flow/final/ceiba_tnr.odb is not the layout recorded in .*/trial.sha256" \
  ECO_START=build/flow/final

# a path taken below zero, found only once the change is routed
expect_slack_stop slack_below_zero $cases/slack_below_zero.tcl "negative slack: setup at slow, new ends below zero: 1"

# A start with an end below zero: the layout that slack_below_zero routed
# before it stopped, with its DEF's sum. The same tap once more, on the next
# spare buffer, makes that end worse.
start=$root/$build/slack_start
mkdir -p "$start"
ln -sf "$root/$build/slack_below_zero/metal_eco.odb" "$start/ceiba_tnr.odb"
ln -sf "$root/$build/slack_below_zero/metal_eco.spef" "$start/ceiba_tnr.spef"
sum=$(sha256sum "$build/slack_below_zero/metal_eco.def" | cut -d ' ' -f 1)
echo "$sum  final/ceiba_tnr.def" > "$build/slack_start.sha256"
expect_slack_stop slack_worse $cases/slack_below_zero.tcl "negative slack: setup at slow.*ends worse than at the start: " \
  ECO_START=$start ECO_START_SUMS=$build/slack_start.sha256

# The parent's layout differs from its sums: a copy of the trial change's
# folder, with one cell of its DEF fixed in place of placed.
parent=$build/parent_sums_trial
mkdir -p "$parent"
cp -a build/eco_trial/hash "$parent/"
cp -al build/eco_trial/final "$parent/"
sed '0,/ + PLACED /s// + FIXED /' build/eco_trial/final/ceiba_tnr.def > "$parent/final/ceiba_tnr.def.new"
mv "$parent/final/ceiba_tnr.def.new" "$parent/final/ceiba_tnr.def"
expect_stop parent_sums $cases/revision_bit2.tcl "the trial layout in $parent is not the one recorded in" \
  ECO_PARENT_BUILD=$parent

echo "$passed passed, $failed failed"
test $failed -eq 0
