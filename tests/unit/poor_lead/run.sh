#!/usr/bin/env bash
# Poor-match flag lead check
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/poor_lead/unit}
rtl=${RTL_DIR:-$root/rtl}
jobs=${JOBS:-2}
minimum=10
structure=17

sources=(
  "$rtl/sync_2ff.v"
  "$rtl/config_cdc.v"
  "$here/tb_poor_lead.sv"
)

if ! command -v verilator > /dev/null; then
  echo "poor_lead: verilator not found" >&2
  exit 1
fi
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "poor_lead: missing $source" >&2
    exit 1
  fi
done

# build once
rm -rf "$build"
mkdir -p "$build"
echo "poor_lead: building"
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
     --top-module tb_poor_lead -Mdir "$build/obj" -o sim "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log" | sed 's/^/  /'
  echo "poor_lead: FAILED to build"
  exit 1
fi

passed=0
failed=0

# run the leads that must pass, from a random start state
for lead in $minimum $structure; do
  for seed in 1 2; do
    log="$build/lead${lead}_seed${seed}.log"
    echo "poor_lead: lead $lead, seed $seed"
    "$build/obj/sim" +lead="$lead" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^PASS$' "$log" && ! grep -q 'config_cdc:' "$log"; then
      grep '^poor_lead: poor_seen' "$log" | sed 's/^/  /'
      echo "poor_lead: lead $lead passed"
      passed=$((passed + 1))
    else
      tail -n 10 "$log" | sed 's/^/  /'
      echo "poor_lead: lead $lead FAILED (exit $status, log in $log)"
      failed=$((failed + 1))
    fi
  done
done

# run every shorter lead, which must fire the assertion once, at the first frame end, and stop the run
for lead in $(seq $((minimum - 1)) -1 0); do
  log="$build/lead${lead}.log"
  message="config_cdc: poor_seen copied $lead core cycles before frame_active_held fell, at least $minimum needed"
  echo "poor_lead: lead $lead, short by $((minimum - lead))"
  "$build/obj/sim" +lead="$lead" > "$log" 2>&1
  status=$?
  fired=$(grep -c -F "$message" "$log")
  if [ $status -ne 0 ] && [ "$fired" -eq 1 ] && [ "$(grep -c 'Assertion failed' "$log")" -eq 1 ] && ! grep -q '^PASS$' "$log"; then
    grep -F "$message" "$log" | sed 's/^/  /'
    echo "poor_lead: lead $lead fired once and failed the run, as it must"
    passed=$((passed + 1))
  else
    tail -n 10 "$log" | sed 's/^/  /'
    echo "poor_lead: lead $lead FAILED: exit $status, the assertion fired $fired times (log in $log)"
    failed=$((failed + 1))
  fi
done

echo "poor_lead: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
