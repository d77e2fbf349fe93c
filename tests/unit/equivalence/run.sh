#!/usr/bin/env bash
# Equivalence proof on a bad netlist

# argument: the netlist to spoil
set -u
netlist_file=${1:-build/flow/final/ceiba_tnr.v}
bad_dir=build/equivalence/bad_input
register_prefix=${EQ_BAD_PREFIX:-'u_apb_regs.'}

# write the copy with the AND2 before one register turned into an OR2
echo "equivalence_bad: spoiling $netlist_file"
mkdir -p "$bad_dir"
tclsh tests/unit/equivalence/make_bad.tcl "$netlist_file" "$bad_dir/ceiba_tnr.v" "$register_prefix" \
  || { echo "equivalence_bad: FAIL: no bad copy written"; exit 1; }

# run the proof on it
echo "equivalence_bad: proving the bad copy, which must fail"
status_file=$(mkdir -p build/equivalence && readlink -f build/equivalence)/bad/exit_status
rm -f "$status_file"
make --no-print-directory equivalence-netlist EQ_NAME=bad EQ_NETLIST="$bad_dir/ceiba_tnr.v" 2>&1 \
  | grep -v '^make.*Error'
proof_status=${PIPESTATUS[0]}
checker_status=$(cat "$status_file" 2>/dev/null || echo none)

# Only a difference found counts. A refused input, a run that could not
# start or one without an answer shows nothing about the proof.
if [ "$proof_status" -eq 0 ]; then
  echo "equivalence_bad: FAIL: the proof passed on a netlist with a changed gate"
  exit 1
fi
if [ "$checker_status" != 1 ]; then
  echo "equivalence_bad: FAIL: the proof ended with exit $checker_status, not 1 (not equivalent)"
  exit 1
fi
echo "equivalence_bad: PASS: the changed gate was found"
