#!/usr/bin/env bash
# gathers the hand-off views of both levels into build/handoff; a missing view fails the step
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/handoff
rm -rf "$out"
mkdir -p "$out"/{gds,lef,lib,netlist,spef,sdc}
missing=0

take() {
  local from=$1
  local to=$2
  if [ -f "$from" ]; then
    cp "$from" "$to"
  else
    echo "missing: $from"
    missing=$((missing + 1))
  fi
}

# layout and netlists
take build/vcu_top/6_final.gds "$out/gds/vcu_top.gds"
take build/vcu_slice/6_final.gds "$out/gds/vcu_slice.gds"
take build/vcu_top/6_final.v "$out/netlist/vcu_top.v"
take build/vcu_slice/6_final.v "$out/netlist/vcu_slice.v"

# abstracts and timing views of both levels
for level in vcu_top vcu_slice; do
  take build/$level/abstract/$level.lef "$out/lef/$level.lef"
  for corner in slow typ fast; do
    take build/$level/abstract/${level}_$corner.lib "$out/lib/${level}_$corner.lib"
  done
done

# parasitics as sign-off extracted them
for level in vcu_top vcu_slice; do
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    take build/signoff/$level/parasitics/$corner.spef "$out/spef/${level}_$corner.spef"
  done
done

# constraints by mode, each beside the common file that it reads
for level in vcu_top vcu_slice; do
  mkdir -p "$out/sdc/$level"
  for mode in func shift capture bist common; do
    take constraints/$level/$mode.sdc "$out/sdc/$level/$mode.sdc"
  done
done

ls -R "$out" | head -40
if [ "$missing" -gt 0 ]; then
  echo "hand-off: $missing views missing"
  exit 1
fi
echo "hand-off: complete"
