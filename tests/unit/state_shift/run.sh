#!/bin/bash
# State input shift check on good and bad inputs
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/state_shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# expect one verdict of the check
expect() {
    local wanted=$1 text=$2
    shift 2
    echo "state_shift: $text"
    if python3 scripts/state_shift.py --hold-margin 2 --setup-margin 3 "$@"; then
        verdict=pass
    else
        verdict=fail
    fi
    if [ "$verdict" = "$wanted" ]; then
        passed=$((passed + 1))
    else
        echo "state_shift: the check gave $verdict, $wanted wanted"
        failed=$((failed + 1))
    fi
}
inputs="--flow-hold $cases/flow_hold.rpt --flow-setup $cases/flow_setup.rpt --timing $cases/timing/func"

# shifts within their bounds pass, one past either bound fails
expect pass "a hold shift of 7 ps over 6, a setup shift of 7 ps under 12" $inputs --hold-shift 7 --setup-shift 7
expect fail "a hold shift of 5 ps pays too little hold" $inputs --hold-shift 5 --setup-shift 7
expect fail "a setup shift of 13 ps reads too much setup" $inputs --hold-shift 7 --setup-shift 13

# a wider hold difference needs a larger shift
sed 's/239.00    9.00/247.00   17.00/' $cases/flow_hold.rpt > "$work/wide_hold.rpt"
expect fail "a hold difference of 16 ps needs a hold shift of 14 ps" \
    --flow-hold "$work/wide_hold.rpt" --flow-setup $cases/flow_setup.rpt --timing $cases/timing/func \
    --hold-shift 7 --setup-shift 7

# inputs that cannot be read
expect fail "a missing flow report" --flow-hold "$work/none.rpt" --flow-setup $cases/flow_setup.rpt \
    --timing $cases/timing/func --hold-shift 7 --setup-shift 7
sed 's/(SDFHx1_ASAP7_75t_L)  230.00  236.00/(SDFHx1_ASAP7_75t_L)  230.00/' $cases/flow_hold.rpt > "$work/short_row.rpt"
expect fail "an end row that cannot be read" --flow-hold "$work/short_row.rpt" --flow-setup $cases/flow_setup.rpt \
    --timing $cases/timing/func --hold-shift 7 --setup-shift 7
mkdir -p "$work/timing/FF" "$work/timing/SS"
grep -v '^slack' $cases/timing/func/FF/sta.tsv > "$work/timing/FF/sta.tsv"
cp $cases/timing/func/SS/sta.tsv "$work/timing/SS/sta.tsv"
expect fail "sign-off tables without slack rows" --flow-hold $cases/flow_hold.rpt --flow-setup $cases/flow_setup.rpt \
    --timing "$work/timing" --hold-shift 7 --setup-shift 7

echo "$passed passed, $failed failed"
test $failed -eq 0
