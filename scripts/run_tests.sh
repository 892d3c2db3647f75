#!/usr/bin/env bash
# the project's tests: sources, bench, synthesis, the slice through global placement, constraints
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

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
step sram-rule-unit make sram-rule-unit
step tap-vectors-unit make tap-vectors-unit

# bench, coverage and mutants of both levels run beside the flow
signoff run signoff/vcu_top.toml --only lock,design,bench,coverage,mutants --out build/steps/signoff_top -j 6 > build/steps/signoff-top-run.log 2>&1 &
top_job=$!
signoff run signoff/vcu_slice.toml --only lock,design,bench,coverage,mutants --out build/steps/signoff_slice -j 6 > build/steps/signoff-slice-run.log 2>&1 &
slice_job=$!

step synth make synth
step eq make eq
step slice-place make slice-place
step slice-check make slice-ci
step eq-slice-place make build/vcu_slice/eq_3_place/pass EQ_STAGE=3_place
step early-slice signoff run signoff/vcu_slice.toml --early build/vcu_slice/3_place.def --out build/steps/early_slice -j 4
step early-top signoff run signoff/vcu_top.toml --early build/vcu_top/synth/vcu_top.v --out build/steps/early_top -j 4

step signoff-top wait $top_job
tail -n 2 build/steps/signoff-top-run.log
step signoff-slice wait $slice_job
tail -n 2 build/steps/signoff-slice-run.log

summary
