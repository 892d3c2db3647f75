#!/bin/bash
# the four-state reset check on a top whose m_axis_tvalid flop has its reset tied off
set -u
top=$1
slice=$2
work=$3
mkdir -p "$work"

python3 tests/netlist_edit.py "$top" --top vcu_top --tie-reset-behind m_axis_tvalid > "$work/tied.v"
if cmp -s "$top" "$work/tied.v"; then
  echo "tied reset: the case changed nothing"
  exit 1
fi
scripts/run_bench.sh "xprop top" "$work/tied" scripts/vcu_xprop_top_tb.sv "$work/tied.v" "$slice" > "$work/tied.txt"
status=$?
grep "m_axis_tvalid" "$work/tied.txt"
if [ $status -eq 1 ] && grep -q "^m_axis_tvalid: unknown.*FAIL" "$work/tied.txt"; then
  echo "tied reset: refused"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "tied reset: not refused (exit $status)"
echo "0 passed, 1 failed"
exit 1
