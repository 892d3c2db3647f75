#!/bin/bash
# the scan wire check on a routed slice in which every net into a scan input carries a 200 um detour
set -u
routed=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 tests/def_edit.py "$routed" --scan-detours 200 > "$work/detours.def"
if cmp -s "$routed" "$work/detours.def"; then
  echo "scan detours: the case changed nothing"
  echo "0 passed, 1 failed"
  exit 1
fi

python3 scripts/scan_wire.py "$work/detours.def" > "$work/report.txt"
status=$?
cat "$work/report.txt"
if [ $status -eq 1 ] && grep -q "^FAIL scan wire is" "$work/report.txt"; then
  echo "scan detours: refused"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "scan detours: not refused (exit $status)"
echo "0 passed, 1 failed"
exit 1
