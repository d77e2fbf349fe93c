#!/usr/bin/env bash
# Floorplan check on small layouts
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/floorplan_check}
mkdir -p "$build"
cd "$root"

passed=0
failed=0

# Run the check on a layout with the given chain lengths. The layouts hold
# no macros, rows or taps, so only the scan lines of the verdict count.
run_case() {
  local label=$1
  local core=$2
  local apb=$3
  python3 "$here/scan_def.py" --core "$core" --apb "$apb" --out "$build/$label.def" || return 2
  python3 scripts/check_floorplan.py --def "$build/$label.def" --settings flow/settings.tcl --flow flow \
    > "$build/$label.log" 2>&1
  grep -q "check_floorplan: chain 15:" "$build/$label.log" || return 2
  grep -E "FAIL (chain|chains|.*scan|.*SE is)" "$build/$label.log"
}

# balanced: core_clk chains of 20 and 21, one short apb_pclk chain
echo "floorplan_check: balanced chains"
if run_case balanced 20,21,20,21,20,21,20,21,20,21,20,21,20,21,20 7; then
  echo "floorplan_check: balanced chains FAILED the chain rules, see $build/balanced.log"
  failed=$((failed + 1))
elif grep -q "check_floorplan: chain 15: 7 flip-flops in apb_pclk" "$build/balanced.log"; then
  echo "floorplan_check: balanced chains pass the chain rules"
  passed=$((passed + 1))
else
  echo "floorplan_check: balanced chains were not traced, see $build/balanced.log"
  failed=$((failed + 1))
fi

# unbalanced: one core_clk chain two flip-flops longer than the rest
echo "floorplan_check: unbalanced chains"
verdict="chains of core_clk are unbalanced: \[20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 22\]"
if run_case unbalanced 22,20,20,20,20,20,20,20,20,20,20,20,20,20,20 7 > /dev/null \
  && grep -q "FAIL $verdict" "$build/unbalanced.log"; then
  grep "FAIL chains" "$build/unbalanced.log" | sed 's/^/  /'
  echo "floorplan_check: unbalanced chains failed as they should"
  passed=$((passed + 1))
else
  echo "floorplan_check: unbalanced chains were not caught, see $build/unbalanced.log"
  failed=$((failed + 1))
fi

# a chain that ends on a synchronizer's first stage, known by its name
echo "floorplan_check: chain ending on a sync_meta flip-flop"
python3 "$here/scan_def.py" --core 20,21,20,21,20,21,20,21,20,21,20,21,20,21,20 --apb 7 \
  --last-name 'u_config_cdc.u_status_sync.sync_meta[3]$_DFF_P_' --out "$build/sync_end.def" > /dev/null
python3 scripts/check_floorplan.py --def "$build/sync_end.def" --settings flow/settings.tcl --flow flow \
  > "$build/sync_end.log" 2>&1
if grep -q 'FAIL chain 15 ends on the synchronizer stage u_config_cdc.u_status_sync.sync_meta\[3\]' "$build/sync_end.log"; then
  echo "floorplan_check: the chain ending on sync_meta failed as it should"
  passed=$((passed + 1))
else
  echo "floorplan_check: the chain ending on sync_meta was not caught, see $build/sync_end.log"
  failed=$((failed + 1))
fi

# Run the check on the small layout with banks, spares and revision ties.
# The layout holds two macros and no rows or taps, so only the lines of the
# rules below count.
new_rules="FAIL .*(spare|revision|bank channel|chain|scan|SE is|clock traces)"
check_layout() {
  local fault=$1
  python3 "$here/layout_def.py" --fault "$fault" --out "$build/$fault.def" --verilog "$build/$fault.v" \
    > "$build/$fault.gen.log" 2>&1 || return 2
  python3 scripts/check_floorplan.py --def "$build/$fault.def" --settings flow/settings.tcl --flow flow \
    > "$build/$fault.log" 2>&1
  grep -q "check_floorplan: spare reach [0-9]" "$build/$fault.log" || return 2
}

