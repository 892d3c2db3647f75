#!/bin/bash
# scripts/gds_cells_once.py on small layouts: a level that holds the block's cells twice is cut
# down to the block's own cells; a cell with a shape that the block lacks, or a cell held twice
# on some layers and once on another, is refused and nothing is written
set -u
python=${CHECK_PYTHON:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0
result() {
  if [ "$1" = ok ]; then passed=$((passed + 1)); echo "$2: as it should"; else failed=$((failed + 1)); echo "$2: WRONG"; fi
}

$python tests/gds_cells_once_case.py "$work" || { echo "0 passed, 1 failed"; exit 1; }

# doubled: passes, and every cell of the result equals the block's (the output read back)
if $python scripts/gds_cells_once.py "$work/doubled.gds" "$work/once.gds" --block "$work/block.gds" > "$work/doubled.txt" \
  && grep -q "^gds_cells_once: 3 cells also held by a block (1 in 1 copies, 2 in 2 copies)" "$work/doubled.txt" \
  && $python scripts/gds_cells_once.py "$work/once.gds" "$work/again.gds" --block "$work/block.gds" > "$work/again.txt" \
  && grep -q "(3 in 1 copies); 0 shapes and 0 instances" "$work/again.txt"; then
  result ok doubled
else
  cat "$work/doubled.txt" "$work/again.txt" 2>/dev/null; result bad doubled
fi

for case in extra uneven; do
  $python scripts/gds_cells_once.py "$work/$case.gds" "$work/$case.out.gds" --block "$work/block.gds" > "$work/$case.txt"
  status=$?
  cat "$work/$case.txt"
  if [ $status -eq 1 ] && grep -q "^gds_cells_once: FAIL: 1 cells are not whole copies" "$work/$case.txt" && [ ! -e "$work/$case.out.gds" ]; then
    result ok "$case"
  else
    result bad "$case"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
