#!/usr/bin/env bash
# every level from its sources to GDS, the sign-off command at each level, the project's checks, then the hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/steps.sh

step synth make synth eq
step slice-layout make slice-route slice-views
step slice-signoff signoff run signoff/vcu_slice.toml -j 8
grep -E "^SIGNOFF" build/steps/slice-signoff.log

# the slice's release bars, beside the top's layout and sign-off
signoff run signoff/vcu_slice.toml --release -j 4 --out build/signoff/vcu_slice_release > build/steps/slice-release-run.log 2>&1 &
slice_release=$!

step top-layout make top-route
step top-signoff signoff run signoff/vcu_top.toml -j 8
grep -E "^SIGNOFF" build/steps/top-signoff.log

# the top's release bars, beside the project's checks
signoff run signoff/vcu_top.toml --release -j 6 --out build/signoff/vcu_top_release > build/steps/top-release-run.log 2>&1 &
top_release=$!

step checks make checks
step slice-release wait $slice_release
grep -E "^SIGNOFF" build/steps/slice-release-run.log
step top-release wait $top_release
grep -E "^SIGNOFF" build/steps/top-release-run.log

# the hand-off views, from this run's layouts and sign-off's extraction
step handoff make handoff

summary