# good layout: spares tied and fixed, one of each revision tie loaded, channel units only
echo "floorplan_check: layout with spares, revision ties and a bank channel"
if check_layout none && ! grep -E "$new_rules" "$build/none.log" \
  && grep -q "1 bank channels, cells in them: u_warp_fetch 4$" "$build/none.log" \
  && grep -q "3 spare clusters, 45 spare cells and 15 ties" "$build/none.log" \
  && grep -q "metal revision 0x0, bits 0 to 3 from u_low u_low u_low u_low" "$build/none.log"; then
  grep -E "bank channels|spare|revision" "$build/none.log" | sed 's/^/  /'
  echo "floorplan_check: the good layout passes the spare, revision and channel rules"
  passed=$((passed + 1))
else
  echo "floorplan_check: the good layout was not passed, see $build/none.log"
  failed=$((failed + 1))
fi

# one fault a case, each with its own verdict
while read -r fault verdict; do
  echo "floorplan_check: $fault"
  if check_layout "$fault" && grep -q "FAIL $verdict" "$build/$fault.log" \
    && [ "$(grep -cE "$new_rules" "$build/$fault.log")" -eq 1 ]; then
    grep -E "$new_rules" "$build/$fault.log" | sed 's/^/  /'
    echo "floorplan_check: $fault failed as it should"
    passed=$((passed + 1))
  else
    echo "floorplan_check: $fault was not caught alone, see $build/$fault.log"
    failed=$((failed + 1))
  fi
done <<'CASES'
revision_missing revision tie u_apb_regs.u_revision.g_bit\[2\].u_high is missing
revision_both revision bit 1: 2 of its two ties drive loads
revision_neither revision bit 0: 0 of its two ties drive loads
channel_unit 1 cells of u_ref_builder stand in a bank channel, such as u_ref_builder.g_0
channel_vote 1 cells of u_ref_builder stand in a bank channel, such as _104_
spare_output 1 spare outputs drive a net, such as spare_c00_nand2_0/Y
spare_input 1 spare inputs are not on a tie of their cluster, such as spare_c01_sdfh_1/SI
spare_dropped 1 spare counts differ from spare_mix: c02 has 0 XOR2x1_ASAP7_75t_R of 1
spare_resized 1 spare counts differ from spare_mix: c01 has 1 BUFx4f_ASAP7_75t_R of 2
spare_placed 1 spare cells are not FIXED, such as spare_c00_icg_0
spare_channel 1 spare cells stand in a bank channel, such as spare_c02_inv_0
spare_far 1 logic cells are farther than SPARE_REACH 60.0 um from a spare cluster
CASES

# Run the check on the small layout with a NAND2 and four flip-flops of the
# spares in use, given a list of used spares ("-" for none).
listed=$here/used_spares.txt
check_used() {
  local label=$1
  local fault=$2
  local list=$3
  python3 "$here/layout_def.py" --fault "$fault" --out "$build/$label.def" --verilog "$build/$label.v" \
    > "$build/$label.gen.log" 2>&1 || return 2
  python3 scripts/check_floorplan.py --def "$build/$label.def" --settings flow/settings.tcl --flow flow \
    $([ "$list" = - ] || echo "--used-spares $list") > "$build/$label.log" 2>&1
  grep -q "check_floorplan: spare reach [0-9]" "$build/$label.log" || return 2
}

echo "floorplan_check: layout with spares in use, and their list"
if check_used used used "$listed" && ! grep -E "$new_rules" "$build/used.log" \
  && grep -q "5 listed spares in use, 4 of them flip-flops, and 2 spare ties left with no load" "$build/used.log" \
  && grep -q "chain 2: 21 flip-flops in core_clk" "$build/used.log" \
  && grep -q "chain 15: 9 flip-flops in apb_pclk" "$build/used.log" \
  && grep -q "listed spare spare_c01_sdfh_0 (.*) is flip-flop 4 of 9 in chain 15" "$build/used.log"; then
  grep -E "listed|chain (0|2|15):" "$build/used.log" | sed 's/^/  /'
  echo "floorplan_check: the used spares pass as chain flip-flops and logic"
  passed=$((passed + 1))
else
  echo "floorplan_check: the used spares were not passed, see $build/used.log"
  failed=$((failed + 1))
fi

