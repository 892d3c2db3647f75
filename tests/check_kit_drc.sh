#!/usr/bin/env bash
# The kit DRC check must pass a layout cut into two tiles, with the cut's sliver in a halo
# and the kit macro's own violation set apart, count a violation in a cell placed once in
# each tile twice, count a violation drawn over the macro within its outline, fail a layout
# whose macro has no own GDS to compare with, fail a table that does not exist, and fail a
# layout with fill whose fill tables are left out.
set -uo pipefail
work=$1
kit_runner=$2
mkdir -p "$work"

fail=0
python3 tests/kit_drc_case.py "$work/good.gds" good || exit 1
python3 tests/kit_drc_case.py "$work/bad.gds" bad || exit 1
python3 tests/kit_drc_case.py "$work/fill.gds" fill || exit 1
python3 tests/kit_drc_case.py "$work/over.gds" over || exit 1
python3 tests/kit_drc_case.py "$work/macro.gds" macro || exit 1
check() {
  python3 scripts/kit_drc.py "$1" kit_drc_case --kit-runner "$kit_runner" --work "$2" --table "$3" \
    --tiles 2x1 --halo 5 --jobs 2 --main-rules --fill-tables-out ${4---macro-gds=$work/macro.gds} > "$2.txt" 2>&1
}

check "$work/good.gds" "$work/good" metal1
if [ $? -ne 0 ] || ! grep -q "^the kit macros' own, not counted: M1.b: 1$" "$work/good.txt"; then
  cat "$work/good.txt"
  echo "kit drc test: the clean layout failed, or its kit macro's violation was not set apart"
  fail=1
fi

check "$work/bad.gds" "$work/bad" metal1
status=$?
cat "$work/bad.txt"
if [ $status -ne 1 ] || ! grep -q "^rule M1.b: 2$" "$work/bad.txt"; then
  echo "kit drc test: the Metal1 space violation was not counted once in each tile"
  fail=1
fi

check "$work/over.gds" "$work/over" metal1
status=$?
cat "$work/over.txt"
if [ $status -ne 1 ] || ! grep -q "^rule M1.b: 1$" "$work/over.txt" \
  || ! grep -q "inside RM_IHPSG13_case, not in its own run" "$work/over.txt"; then
  echo "kit drc test: the violation drawn over the kit macro was set apart"
  fail=1
fi

check "$work/good.gds" "$work/nomacro" metal1 ""
status=$?
cat "$work/nomacro.txt"
if [ $status -ne 1 ] || ! grep -q "^FAIL: no own GDS (--macro-gds) for the placed macros RM_IHPSG13_case$" "$work/nomacro.txt"; then
  echo "kit drc test: a macro without its own GDS passed"
  fail=1
fi

check "$work/good.gds" "$work/missing" no_such_table
status=$?
if [ $status -eq 0 ] || ! grep -q "did not finish" "$work/missing.txt"; then
  cat "$work/missing.txt"
  echo "kit drc test: a table that did not run passed"
  fail=1
fi

check "$work/fill.gds" "$work/fill" metal1
status=$?
if [ $status -eq 0 ] || ! grep -q "has fill on 8/22" "$work/fill.txt"; then
  cat "$work/fill.txt"
  echo "kit drc test: fill passed with the fill tables left out"
  fail=1
fi

[ $fail -eq 0 ] && echo "kit drc test: PASS" || echo "kit drc test: FAIL"
exit $fail
