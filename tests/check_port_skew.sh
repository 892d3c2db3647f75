#!/bin/bash
# clock arrival at the slice ports at the slow corner, once as laid out and once with four delay
# cells put into the first slice's clock in a copy of the top's netlist
set -u
work=$1
mkdir -p "$work/normal" "$work/late"

python3 tests/netlist_edit.py "$TOP_NETLIST" --top vcu_top --delay-block-clock vcu_slice > "$work/late/top.v" \
  2> "$work/late/edit.txt"
block=$(awk '{print $1}' "$work/late/edit.txt")
if [ -z "$block" ] || cmp -s "$TOP_NETLIST" "$work/late/top.v"; then
  echo "late slice clock: the case changed nothing"
  exit 1
fi

for run in normal late; do
  netlist=$TOP_NETLIST
  [ $run = late ] && netlist=$work/late/top.v
  TOP_NETLIST=$netlist SDC=constraints/vcu_top/func.sdc timeout "$CHECK_TIMEOUT" $FLAT_TIMER scripts/port_skew.tcl \
    > "$work/$run/slow.log" 2>&1
  python3 scripts/port_skew_report.py "$work/$run/slow.log" > "$work/$run/report.txt"
  echo $? > "$work/$run/status"
done
cat "$work/late/report.txt"
normal=$(awk -v block="$block" '$2 == block {print $8}' "$work/normal/report.txt")
late=$(awk -v block="$block" '$2 == block {print $8}' "$work/late/report.txt")
if [ "$(cat "$work/late/status")" -eq 1 ] && grep -q "^FAIL slow $block:" "$work/late/report.txt" && [ -n "$normal" ] \
    && [ -n "$late" ] && awk -v late="$late" -v normal="$normal" 'BEGIN {exit !(late > normal)}'; then
  echo "late slice clock: refused, skew at $block from $normal ns to $late ns"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "late slice clock: not refused"
echo "0 passed, 1 failed"
exit 1
