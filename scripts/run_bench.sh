#!/bin/bash
# run_bench.sh NAME WORK BENCH FILE...: a gate-level bench that passes only on its own "NAME: PASS" line;
# a FILE ending in .f adds its lines, files and plusargs, to the list
set -u
name=$1
work=$2
bench=$3
shift 3
mkdir -p "$work"

printf '%s\n' "$bench" > "$work/files.f"
for file in "$@" $CELL_MODELS; do
  if [[ $file == *.f ]]; then
    cat "$file" >> "$work/files.f" || exit 1
  else
    echo "$file" >> "$work/files.f"
  fi
done

# GATE_SIM ends in the simulator's option for the top module, which is the bench's file name
timeout "$CHECK_TIMEOUT" $GATE_SIM "$(basename "$bench" .sv)" -f "$work/files.f" > "$work/sim.log" 2>&1
status=$?
grep -v '^\s*$' "$work/sim.log"
if [ $status -eq 124 ]; then
  echo "$name: FAIL, time-out after $CHECK_TIMEOUT s"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^$name: PASS$" "$work/sim.log"; then
  grep -q "$name: FAIL" "$work/sim.log" || echo "$name: FAIL, the bench ended with status $status and no verdict"
  exit 1
fi
