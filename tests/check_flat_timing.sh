#!/bin/bash
# flat timing in the functional mode at the slow corner, once as constrained and once with the
# core clock at 2 ns in a copy of the constraints
set -u
work=$1
mkdir -p "$work/normal" "$work/tight"

cp constraints/vcu_top/func.sdc constraints/vcu_top/common.sdc "$work/normal/"
cp constraints/vcu_top/common.sdc "$work/tight/"
sed 's/^set clk_period 8.333$/set clk_period 2.0/' constraints/vcu_top/func.sdc > "$work/tight/func.sdc"
if cmp -s "$work/normal/func.sdc" "$work/tight/func.sdc"; then
  echo "tightened period: the case changed nothing"
  exit 1
fi

for run in normal tight; do
  SDC=$work/$run/func.sdc PATHS=$work/$run/func_slow.paths timeout "$CHECK_TIMEOUT" $FLAT_TIMER \
    scripts/flat_timing.tcl > "$work/$run/func_slow.log" 2>&1
  python3 scripts/flat_timing_report.py "$work/$run/func_slow.log" > "$work/$run/report.txt"
  echo $? > "$work/$run/status"
done
cat "$work/tight/report.txt"
normal=$(awk '$1 == "func" {print $3}' "$work/normal/report.txt")
tight=$(awk '$1 == "func" {print $3}' "$work/tight/report.txt")
if [ "$(cat "$work/tight/status")" -eq 1 ] && [ -n "$normal" ] && [ -n "$tight" ] \
    && awk -v tight="$tight" -v normal="$normal" 'BEGIN {exit !(tight < 0 && tight < normal)}'; then
  echo "tightened period: refused, setup slack $normal ns at 8.333 ns and $tight ns at 2 ns"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "tightened period: not refused"
echo "0 passed, 1 failed"
exit 1
