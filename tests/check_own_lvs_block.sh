#!/usr/bin/env bash
# The own LVS check's reading of a hardened block must fail the top against its netlist with
# the nets of two of one block instance's pins swapped; a top whose layout has a wire or a via
# of its own on the block's metal (a short into the block); a top that leaves one block
# instance's VSS pin open; and a block whose LEF pins are not its GDS's pin shapes. It must
# fail, as not run, without the platform's layer map. The swap and the open VSS pin run the
# kit's deck; the others end before it. The passing case is the check of the top (make
# check-lvs-top).
set -uo pipefail
work=$1
gds=$2
top=$3
top_netlist=$4
block=$5
block_netlist=$6
lef=$7
layer_map=$8
shift 8
# the rest are options of the check: the kit's CDL files, the deck
options=("$@")
mkdir -p "$work"

lvs() {
  python3 scripts/own_lvs.py "$1" "$top" --verilog "$2" --verilog "$block_netlist" "${options[@]}" \
    --block "$block=$3" $4 --work "$work/$5" --timeout "${CHECK_TIMEOUT:-3600}" > "$work/$5.txt" 2>&1
}

fail=0
expect() {
  local case=$1 status=$2 wanted=$3 pattern=$4
  cat "$work/$case.txt"
  if [ "$status" -ne "$wanted" ] || ! grep -qE "$pattern" "$work/$case.txt"; then
    echo "own lvs block test: case $case ended with $status, not $wanted with /$pattern/"
    fail=1
  fi
}

# the nets of two output pins of the first block instance swapped in the top's netlist
python3 tests/lvs_case.py "$top_netlist" "$work/swapped.v" --swap "$block" bist_busy bist_done || exit 1
lvs "$gds" "$work/swapped.v" "$lef" "--layer-map $layer_map" swapped
expect swapped $? 1 "circuit $top / ${top^^}: (NoMatch|Mismatch)"

# a square of Metal4 in the top cell over a Metal4 wire inside the block
python3 tests/lvs_block_case.py short "$gds" "$top" "$block" 50 0 "$work/short.gds" || exit 1
lvs "$work/short.gds" "$top_netlist" "$lef" "--layer-map $layer_map" short
expect short $? 1 "short into $block on Metal4"

# a via of the level above (TopVia1) in the top cell on a Metal5 wire inside the block
python3 tests/lvs_block_case.py short "$gds" "$top" "$block" 125 0 "$work/viashort.gds" 67 0 || exit 1
lvs "$work/viashort.gds" "$top_netlist" "$lef" "--layer-map $layer_map" viashort
expect viashort $? 1 "short into $block on TopVia1 to Metal5"

# the top's vias onto the TopMetal1 VSS pins of the first block instance taken out: the pin is
# open at the top, which joining the block's p-well to VSS would otherwise hide
python3 tests/lvs_block_case.py open "$gds" "$top" "$block" "$lef" TopMetal1 126 "$work/open.gds" || exit 1
lvs "$work/open.gds" "$top_netlist" "$lef" "--layer-map $layer_map" open
expect open $? 1 "VSS open at $top/"

# one pin rectangle of the LEF moved by 1 um
python3 tests/lvs_block_case.py pin "$lef" "$work/moved.lef" || exit 1
lvs "$gds" "$top_netlist" "$work/moved.lef" "--layer-map $layer_map" moved
expect moved $? 2 "LEF's pins on Metal4 are not its GDS's pin shapes"

# no layer map
lvs "$gds" "$top_netlist" "$lef" "" nomap
expect nomap $? 2 "needs --layer-map"

[ $fail -eq 0 ] && echo "own lvs block test: PASS" || echo "own lvs block test: FAIL"
