#!/usr/bin/env bash
# Bus plan check on bad inputs

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/bus_plan
out=$root/build/bus_plan/bad
def=$root/build/flow/final/ceiba_tnr.def
mkdir -p "$out"
failed=0

# Run the check and require that it fails with the given message.
expect_failure() {
  local name=$1
  local message=$2
  shift 2
  echo "bus_plan test: $name"
  bash "$root/scripts/bus_plan/check.sh" "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "bus_plan test: $name FAILED, the check passed"
    failed=1
  elif ! grep -q -- "$message" "$out/$name.log"; then
    echo "bus_plan test: $name FAILED, exit $status without '$message'"
    tail -5 "$out/$name.log"
    failed=1
  else
    echo "bus_plan test: $name rejected as expected:"
    grep -- "$message" "$out/$name.log" | head -2 | sed 's/^/  /'
  fi
}

# make a plan whose fetch read path is one cycle short
python3 - "$root/scripts/bus_plan/buses.json" "$here/short_latency.json" "$out/short_latency_plan.json" <<'PY'
import json
import sys

plan = json.load(open(sys.argv[1]))
change = json.load(open(sys.argv[2]))
for bus in plan["buses"]:
    if bus["name"] == change["bus"]:
        bus["latency"] = change["latency"]
json.dump(plan, open(sys.argv[3], "w"), indent=1)
PY
expect_failure short_latency "latency in the RTL is 4 cycles, the plan says 3" \
  --plan "$out/short_latency_plan.json" --out "$out/short_latency"

# make a layout whose data stations have lost their names
if [ ! -s "$def" ]; then
  echo "bus_plan test: FAILED, no routed layout at $def"
  exit 1
fi
sed 's/u_warp_fetch\.data_station/u_warp_fetch.data_latch/g' "$def" > "$out/no_station.def"
expect_failure no_station "data_station: missing_sink" \
  --def "$out/no_station.def" --out "$out/no_station"
rm -f "$out/no_station.def"

# make constraints that keep their own core period, whatever the check asks for
sed -e 's/\[info exists ::CORE_PERIOD\]/0/' -e 's/\[info exists ::env(CORE_PERIOD)\]/0/' \
  "$root/constraints/ceiba_tnr.sdc" > "$out/fixed_period.sdc"
expect_failure fixed_period "the constraints time core_clk at [0-9.]* ps, not at 677.9 ps" \
  --sdc "$out/fixed_period.sdc" --period 677.9 --out "$out/fixed_period"

# make a layout of each outline's die and rows from the flow's settings
spef=$root/build/flow/final/ceiba_tnr.spef
make_layout() {
  local outline=$1
  shift
  python3 "$root/tests/unit/floorplan_check/outline_def.py" "$@" --rows 0 --spine-use 0 --out "$out/$outline.def" \
    > "$out/$outline.gen.log" 2>&1 || { echo "bus_plan test: FAILED, no $outline layout"; cat "$out/$outline.gen.log"; exit 1; }
}
make_layout standard --settings "$root/flow/settings.tcl" --pins "$root/flow/pins_release_1.0.txt"
make_layout compact --settings "$root/flow/settings.tcl" --settings "$root/flow/compact/settings.tcl" \
  --pins "$root/flow/compact/pins.txt"

# each outline's layout matches its own size in the plan
for outline in standard compact; do
  echo "bus_plan test: ${outline}_outline"
  if python3 "$root/scripts/bus_plan/outline.py" --plan "$root/scripts/bus_plan/buses.json" --outline $outline \
    --def "$out/$outline.def" > "$out/${outline}_outline.log" 2>&1; then
    echo "bus_plan test: ${outline}_outline passed as expected:"
    grep "^bus_plan: outline" "$out/${outline}_outline.log" | sed 's/^/  /'
  else
    echo "bus_plan test: ${outline}_outline FAILED, the $outline layout was refused"
    cat "$out/${outline}_outline.log"
    failed=1
  fi
done

# run the plan of one outline on the layout of the other
expect_failure compact_plan "the layout's die is 339.12 x 213.3 um, the plan's compact outline has [0-9.]* x [0-9.]* um" \
  --outline compact --def "$def" --spef "$spef" --out "$out/compact_plan"
expect_failure standard_plan "the layout's die is [0-9.]* x [0-9.]* um, the plan's standard outline has 339.12 x 213.3 um" \
  --outline standard --def "$out/compact.def" --spef "$spef" --out "$out/standard_plan"
expect_failure unknown_outline "the plan has no outline wide, only compact, standard" \
  --outline wide --def "$def" --spef "$spef" --out "$out/unknown_outline"

if [ $failed -ne 0 ]; then
  echo "bus_plan test: FAIL"
  exit 1
fi
echo "bus_plan test: PASS, the check rejected all six bad inputs"
