#!/usr/bin/env bash
# Bus plan check

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/bus_plan
plan=$here/buses.json
outline=standard
out=
def=
spef=
sdc=$root/constraints/ceiba_tnr.sdc
threads=2
period=

while [ $# -gt 0 ]; do
  case $1 in
    --outline) outline=$2; shift 2 ;;
    --plan) plan=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --def) def=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "bus_plan: unknown option $1" >&2; exit 2 ;;
  esac
done

# Take the layout of the outline from its build folder, as the flow names
# it: build/flow for the standard outline and build/OUTLINE for another.
if [ "$outline" = standard ]; then
  layout=$root/build/flow/final
  out=${out:-$root/build/bus_plan}
else
  layout=$root/build/$outline/final
  out=${out:-$root/build/$outline/bus_plan}
fi
def=${def:-$layout/ceiba_tnr.def}
spef=${spef:-$layout/ceiba_tnr.spef}
echo "bus_plan: outline $outline, results in $out"

# refuse to run on missing inputs
status=0
for tool in yosys openroad python3; do
  if ! command -v $tool > /dev/null; then
    echo "bus_plan: FAIL, $tool is not on the path"
    status=1
  fi
done
for file in "$plan" "$def" "$spef" "$sdc"; do
  if [ ! -s "$file" ]; then
    echo "bus_plan: FAIL, $file is missing or empty"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

# Take the core period of design.json's first clock unless --period gives
# another (in ps). The constraints and the report both take it.
if [ -z "$period" ]; then
  period=$(python3 -c "import json; print(round(1000 * json.load(open('$root/design.json'))['clocks'][0]['period_ns'], 1))")
fi
if ! python3 -c "import sys; sys.exit(not float('$period') > 0)" 2> /dev/null; then
  echo "bus_plan: FAIL, no core period in ps: '$period'"
  exit 1
fi
echo "bus_plan: core_clk period $period ps"
mkdir -p "$out"
rm -f "$out/rtl.json" "$out/rtl_stations.json" "$out/layout.tsv" "$out/bus_plan.txt"
trap 'rm -f "$out/layout.def" "$out/layout.spef"' EXIT

# copy the layout, so that a flow run in the meantime can't mix two
echo "bus_plan: layout $def of $(date -u -r "$def" '+%Y-%m-%d %H:%M')"
cp "$def" "$out/layout.def"
cp "$spef" "$out/layout.spef"
if [ "$(tail -c 200 "$out/layout.def" | grep -c 'END DESIGN')" -eq 0 ]; then
  echo "bus_plan: FAIL, $def is incomplete"
  exit 1
fi

# hold the layout's die and core to the plan's outline
python3 "$here/outline.py" --plan "$plan" --outline "$outline" --def "$out/layout.def" || exit 1

# elaborate the RTL with the macros and clock gates as black boxes, and the
# metal revision's tie cells from their models
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
black_boxes="$lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib $(ls $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib | head -1)"
echo "bus_plan: elaborating rtl/"
TMPDIR=/tmp yosys -q -l "$out/rtl.log" -p "
  read_liberty -lib $black_boxes
  read_slang -D SYNTHESIS --ignore-assertions --top ceiba_tnr $root/rtl/*.v $root/tests/models/TIEHIx1_ASAP7_75t_R.v $root/tests/models/TIELOx1_ASAP7_75t_R.v
  hierarchy -top ceiba_tnr
  proc
  flatten
  opt_clean
  write_json $out/rtl.json" > /dev/null
if [ ! -s "$out/rtl.json" ]; then
  echo "bus_plan: FAIL, the RTL did not elaborate (see $out/rtl.log)"
  exit 1
fi

# count the register edges between stations in the RTL
echo "bus_plan: tracing stations in the RTL"
python3 "$here/rtl_stations.py" --plan "$plan" --rtl-json "$out/rtl.json" --out "$out/rtl_stations.json"

# time the stages on the routed layout
echo "bus_plan: timing the stages"
BUS_PLAN=$plan BUS_OUT=$out/layout.tsv BUS_DEF=$out/layout.def BUS_SPEF=$out/layout.spef BUS_SDC=$sdc \
  BUS_PERIOD_PS=$period CORE_PERIOD=$period \
  openroad -no_init -exit -threads "$threads" "$here/measure.tcl" > "$out/measure.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "bus_plan: wrote" "$out/measure.log"; then
  tail -5 "$out/measure.log"
  echo "bus_plan: FAIL, the layout measurement did not finish (see $out/measure.log)"
  exit 1
fi
grep "^bus_plan:" "$out/measure.log" | tail -3

# compare and print
if [ ! -s "$out/rtl_stations.json" ]; then
  echo "bus_plan: FAIL, no RTL result"
  exit 1
fi
python3 "$here/report.py" --plan "$plan" --rtl "$out/rtl_stations.json" --layout "$out/layout.tsv" --out "$out/bus_plan.txt" \
  --period-ps "$period" --outline "$outline"
