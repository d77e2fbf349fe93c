#!/bin/bash
# Flow result check on its bad inputs
set -u
cd "$(dirname "$0")/../../.."
summary=tests/unit/flow_result/negative_setup
rows=$(mktemp -d)
trap 'rm -rf "$rows"' EXIT
passed=0
failed=0

# expect one verdict of the check on the summary with negative setup
expect() {
    local wanted=$1 name=$2 row=$3 text=$4
    echo "flow_result: $text"
    printf '%s\n' "$row" > "$rows/pending"
    if python3 scripts/check_flow_result.py --reports $summary --name "$name" --pending "$rows/pending"; then
        verdict=pass
    else
        verdict=fail
    fi
    if [ "$verdict" = "$wanted" ]; then
        passed=$((passed + 1))
    else
        echo "flow_result: the check gave $verdict, $wanted wanted"
        failed=$((failed + 1))
    fi
}

# rows that must not cover the miss
expect fail ceiba_tnr "" "negative setup with nothing pending must fail"
expect fail ceiba_tnr "ceiba_tnr-compact:flow_slack:setup/*/SS  compact only" \
    "a row of the compact outline must not cover the standard one"
expect fail ceiba_tnr-compact "ceiba_tnr-compact:flow_slack:hold/*/FF  hold only" \
    "a row of another item must not cover setup"
expect fail ceiba_tnr-compact "ceiba_tnr-compact:power:setup/*/SS  other check" \
    "a row of another check must not cover setup"
expect fail ceiba_tnr-compactx "ceiba_tnr-compact:flow_slack:setup/*/SS  prefix" \
    "a row must not cover a longer name that it only begins"

# rows that cover it
expect pass ceiba_tnr-compact "ceiba_tnr-compact:flow_slack:setup/*/SS  compact only" \
    "the compact outline's own row covers it"
expect pass ceiba_tnr-compact "ceiba_tnr:slack:setup/*/SS  base name" \
    "the base name's row covers every outline"

echo "$passed passed, $failed failed"
test $failed -eq 0
