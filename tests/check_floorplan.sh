#!/bin/bash
# the floorplan check on a placed slice whose first mirrored SRAM is turned back to R0
set -u
placed=$1
setup=$2
cases=$(dirname "$0")/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed -f "$cases/rotate_sram.sed" "$placed" > "$work/rotated.def"
if cmp -s "$placed" "$work/rotated.def"; then
  echo "rotated SRAM: the case changed nothing"
  echo "0 passed, 1 failed"
  exit 1
fi

python3 scripts/check_floorplan.py vcu_slice "$work/rotated.def" --setup "$setup" > "$work/report.txt"
status=$?
if [ $status -eq 1 ] && grep -q "^FAIL orientation" "$work/report.txt"; then
  grep "^FAIL orientation" "$work/report.txt"
  echo "rotated SRAM: refused"
  echo "1 passed, 0 failed"
  exit 0
fi
cat "$work/report.txt"
echo "rotated SRAM: not refused (exit $status)"
echo "0 passed, 1 failed"
exit 1
