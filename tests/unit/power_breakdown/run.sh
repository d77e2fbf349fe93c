#!/usr/bin/env bash
# Power breakdown on bad inputs
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/power_breakdown/bad}
cd "$root"
rm -rf "$build"
mkdir -p "$build"

passed=0
failed=0
report="python3 scripts/power_breakdown.py report --states workload --limits signoff/ceiba_tnr.limits.toml"

# Run one case. It must end with the given exit kind and print its verdict.
expect() {
  local kind=$1
  local label=$2
  local verdict=$3
  shift 3
  local log=$build/$label.log
  echo "power_breakdown test: $label"
  "$@" > "$log" 2>&1
  local status=$?
  if { [ "$kind" = fail ] && [ $status -eq 0 ]; } || { [ "$kind" = pass ] && [ $status -ne 0 ]; }; then
    tail -n 5 "$log" | sed 's/^/  /'
    echo "power_breakdown test: $label ended with exit $status, not as a $kind"
    failed=$((failed + 1))
  elif grep -q -- "$verdict" "$log"; then
    grep -- "$verdict" "$log" | head -2 | sed 's/^/  /'
    passed=$((passed + 1))
  else
    tail -n 5 "$log" | sed 's/^/  /'
    echo "power_breakdown test: $label did not print '$verdict', see $log"
    failed=$((failed + 1))
  fi
}

# Copy the good tables into a case folder.
tables() {
  mkdir -p "$build/$1"
  cp "$build/good/"* "$build/$1/"
  echo "$build/$1"
}

# good tables of three macros and five cells
mkdir -p "$build/good"
python3 "$here/make_tables.py" "$build/good"
expect pass good "power_breakdown: PASS: 1 state broken down" \
  $report --dir "$build/good" --signoff "$build/good/report.json"
expect pass good_rule "no when condition on clk, so an edge with ce_in low costs the same 2.690 pJ" \
  cat "$build/good/breakdown.txt"

# sign-off report without power_mw
case=$(tables no_total)
python3 -c "import json, sys; d = json.load(open(sys.argv[1])); del d['figures']['power_mw']; json.dump(d, open(sys.argv[1], 'w'))" \
  "$case/report.json"
expect fail no_total "power_breakdown: FAIL: .* has no power_mw" $report --dir "$case" --signoff "$case/report.json"

# sign-off total 5 mW above the breakdown
case=$(tables off_total)
python3 -c "import json, sys; d = json.load(open(sys.argv[1])); d['figures']['power_mw'] += 5; json.dump(d, open(sys.argv[1], 'w'))" \
  "$case/report.json"
expect fail off_total "power_breakdown: FAIL: the breakdown differs from power_mw by -5.000 mW" \
  $report --dir "$case" --signoff "$case/report.json"

# a layout that the sign-off run did not read
expect fail other_layout "power_breakdown: FAIL: .*make_tables.py is not among the inputs" \
  $report --dir "$build/good" --signoff "$build/good/report.json" --layout "$here/make_tables.py"

# an instance row cut short
case=$(tables short_row)
sed -i '3s/\t[^\t]*$//' "$case/workload.instances.tsv"
expect fail short_row "power_breakdown: FAIL: .*workload.instances.tsv line 3 has 3 fields, not 4" \
  $report --dir "$case" --signoff "$case/report.json"

# a macro's clock-pin activity missing
case=$(tables no_clock_pin)
sed -i '/u_ref_builder.*\/clk\t/d' "$case/workload.macro_pins.tsv"
expect fail no_clock_pin "power_breakdown: FAIL: no activity for u_ref_builder.macro\[0\].u_sram.u_macro/clk" \
  $report --dir "$case" --signoff "$case/report.json"

# a register that the register table lacks
case=$(tables no_register_row)
sed -i '/^u_state.flag_q\t/d' "$case/workload.registers.tsv"
expect fail no_register_row "power_breakdown: FAIL: .*workload.registers.tsv and classes.tsv list different registers, u_state.flag_q the first" \
  $report --dir "$case" --signoff "$case/report.json"

# a register whose clock walk ends at a logic cell
case=$(tables walk_to_logic)
sed -i 's/^u_state.flag_q\tregister\tu_gate.u_icg/u_state.flag_q\tregister\tu_state.next_g/' "$case/tree.tsv"
expect fail walk_to_logic "power_breakdown: FAIL: .*u_state.flag_q hangs below u_state.next_g, which is no clock gate or clock port" \
  $report --dir "$case" --signoff "$case/report.json"

# a clock pin view with ce_in in its when condition
case=$(tables gated_view)
sed 's/values ("1.345, 1.345")/values ("0.200, 0.200")/' /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
  | awk '/pin\(clk\)/ { clock = 1 } clock && /internal_power\(\)\{/ { print; print "            when : \"(! (ce_in) )\";"; clock = 0; next } { print }' \
  > "$case/fakeram7_256x32.lib"
sed -i "s|.*/fakeram7_256x32.lib|$case/fakeram7_256x32.lib|" "$case/macro_views.txt"
expect fail gated_view "power_breakdown: FAIL: .*the Liberty energies give" \
  $report --dir "$case" --signoff "$case/report.json"
python3 -c "
import sys
sys.path.insert(0, 'scripts')
import power_breakdown
print('\n'.join(power_breakdown.charging_rule(power_breakdown.read_macro_views(sys.argv[1:]))))" \
  "$case/fakeram7_256x32.lib" > "$build/gated_rule.txt" 2>&1
expect pass gated_rule "fakeram7_256x32: the clock pin's energy depends on ce_in through (! (ce_in) )" \
  cat "$build/gated_rule.txt"

# sign-off activity with a line that is no activity
printf 'set "::so::activity(core_clk)" {2.94985e+09 0.499992}\nset "::so::activity(u_a.b\\[0\\].A)" {1e+08 0.5}\nset ::so::other 1\n' \
  > "$build/activity.tcl"
expect fail activity_line "power_breakdown: FAIL: .*activity.tcl line 3 is not understood" \
  python3 scripts/power_breakdown.py activity "$build/activity.tcl" --out "$build/activity.tsv"

# SAIF activity outside the design's scope
cat > "$build/other_scope.saif" <<'SAIF'
(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 1000)
(INSTANCE power_harness
(INSTANCE bench
(NET
(core_clk (T0 500) (T1 500) (TX 0) (TC 3))
)
)
)
)
SAIF
expect fail saif_scope "power_breakdown: FAIL: .*power_harness/bench is outside the scope power_harness/bench/dut" \
  python3 scripts/power_breakdown.py activity "$build/other_scope.saif" --scope power_harness/bench/dut \
  --out "$build/other_scope.tsv"

# the make target without its parasitics
expect fail no_spef "power_breakdown: FAIL: no file $build/missing.spef" \
  make --no-print-directory -f scripts/power_breakdown.mk power-breakdown POWER_BUILD="$build/make" \
  POWER_SPEF="$build/missing.spef"

# the timer without its parasitics
expect fail timer_no_spef "power_breakdown: FAIL: SPEF_FILE names no file" \
  env LAYOUT_FILE=constraints/ceiba_tnr.sdc SPEF_FILE="$build/missing.spef" SDC_FILE=constraints/ceiba_tnr.sdc \
  STATES="workload $build/activity.tsv" OUT_DIR="$build/timer" openroad -no_init -exit scripts/power_breakdown.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
