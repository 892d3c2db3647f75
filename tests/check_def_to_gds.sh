#!/bin/bash
# the GDS merge on the routed slice and top, and on two spoiled inputs that it must refuse
set -u
python=${LAYOUT_PYTHON:-python3}
slice_def=$1
top_def=$2
slice_lef=$3
tech=$4
shift 4
lefs=()
cells=()
while [ $# -gt 0 ]; do
  case $1 in
    *.lef) lefs+=(--lef "$1") ;;
    *.gds) cells+=(--gds "$1") ;;
  esac
  shift
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

verdict() {
  if [ "$1" = yes ]; then
    echo "$2: PASS"
    passed=$((passed + 1))
  else
    echo "$2: FAIL"
    failed=$((failed + 1))
  fi
}

# sound slice, with the SRAM's outline box as the kit draws it
$python scripts/def_to_gds.py "$slice_def" "$work/slice.gds" --tech "$tech" "${lefs[@]}" "${cells[@]}" > "$work/slice.txt" 2>&1
status=$?
tail -1 "$work/slice.txt"
$python - "$work/slice.gds" > "$work/outline.txt" 2>&1 <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
sram = layout.cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
print("outline boxes", sram.shapes(layout.layer(189, 4)).size() if sram else "no SRAM")
PY
cat "$work/outline.txt"
[ $status -eq 0 ] && grep -q "^outline boxes 1$" "$work/outline.txt" && result=yes || result=no
verdict $result "slice merged"

# the SRAM's layout left out
kit_cells=()
for ((index = 0; index < ${#cells[@]}; index += 2)); do
  case ${cells[index + 1]} in
    *RM_IHPSG13*) ;;
    *) kit_cells+=(--gds "${cells[index + 1]}") ;;
  esac
done
$python scripts/def_to_gds.py "$slice_def" "$work/no_sram.gds" --tech "$tech" "${lefs[@]}" "${kit_cells[@]}" > "$work/no_sram.txt" 2>&1
status=$?
tail -1 "$work/no_sram.txt"
[ $status -ne 0 ] && grep -q "no layout for RM_IHPSG13_1P_512x64_c2_bm_bist" "$work/no_sram.txt" && [ ! -e "$work/no_sram.gds" ] \
  && result=yes || result=no
verdict $result "SRAM layout missing refused"

# a kit cell drawn otherwise in the slice's GDS than in the kit's file
$python tests/gds_edit.py "$work/slice.gds" "$work/spoiled.gds" --grow-cell sg13g2_inv_1
$python scripts/def_to_gds.py "$top_def" "$work/top.gds" --tech "$tech" "${lefs[@]}" --lef "$slice_lef" "${cells[@]}" \
  --gds "$work/spoiled.gds" > "$work/top.txt" 2>&1
status=$?
tail -1 "$work/top.txt"
[ $status -ne 0 ] && grep -q "cell sg13g2_inv_1 differs between" "$work/top.txt" && [ ! -e "$work/top.gds" ] \
  && result=yes || result=no
verdict $result "cell drawn twice otherwise refused"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
