#!/usr/bin/env bash
# Own checks on bad inputs
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/own_checks/bad}
cd "$root"
mkdir -p "$build"

passed=0
failed=0

# Run one check on its bad input. It must exit non-zero and print its own
# verdict line, so that a check that could not run does not count.
expect_failure() {
  local label=$1
  local verdict=$2
  shift 2
  local log=$build/$label.log
  echo "own_checks: $label on its bad input"
  if "$@" > "$log" 2>&1; then
    echo "own_checks: $label PASSED a bad input, see $log"
    failed=$((failed + 1))
  elif grep -q -- "$verdict" "$log"; then
    grep -E -e 'FAIL|FIGURE' -e "$verdict" "$log" | sed 's/^/  /'
    echo "own_checks: $label failed as it should"
    passed=$((passed + 1))
  else
    tail -n 15 "$log" | sed 's/^/  /'
    echo "own_checks: $label failed without its verdict, see $log"
    failed=$((failed + 1))
  fi
}

# Run one check on a good input. It must pass with its own verdict line.
expect_pass() {
  local label=$1
  local verdict=$2
  shift 2
  local log=$build/$label.log
  echo "own_checks: $label on its good input"
  if "$@" > "$log" 2>&1 && grep -q -- "$verdict" "$log"; then
    grep -E 'PASS|listed spare' "$log" | sed 's/^/  /'
    echo "own_checks: $label passed as it should"
    passed=$((passed + 1))
  else
    tail -n 15 "$log" | sed 's/^/  /'
    echo "own_checks: $label did not pass its good input, see $log"
    failed=$((failed + 1))
  fi
}

checks="make --no-print-directory -f tools/checks.mk OWN_BUILD=$build"

# SLVT share: two of five cells are SLVT
expect_failure slvt "slvt_share: FAIL: SLVT 2 of 5" \
  $checks check-slvt OWN_SLVT_NETLIST=tests/unit/own_checks/slvt_heavy.v

# four states: a top whose bay_out_valid register has no reset
expect_failure four_state "four_state: bay_out_valid is x" \
  $checks check-four-state OWN_FOUR_STATE_FILES=tests/unit/own_checks/unreset_top.v

# fetch latency: one data station too many
expect_failure fetch_latency "fetch_latency: FAIL: latency 7 cycles against 6" \
  $checks check-fetch OWN_FETCH_WRAP=warp_fetch:tests/unit/own_checks/late_warp_fetch.v

# scan: one chain with a register off scan_en, one behind a closed clock gate
expect_failure scan_shift "scan_shift: chain 5 does not shift" \
  $checks check-scan OWN_SCAN_NETLIST=tests/unit/own_checks/scan_broken.v

# scan with used spares: four spare flip-flops joined to chains 0, 2 and 15
spares=tests/unit/own_checks/scan_spares
expect_pass scan_spares "scan_shift: PASS: 16 chains of 36 flip-flops shift.*4 listed spare flip-flops" \
  $checks check-scan OWN_BUILD=$build/scan_spares OWN_SCAN_NETLIST=$spares.v OWN_USED_SPARES=$spares.txt

# the same, with the collector left out of the list
grep -v "^spare_c00_sdfh_0 " $spares.txt > "$build/spares_unlisted.txt"
expect_failure scan_spare_unlisted "scan_shift: chain 0 runs through the spare spare_c00_sdfh_0, which is not listed" \
  $checks check-scan OWN_BUILD=$build/scan_spare_unlisted OWN_SCAN_NETLIST=$spares.v \
  OWN_USED_SPARES="$build/spares_unlisted.txt"

# the same, with the flag's D left open
sed 's/\.D(collect_q), \.SE(scan_en), \.SI(chain2_q0)/.D(), .SE(scan_en), .SI(chain2_q0)/' $spares.v \
  > "$build/spares_loose.v"
expect_failure scan_spare_loose "scan_shift: listed spare pin spare_c00_sdfh_1/D is loose" \
  $checks check-scan OWN_BUILD=$build/scan_spare_loose OWN_SCAN_NETLIST="$build/spares_loose.v" \
  OWN_USED_SPARES=$spares.txt

# the same, with a listed spare that the netlist lacks and a listed cell that is no spare
{ cat $spares.txt; echo "spare_c07_inv_0   not placed"; echo "chain1_f0   a chain flip-flop"; } \
  > "$build/spares_strange.txt"
expect_failure scan_spare_strange "scan_shift: listed spare spare_c07_inv_0 is not in the netlist" \
  $checks check-scan OWN_BUILD=$build/scan_spare_strange OWN_SCAN_NETLIST=$spares.v \
  OWN_USED_SPARES="$build/spares_strange.txt"
grep -q "listed spare chain1_f0 is no spare gate or flip-flop" "$build/scan_spare_strange.log" \
  || { echo "own_checks: scan_spare_strange did not name chain1_f0"; failed=$((failed + 1)); }

# idle power: one idle state has more activity than the busy run, the other almost none
power="$checks idle-power-report OWN_POWER_NETLIST=tests/unit/own_checks/power_busy.v OWN_POWER_TOP=power_busy
  OWN_POWER_LAYOUT= OWN_SPEF= OWN_POWER_SDC=tests/unit/own_checks/power_busy.sdc OWN_POWER_SCOPE=tb/dut
  OWN_POWER_LOAD=tests/unit/own_checks/power_busy_load.saif"
expect_failure idle_power_blanking "idle_power: FAIL: idle standard-cell power .* in blanking" \
  $power OWN_POWER_BLANKING=tests/unit/own_checks/power_busy_idle.saif \
  OWN_POWER_PREVIEW=tests/unit/own_checks/power_quiet_idle.saif
expect_failure idle_power_preview "idle_power: FAIL: idle standard-cell power .* in preview" \
  $power OWN_POWER_BLANKING=tests/unit/own_checks/power_quiet_idle.saif \
  OWN_POWER_PREVIEW=tests/unit/own_checks/power_busy_idle.saif

# idle power on parasitics that give one net of twelve its wires
expect_failure idle_power_open_spef "idle_power: FAIL: the parasitics leave 10 of 12 nets with loads without wires" \
  $power OWN_SPEF=tests/unit/own_checks/power_busy_open.spef \
  OWN_POWER_BLANKING=tests/unit/own_checks/power_quiet_idle.saif \
  OWN_POWER_PREVIEW=tests/unit/own_checks/power_quiet_idle.saif

# idle power: a blanking run at another core period than the one asked for
printf '%s\n' "bench: core_clk period 0.6779 ns" "FIGURE idle_start_ns 1000.0" "FIGURE idle_end_ns 3000.0" \
  "BENCH PASS" > "$build/blanking_other_period.log"
expect_failure idle_power_period "idle_power: FAIL: the blanking run .* does not show core_clk at 0.625 ns" \
  python3 scripts/idle_power.py window "$build/blanking_other_period.log" --run blanking --period-ns 0.625 \
  --options "$build/blanking_other_period.f" --verdict "$build/blanking_other_period.verdict"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
