#!/bin/bash
# the scan shift check on a slice netlist with one chain link cut, and on a top whose test_mode
# flop is reset by rst_n, against which the review's capture pulse was written
set -u
slice=$1
top=$2
work=$3
mkdir -p "$work"
passed=0
failed=0

verdict() {
  if [ "$1" = refused ]; then
    echo "$2: refused"
    passed=$((passed + 1))
  else
    echo "$2: not refused"
    failed=$((failed + 1))
  fi
}

# a link cut in the middle of the file's scan inputs
python3 tests/netlist_edit.py "$slice" --top vcu_slice --cut-scan-input 700 > "$work/cut.v"
if cmp -s "$slice" "$work/cut.v"; then
  echo "cut link: the case changed nothing"
  exit 1
fi
python3 scripts/scan_chains.py "$work/cut.v" --top vcu_slice > "$work/cut_trace.txt"
status=$?
grep "broken" "$work/cut_trace.txt"
[ $status -eq 1 ] && grep -q "broken" "$work/cut_trace.txt" && result=refused || result=passed
verdict $result "cut link, traced"

# the same cut simulated with the lengths of the whole netlist
python3 scripts/scan_chains.py "$slice" --top vcu_slice --plusargs "$work/lengths.f" > /dev/null
scripts/run_bench.sh "scan shift slice" "$work/cut_sim" scripts/vcu_scan_slice_tb.sv "$work/cut.v" "$work/lengths.f" \
  > "$work/cut_sim.txt"
status=$?
grep "FAIL" "$work/cut_sim.txt"
[ $status -eq 1 ] && grep -q "^chain .*: FAIL" "$work/cut_sim.txt" && result=refused || result=passed
verdict $result "cut link, simulated"

# test_mode cleared by an rst_n pulse in capture
python3 tests/netlist_edit.py "$top" --top vcu_top --reset-from 'u_tap.test_mode*' rst_n > "$work/top_reset.v"
scripts/scan_shift.sh top "$work/top_reset" "$work/top_reset.v" "$slice" > "$work/top_reset.txt"
status=$?
grep "test_mode" "$work/top_reset.txt"
[ $status -eq 1 ] && grep -q "^test_mode after an rst_n pulse in capture: 0: FAIL" "$work/top_reset.txt" \
  && result=refused || result=passed
verdict $result "test_mode reset by rst_n"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