# lists that leave a used spare out or name a cell that is no spare
grep -v "^spare_c00_nand2_0 " "$listed" > "$build/unlisted.txt"
{ cat "$listed"; echo "spare_c07_inv_0      a spare of no cluster"; } > "$build/absent.txt"
{ cat "$listed"; echo "u_warp_fetch.g_0     a logic cell"; echo "spare_c02_tie_0      a spare tie"; } \
  > "$build/strange.txt"
{ cat "$listed"; echo "spare_c02_xor2_0     listed but left tied"; } > "$build/idle.txt"

# one fault a case, with the number of rule lines that it must give
while read -r label fault list count verdict; do
  echo "floorplan_check: $label"
  if check_used "$label" "$fault" "$list" && grep -q "FAIL $verdict" "$build/$label.log" \
    && [ "$(grep -cE "$new_rules" "$build/$label.log")" -eq "$count" ]; then
    grep -E "$new_rules" "$build/$label.log" | sed 's/^/  /'
    echo "floorplan_check: $label failed as it should"
    passed=$((passed + 1))
  else
    echo "floorplan_check: $label was not caught as it should be, see $build/$label.log"
    failed=$((failed + 1))
  fi
done <<CASES
used_unlisted used $build/unlisted.txt 2 2 spare inputs are not on a tie of their cluster, such as spare_c00_nand2_0/A
used_absent used $build/absent.txt 1 listed spare spare_c07_inv_0 is not in the layout
used_strange used $build/strange.txt 2 listed spare spare_c02_tie_0 is no spare gate or flip-flop
used_idle used $build/idle.txt 1 1 listed spares drive nothing, such as spare_c02_xor2_0
used_without_list used - 8 5 spare outputs drive a net, such as spare_c00_nand2_0/Y
used_loose used_loose $listed 1 1 inputs of listed spares are loose, such as spare_c00_sdfh_1/D
used_unbalanced used_unbalanced $listed 1 chains of core_clk are unbalanced: .*21, 22\]
used_sync_end used_sync_end $listed 1 chain 15 ends on the synchronizer stage spare_c01_sdfh_0
used_se_tied used_se_tied $listed 1 spare_c00_sdfh_0: SE is not driven by scan_en
CASES

