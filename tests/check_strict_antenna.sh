#!/usr/bin/env bash
# The strict antenna check must pass an inverter as the kit has it, and fail the same
# inverter whose input pin carries a 30 x 30 um Metal1 plate with no diode.
set -uo pipefail
work=$1
kit_gds=$2
kit_deck=$3
mkdir -p "$work"

fail=0
python3 tests/antenna_case.py "$kit_gds" "$work/good.gds" 0 || exit 1
python3 tests/antenna_case.py "$kit_gds" "$work/bad.gds" 30 || exit 1

python3 scripts/strict_antenna.py "$work/good.gds" antenna_case --kit-deck "$kit_deck" --work "$work/good" \
  > "$work/good.txt" 2>&1
if [ $? -ne 0 ]; then
  cat "$work/good.txt"
  echo "strict antenna test: the kit's inverter alone failed"
  fail=1
fi

python3 scripts/strict_antenna.py "$work/bad.gds" antenna_case --kit-deck "$kit_deck" --work "$work/bad" \
  > "$work/bad.txt" 2>&1
status=$?
cat "$work/bad.txt"
if [ $status -ne 1 ] || ! grep -q "Ant.b_Metal1" "$work/bad.txt"; then
  echo "strict antenna test: the plate on the inverter's input was not found"
  fail=1
fi

[ $fail -eq 0 ] && echo "strict antenna test: PASS" || echo "strict antenna test: FAIL"
exit $fail
