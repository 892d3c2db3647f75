#!/usr/bin/env bash
# every level from its sources to GDS, the sign-off command at each level, the project's checks, then the hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/steps.sh

step synth make synth eq
step slice-layout make slice-route slice-views
step slice-signoff signoff run signoff/vcu_slice.toml -j 8
grep -E "^SIGNOFF" build/steps/slice-signoff.log
step top-layout make top-route
step top-signoff signoff run signoff/vcu_top.toml -j 8
grep -E "^SIGNOFF" build/steps/top-signoff.log
step checks make checks
# the hand-off views, from this run's layouts and sign-off's extraction
step handoff make handoff

summary
