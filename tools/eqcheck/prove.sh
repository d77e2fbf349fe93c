#!/usr/bin/env bash
# Equivalence of a netlist and the RTL

# arguments: run name, netlist, hints folder, RTL files
set -u
run_name=$1
netlist_file=$2
hints_dir=$3
shift 3
rtl_files=("$@")

top=${EQ_TOP:-ceiba_tnr}
threads=${EQ_THREADS:-4}
wall_seconds=${EQ_WALL:-480}
platform_dir=${EQ_PLATFORM:-/opt/orfs/flow/platforms/asap7}
removed_ports=${EQ_REMOVED_PORTS:-scan_out}
tool_dir=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "eqcheck $run_name: FAIL: $*"
  exit 1
}

# check the inputs
[ -s "$netlist_file" ] || fail "no netlist $netlist_file"
[ -f "$hints_dir/hints.lec" ] || fail "no synthesis hints in $hints_dir"
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files"

# The checker refuses paths through symbolic links and inputs in its own
# folder, so the run folder is the real path and the inputs go one below it.
run_dir=$(mkdir -p build/equivalence && readlink -f build/equivalence)/$run_name
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
echo "eqcheck $run_name: $netlist_file in $run_dir"

# list the slow corner libraries
liberty_files=()
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    matches=("$platform_dir"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
    [ -f "${matches[0]}" ] || fail "no $group $vt library in $platform_dir"
    liberty_files+=("${matches[0]}")
  done
done
liberty_files+=("$platform_dir/lib/NLDM/fakeram_256x64.lib" "$platform_dir/lib/NLDM/fakeram7_256x32.lib")

# write the reference from the RTL
library_options=()
for file in "${liberty_files[@]}"; do
  library_options+=(--lib "$file")
done
port_options=()
for port in $removed_ports; do
  port_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${library_options[@]}" "${port_options[@]}" --threads "$threads" \
  --findings "$run_dir/in/ref.findings" -o "$run_dir/in/ref.v" "${rtl_files[@]}" \
  > "$run_dir/reference.log" 2>&1 || { tail -20 "$run_dir/reference.log"; fail "reference not written"; }
echo "eqcheck $run_name: reference written, $(grep -c '^x ' "$run_dir/in/ref.findings") x findings"

# copy the netlist without the removed ports, and the hints
# Copies keep a flow run that starts meanwhile from mixing two netlists.
tclsh "$tool_dir/remove_ports.tcl" "$netlist_file" "$run_dir/in/net.v" $removed_ports || fail "netlist not copied"
cp -r "$hints_dir" "$run_dir/in/hints"

# write the job
liberty_list=$(printf "'%s', " "${liberty_files[@]}")
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|${liberty_list%, }|" -e "s|@THREADS@|$threads|" \
  -e "s|@WALL@|$wall_seconds|" "$tool_dir/job.yaml.in" > "$run_dir/job.yaml"

# run the proof
echo "eqcheck $run_name: proving, $threads threads, at most $wall_seconds s"
start=$(date +%s)
(cd "$run_dir" && eqcheck --config job.yaml) > "$run_dir/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -o 'Verdict: [^:]*([^)]*)' "$run_dir/run.log" | sed "s/^/eqcheck $run_name: /"
grep -o 'Found difference for PO: [^ ]*' "$run_dir/run.log" | head -4 | sed "s/^.*PO:/eqcheck $run_name: differs at port/"
grep 'diagnosis:' "$run_dir/run.log" | cut -c1-300 | head -8 | sed "s/^.*diagnosis:/eqcheck $run_name: /"
echo "$status" > "$run_dir/exit_status"

# Exit 2 is no answer, and a real fault can end that way, so only 0 passes.
if [ "$status" -ne 0 ]; then
  fail "exit $status after $seconds s, see $run_dir/run.log"
fi
echo "eqcheck $run_name: PASS in $seconds s"