# Trace the chains of the small layout's netlist, and judge them with a
# simulation log that shifts every chain as traced, so that only the spare
# flip-flops decide.
judge_trace() {
  local fault=$1
  local list=${2:-}
  python3 scripts/scan_shift/scan_chains.py trace "$build/$fault.v" --record "$build/$fault.json" \
    --plusargs "$build/$fault.f" ${list:+--used-spares "$list"} > "$build/$fault.trace.log" 2>&1 || return 2
  python3 -c "
import json, sys
record = json.load(open(sys.argv[1]))
for chain in record['chains']:
    print(f\"scan_shift: chain {chain['index']} length {chain['length']} inverted {int(chain['inverted'])}\")
print('scan_shift: simulation done')
" "$build/$fault.json" > "$build/$fault.sim.log" || return 2
  python3 scripts/scan_shift/scan_chains.py judge --record "$build/$fault.json" --log "$build/$fault.sim.log" \
    >> "$build/$fault.trace.log" 2>&1
}

echo "floorplan_check: chain trace with tied spare flip-flops"
if judge_trace none && grep -q "PASS: 16 chains of 314 flip-flops shift.* 6 spare flip-flops and 3 spare clock gates" \
  "$build/none.trace.log"; then
  grep "spare" "$build/none.trace.log" | sed 's/^/  /'
  echo "floorplan_check: the chain trace leaves the spares out"
  passed=$((passed + 1))
else
  echo "floorplan_check: the chain trace did not pass, see $build/none.trace.log"
  failed=$((failed + 1))
fi

echo "floorplan_check: chain trace with an untied spare flip-flop"
if ! judge_trace spare_input && grep -q "spare pin spare_c01_sdfh_1/SI is not on a tie cell" "$build/spare_input.trace.log" \
  && grep -q "scan_shift: FAIL: 1 problems" "$build/spare_input.trace.log"; then
  grep -E "spare pin|FAIL" "$build/spare_input.trace.log" | sed 's/^/  /'
  echo "floorplan_check: the untied spare failed as it should"
  passed=$((passed + 1))
else
  echo "floorplan_check: the untied spare was not caught, see $build/spare_input.trace.log"
  failed=$((failed + 1))
fi

echo "floorplan_check: chain trace with used spare flip-flops and their list"
if judge_trace used "$listed" && grep -q "PASS: 16 chains of 318 flip-flops shift, 9 to 21 long.* 4 listed spare flip-flops" \
  "$build/used.trace.log"; then
  grep -E "listed spare .* in chain|PASS" "$build/used.trace.log" | sed 's/^/  /'
  echo "floorplan_check: the chain trace takes the used spares in"
  passed=$((passed + 1))
else
  echo "floorplan_check: the chain trace did not pass the used spares, see $build/used.trace.log"
  failed=$((failed + 1))
fi

# Run the check on an outline's die, ten rows, a spine block of 30 % and
# the pins of a pin file. The layouts hold no macros, chains or spares, so
# only the lines of the rules below count.
outline_rules="FAIL (die|region|pin )"
release_pins=flow/pins_release_1.0.txt
compact_settings="--settings flow/settings.tcl --settings flow/compact/settings.tcl"
check_outline() {
  local label=$1
  local layout_settings=$2
  local pins=$3
  local check_settings=$4
  shift 4
  # shellcheck disable=SC2086
  python3 "$here/outline_def.py" $layout_settings --pins "$pins" "$@" --out "$build/$label.def" \
    > "$build/$label.gen.log" 2>&1 || return 2
  # shellcheck disable=SC2086
  python3 scripts/check_floorplan.py --def "$build/$label.def" $check_settings --flow flow \
    > "$build/$label.log" 2>&1
  grep -q "region use limit" "$build/$label.log" || return 2
}

# both outlines with their own pins pass the die, region and pin rules
while read -r label layout_settings pins limit; do
  echo "floorplan_check: $label"
  settings=${layout_settings//,/ }
  if check_outline "$label" "$settings" "$pins" "$settings" && ! grep -E "$outline_rules" "$build/$label.log" \
    && grep -q "die \([0-9.]*\) x \([0-9.]*\) um, the settings give \1 x \2 um" "$build/$label.log" \
    && grep -qF "region use limit $limit" "$build/$label.log"; then
    grep -E "die|limit|spine  " "$build/$label.log" | sed 's/^/  /'
    echo "floorplan_check: $label passes the die, region and pin rules"
    passed=$((passed + 1))
  else
    echo "floorplan_check: $label was not passed, see $build/$label.log"
    failed=$((failed + 1))
  fi
done <<CASES
standard_outline --settings,flow/settings.tcl $release_pins 60.0% (default)
compact_outline --settings,flow/settings.tcl,--settings,flow/compact/settings.tcl flow/compact/pins.txt 72.0% (region_use_limit)
CASES

# one fault a case, with the number of rule lines that it must give
standard_settings="--settings flow/settings.tcl"
while read -r label pins check_settings change count verdict; do
  echo "floorplan_check: $label"
  moves=()
  [ "$change" = - ] || IFS=, read -ra moves <<< "$change"
  if check_outline "$label" "$standard_settings" "$pins" "${check_settings//,/ }" "${moves[@]}" \
    && grep -q "FAIL $verdict" "$build/$label.log" \
    && [ "$(grep -cE "$outline_rules" "$build/$label.log")" -eq "$count" ]; then
    grep -E "$outline_rules" "$build/$label.log" | sed 's/^/  /'
    echo "floorplan_check: $label failed as it should"
    passed=$((passed + 1))
  else
    echo "floorplan_check: $label was not caught alone, see $build/$label.log"
    failed=$((failed + 1))
  fi
done <<CASES
region_limit $release_pins --settings,flow/settings.tcl,--settings,tests/cases/floorplan/region_limit.tcl - 1 region spine at 30.[0-9]% over 20.0%
compact_settings $release_pins ${compact_settings// /,} - 1 die 339.120 x 213.300 um, not the [0-9.]* x [0-9.]* um of the settings
pin_edge $release_pins --settings,flow/settings.tcl --swap,pix_in_data[0],bay_out_data[0] 2 pin
CASES

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
