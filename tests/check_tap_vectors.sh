#!/bin/bash
# check_tap_vectors.sh WORK FILE...: the JTAG and APB vectors of the scan and BIST description
# replayed on vcu_top, whose RTL or netlists and models are the FILEs, by the simulator command in
# $BENCH_SIM, which ends in the option that names the top module
set -u
work=$1
shift
cases=tests/cases
bench=tests/unit/vcu_tap_vectors_tb.sv
mkdir -p "$work"
passed=0
failed=0

if [ -z "${BENCH_SIM:-}" ]; then
  echo "FAIL no simulator command in BENCH_SIM"
  exit 1
fi
printf '%s\n' "$bench" "$@" > "$work/files.f"
for file in "$bench" "$@"; do
  [ -f "$file" ] || { echo "FAIL $file does not exist"; exit 1; }
done

verdict() {
  if [ "$1" = yes ]; then
    echo "$2: PASS"
    passed=$((passed + 1))
  else
    echo "$2: FAIL"
    failed=$((failed + 1))
  fi
}

# the plusarg that a vector file's header asks for
plusarg() {
  sed -n 's/^# run with \(+sram_fault=[^ ]*\)$/\1/p' "$1"
}

replay() {
  local name=$1
  local kind=$2
  local file=$3
  local extra
  extra=$(plusarg "$file")
  timeout 600 $BENCH_SIM vcu_tap_vectors_tb -f "$work/files.f" "+$kind=$file" $extra > "$work/$name.log" 2>&1
}

# the files as the generator writes them
python3 scripts/tap_vectors.py --check > "$work/generated.log" 2>&1
status=$?
cat "$work/generated.log"
[ $status -eq 0 ] && result=yes || result=no
verdict $result "generated files current"

# sound and faulty memories, from the TAP and from APB
for run in tap_vectors:jtag tap_vectors_fault:jtag tap_vectors_apb:apb tap_vectors_apb_fault:apb; do
  name=${run%%:*}
  kind=${run##*:}
  if [ "$name" != "${name%_fault}" ] && [ -z "$(plusarg "$cases/$name.txt")" ]; then
    verdict no "$name, no fault plusarg in its header"
    continue
  fi
  replay "$name" "$kind" "$cases/$name.txt"
  status=$?
  grep -E "^(error|BIST run|vcu_tap_vectors_tb|$cases)" "$work/$name.log"
  [ $status -eq 0 ] && grep -q "^vcu_tap_vectors_tb: PASS" "$work/$name.log" && result=yes || result=no
  verdict $result "$name"
done

# one expected bit flipped: refused at that bit alone
flipped=$cases/tap_vectors_flipped.txt
line=$(sed -n 's/^# .*, on line \([0-9]*\), so a replay must fail there$/\1/p' "$flipped")
replay flipped jtag "$flipped"
status=$?
grep -E "^(error|vcu_tap_vectors_tb)" "$work/flipped.log"
errors=$(grep -c "^error:" "$work/flipped.log")
if [ -n "$line" ] && [ $status -ne 0 ] && [ "$errors" -eq 1 ] && grep -q "^error: $flipped, line $line," "$work/flipped.log"; then
  result=yes
else
  result=no
fi
verdict $result "flipped bit on line ${line:-unknown} refused"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
