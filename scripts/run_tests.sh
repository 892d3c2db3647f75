#!/usr/bin/env bash
# the project's tests: sources, bench, synthesis, the slice through global placement, constraints
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/tests
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/tests/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log"
  fi
}

check_docs() {
  python3 - doc/*.rst README.rst <<'PY'
import sys
import docutils.core
for name in sys.argv[1:]:
    docutils.core.publish_doctree(open(name).read(), settings_overrides={"halt_level": 2, "report_level": 2})
    print("parsed", name)
PY
}

step model python3 -m unittest discover -s model
step docs check_docs
step march-unit make march-unit

# bench, coverage and mutants of both levels run beside the flow
signoff run signoff/vcu_top.toml --only lock,design,bench,coverage,mutants --out build/tests/signoff_top -j 6 > build/tests/signoff-top.log 2>&1 &
top_job=$!
signoff run signoff/vcu_slice.toml --only lock,design,bench,coverage,mutants --out build/tests/signoff_slice -j 6 > build/tests/signoff-slice.log 2>&1 &
slice_job=$!

step synth make synth
step eq make eq
step slice-place make slice-place
step slice-check make slice-ci
step eq-slice-place make build/vcu_slice/eq_3_place/pass EQ_STAGE=3_place
step early-slice signoff run signoff/vcu_slice.toml --early build/vcu_slice/3_place.def --out build/tests/early_slice -j 4
step early-top signoff run signoff/vcu_top.toml --early build/vcu_top/synth/vcu_top.v --out build/tests/early_top -j 4

step signoff-top wait $top_job
tail -n 2 build/tests/signoff-top.log
step signoff-slice wait $slice_job
tail -n 2 build/tests/signoff-slice.log

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
