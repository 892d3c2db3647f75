#!/bin/bash
# scan_shift.sh LEVEL WORK NETLIST...: chains traced in the netlist, then shifted through in the simulator
set -u
level=$1
work=$2
shift 2
mkdir -p "$work"

python3 scripts/scan_chains.py "$@" --top "vcu_$level" --plusargs "$work/chains.f"
traced=$?
scripts/run_bench.sh "scan shift $level" "$work" "scripts/vcu_scan_${level}_tb.sv" "$@" "$work/chains.f"
simulated=$?
[ $traced -eq 0 ] && [ $simulated -eq 0 ]
