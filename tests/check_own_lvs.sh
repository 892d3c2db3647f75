#!/usr/bin/env bash
# The own LVS check must fail the slice's layout against its netlist with the nets of two
# pins of one instance swapped, and against its netlist with one instance left out; it must
# also fail, as not run, on a missing layout and on a netlist cell that the kit lacks.
# The passing case is the check of the slice itself (make check-lvs-slice).
set -uo pipefail
work=$1
gds=$2
netlist=$3
kit_deck=$4
shift 4
# the rest are options of the check: the kit's CDL files, black boxes
options=("$@")
mkdir -p "$work"

lvs() {
  python3 scripts/own_lvs.py "$1" vcu_slice --verilog "$2" "${options[@]}" --kit-deck "$kit_deck" \
    --work "$work/$3" --timeout "${CHECK_TIMEOUT:-3600}" > "$work/$3.txt" 2>&1
}

fail=0
expect() {
  local case=$1 status=$2 wanted=$3 pattern=$4
  cat "$work/$case.txt"
  if [ "$status" -ne "$wanted" ] || ! grep -qE "$pattern" "$work/$case.txt"; then
    echo "own lvs test: case $case ended with $status, not $wanted with /$pattern/"
    fail=1
  fi
}

# nets of pins A1 and B1 of one AND-OR-invert gate swapped
python3 tests/lvs_case.py "$netlist" "$work/swapped.v" --swap sg13g2_a21oi_1 A1 B1 || exit 1
lvs "$gds" "$work/swapped.v" swapped
expect swapped $? 1 "circuit vcu_slice / VCU_SLICE: (NoMatch|Mismatch)"

# one inverter left out
python3 tests/lvs_case.py "$netlist" "$work/removed.v" --remove sg13g2_inv_1 || exit 1
lvs "$gds" "$work/removed.v" removed
expect removed $? 1 "circuit vcu_slice / VCU_SLICE: (NoMatch|Mismatch)"

# a layout that is not there
lvs "$work/no_such.gds" "$netlist" missing
expect missing $? 2 "does not exist"

# a cell that the kit's CDL does not have
sed '0,/ sg13g2_inv_1 /s// sg13g2_no_such_cell /' "$netlist" > "$work/unknown.v"
lvs "$gds" "$work/unknown.v" unknown
expect unknown $? 2 "no module and no kit subcircuit for sg13g2_no_such_cell"

[ $fail -eq 0 ] && echo "own lvs test: PASS" || echo "own lvs test: FAIL"
exit $fail
