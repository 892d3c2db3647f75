#!/bin/bash
# read-back of the slice's functional mode at the slow corner: as written, then against a
# sign-off figure moved by 20 ps or missing, with one port budget changed, with the sign-off
# helper left in and with a port that the layout does not have
set -u
work=$1
signoff=${HANDOFF_SIGNOFF:-build/signoff}
corner=slow_1p08V_125C
mkdir -p "$work"
passed=0
failed=0

python3 scripts/handoff_sdc.py --out "$work/sdc" --logs "$work/logs" --signoff "$signoff" --levels vcu_slice \
  --modes func --corners $corner > "$work/write.txt" 2>&1
if [ $? -ne 0 ]; then
  cat "$work/write.txt"
  echo "0 passed, 1 failed"
  exit 1
fi

# read_back NAME SDC_FOLDER [ARGUMENTS]: the check's exit code, its output in NAME.txt
read_back() {
  python3 scripts/handoff_sdc_check.py --signoff "$signoff" --levels vcu_slice --modes func --corners $corner \
    --sdc "$2" --work "$work/$1" "${@:3}" > "$work/$1.txt" 2>&1
  echo $?
}

# expect NAME EXIT_CODE PATTERN: the case ended as expected, with PATTERN in its output
expect() {
  if [ "$2" -eq "$3" ] && grep -q -- "$4" "$work/$1.txt"; then
    echo "$1: exit $2 as expected"
    passed=$((passed + 1))
  else
    echo "$1: exit $2, expected $3 with '$4'"
    tail -5 "$work/$1.txt"
    failed=$((failed + 1))
  fi
}

# variant NAME: the folder for one case's copy of the written file
variant() {
  mkdir -p "$work/$1/vcu_slice"
  echo "$work/$1"
}

status=$(read_back written "$work/sdc")
expect written "$status" 0 "^vcu_slice func .* setup .* ok$"

# the sign-off figure moved by 20 ps, and another one taken out
python3 - "$work" "$signoff" <<'PYTHON'
import json, sys
with open(sys.argv[2] + "/vcu_slice/report.json") as file:
    report = json.load(file)
report["figures"]["setup_slack_func_slow_1p08V_125C_ns"] += 0.020
with open(sys.argv[1] + "/moved_report.json", "w") as file:
    json.dump(report, file)
report["figures"]["setup_slack_func_slow_1p08V_125C_ns"] -= 0.020
del report["figures"]["hold_slack_func_slow_1p08V_125C_ns"]
with open(sys.argv[1] + "/missing_report.json", "w") as file:
    json.dump(report, file)
PYTHON
status=$(read_back moved_figure "$work/sdc" --report vcu_slice="$work/moved_report.json")
expect moved_figure "$status" 1 "^FAIL vcu_slice func $corner setup"
status=$(read_back missing_figure "$work/sdc" --report vcu_slice="$work/missing_report.json")
expect missing_figure "$status" 1 "^FAIL vcu_slice: no hold_slack_func_${corner}_ns"

# one port budget changed
budget=$(variant budget)
sed -f tests/cases/handoff_sdc_budget.sed "$work/sdc/vcu_slice/func.sdc" > "$budget/vcu_slice/func.sdc"
if cmp -s "$work/sdc/vcu_slice/func.sdc" "$budget/vcu_slice/func.sdc"; then
  echo "changed budget: the case changed nothing"
  failed=$((failed + 1))
else
  status=$(read_back changed_budget "$budget")
  expect changed_budget "$status" 1 "^FAIL vcu_slice func $corner setup"
fi

# the sign-off helper left in the file
helper=$(variant helper)
cat "$work/sdc/vcu_slice/func.sdc" tests/cases/handoff_sdc_helper.sdc > "$helper/vcu_slice/func.sdc"
status=$(read_back helper_left "$helper")
expect helper_left "$status" 1 "source is not plain SDC"

# a port that the layout does not have
unmatched=$(variant unmatched)
cat "$work/sdc/vcu_slice/func.sdc" tests/cases/handoff_sdc_unmatched.sdc > "$unmatched/vcu_slice/func.sdc"
status=$(read_back unmatched_port "$unmatched")
expect unmatched_port "$status" 1 "^FAIL vcu_slice func $corner: .*fl_data_typo"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
