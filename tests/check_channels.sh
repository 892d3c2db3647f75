#!/bin/bash
# the channel check on a top whose first standard cell is moved into the channel east of the first slice
set -u
placed=$1
lef=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 tests/def_edit.py "$placed" --cell-into-channel vcu_slice "$lef" > "$work/moved.def"
if cmp -s "$placed" "$work/moved.def"; then
  echo "cell in a channel: the case changed nothing"
  echo "0 passed, 1 failed"
  exit 1
fi

python3 scripts/channels.py "$work/moved.def" --lef "$lef" > "$work/report.txt"
status=$?
cat "$work/report.txt"
if [ $status -eq 1 ] && grep -q "^FAIL 1 cells in the channel" "$work/report.txt"; then
  echo "cell in a channel: refused"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "cell in a channel: not refused (exit $status)"
echo "0 passed, 1 failed"
exit 1
