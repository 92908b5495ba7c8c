#!/usr/bin/env bash
# Continuous integration: sign-off's function checks on both levels, the
# engine's slot model, the lane through global placement with its checks and
# equivalence, and the early constraint checks of both levels
set -euo pipefail
cd "$(dirname "$0")/.."

CI_OUT=build/ci
mkdir -p "$CI_OUT"
failures=()
steps_run=0

step() {
  local name=$1
  shift
  steps_run=$((steps_run + 1))
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$CI_OUT/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 25 "$CI_OUT/$name.log"
    failures+=("$name")
  fi
}

# verdict lines must not be FAIL or ERROR
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" && ! grep -q "^SIGNOFF \(FAIL\|ERROR\)" "$0"' "$CI_OUT/$name.log" "$@"
}

step lock signoff lock
signoff_step lane-function signoff/rce_lane.toml --only lock,design,bench,coverage -j 4 --out "$CI_OUT/so_lane"
signoff_step top-function signoff/osorno_rce.toml --only lock,design,bench,coverage,mutants -j 8 --out "$CI_OUT/so_top"

step schedule make schedule-model schedule-model-bad

step lane-flow make ci-flow
step top-synthesis make synth LEVEL=osorno_rce

for role in slow typical fast; do
  case $role in
    slow) corner=SS ;;
    typical) corner=TT ;;
    fast) corner=FF ;;
  esac
  step "lane-view-$role" make ci-lane-view VIEW_ROLE=$role VIEW_CORNER=$corner
done

lane_placed=build/rce_lane/ci/orfs/results/asap7/rce_lane/base/3_3_place_gp.def
signoff_step lane-early signoff/rce_lane.toml --early "$lane_placed" --out "$CI_OUT/early_lane"
signoff_step top-early signoff/osorno_rce.toml --early build/osorno_rce/synth.v \
  -D lane_views="$CI_OUT/lane_views" --out "$CI_OUT/early_top"

if [ ${#failures[@]} -eq 0 ]; then
  echo "ci: $steps_run passed, 0 failed"
  exit 0
fi
echo "ci: $((steps_run - ${#failures[@]})) passed, ${#failures[@]} failed: ${failures[*]}"
exit 1
