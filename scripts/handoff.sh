#!/usr/bin/env bash
# gathers the hand-off views of both levels into build/handoff; a missing or empty view fails the step
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/handoff
rm -rf "$out"
mkdir -p "$out"/{gds,lef,lib,netlist,spef,sdc,scan,doc}
missing=0

take() {
  local from=$1
  local to=$2
  if [ -s "$from" ]; then
    cp "$from" "$to"
  else
    echo "missing or empty: $from"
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

# stand-alone constraints by level and mode, from the final timing sessions
python3 scripts/handoff_sdc.py --out "$out/sdc" --logs build/handoff_sdc_logs > build/handoff_sdc.log 2>&1 || {
  tail -5 build/handoff_sdc.log
  echo "stand-alone constraints not written"
  missing=$((missing + 1))
}
for level in vcu_top vcu_slice; do
  for mode in func shift capture bist; do
    [ -s "$out/sdc/$level/$mode.sdc" ] || { echo "missing or empty: $out/sdc/$level/$mode.sdc"; missing=$((missing + 1)); }
  done
done

# scan and BIST description, chains from the final netlists
python3 scripts/scan_chains.py build/vcu_top/6_final.v build/vcu_slice/6_final.v --top vcu_top \
  --chains "$out/scan/chains.txt" > build/handoff_chains.log 2>&1 || { tail -5 build/handoff_chains.log; missing=$((missing + 1)); }
[ -s "$out/scan/chains.txt" ] || { echo "missing or empty: $out/scan/chains.txt"; missing=$((missing + 1)); }
take tests/cases/tap_vectors.txt "$out/scan/jtag_vectors.txt"
take tests/cases/tap_vectors_apb.txt "$out/scan/apb_vectors.txt"
take doc/scan_and_bist.rst "$out/doc/scan_and_bist.rst"
take doc/integration.rst "$out/doc/integration.rst"
take doc/interface.rst "$out/doc/interface.rst"

if [ "$missing" -gt 0 ]; then
  echo "hand-off: $missing views missing"
  exit 1
fi

# manifest: every file with its size and SHA-256
(
  cd "$out"
  find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do
    printf '%s  %12d  %s\n' "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
  done
) > "$out/MANIFEST.txt"
cat "$out/MANIFEST.txt"
echo "hand-off: complete, $(wc -l < "$out/MANIFEST.txt") files"
