#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : landing checks, one line per step
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Each lane runs its steps in order and writes one line a step to its
# own list. Lanes run side by side, each sign-off run into its own folder.
# A step that fails only on a miss that signoff/pending lists exits 0 with a
# MISS line (checks/pending.py); it is reported as MISS with that line and
# is not counted as passed.
step() {
  local lane=$1 name=$2
  shift 2
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    if grep -q '^MISS ' "$log"; then
      {
        echo "MISS  $name  ($((SECONDS - start)) s), listed miss:"
        grep '^MISS ' "$log" | sed 's/^/      /'
      } >>"build/ci/$lane.lane"
    else
      echo "PASS  $name  ($((SECONDS - start)) s)" >>"build/ci/$lane.lane"
    fi
  else
    {
      echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
      tail -n 25 "$log" | sed 's/^/      /'
    } >>"build/ci/$lane.lane"
  fi
}

# Function, by level
function_lane() {
  step function band-function signoff run signoff/band.toml --only lock,design,bench,coverage,mutants
  step function top-function  signoff run signoff/top.toml  --only lock,design,bench,coverage,mutants
}

# Speed grade 1150: its descriptions current, its lock, design and benches
# at 869 ps
grade_lane() {
  step grade grade-designs  python3 designs/grade.py --check
  step grade band-1150-function signoff run signoff/band_1150.toml --only lock,design,bench --out build/signoff/band_1150-ci
  step grade top-1150-function  signoff run signoff/top_1150.toml  --only lock,design,bench --out build/signoff/top_1150-ci
  step grade top-1150-eco3-function signoff run signoff/top_1150_eco3.toml --only lock,design,bench \
    --out build/signoff/top_1150-eco3-ci
}

# Revisions: the ECO patches on a copy of the sources, their function, and
# the runs with the internal probes, each seen to fail without its change
revision_lane() {
  step revision revision-function signoff run signoff/top_eco.toml --only lock,design,bench,coverage,mutants
  step revision revision3-function signoff run signoff/top_eco3.toml --only lock,design,bench,coverage,mutants
}
probe_lane() {
  step probes revision-probes   checks/eco_probes.sh
  step probes revision-selftest checks/eco_probes.sh --selftest
}

# Band through global placement and equivalence with its RTL, constraints
# before routing (the band's placed DEF, the top's netlist on the band's
# timing views), the views held to the band's budgets, and the floorplan,
# utilization and SLVT rules of our own
layout_lane() {
  step layout band-global-place make gpl-band
  step layout band-equivalence  make equiv-band
  step layout band-early signoff run signoff/band.toml --early build/band/gpl.def --out build/signoff/band-early
  step layout band-1150-early signoff run signoff/band_1150.toml --early build/band/gpl.def --out build/signoff/band_1150-early
  step layout band-views    make views-band
  step layout band-budget-views make build/band/mxu_band_slow_budget.lib build/band/mxu_band_fast_budget.lib
  step layout top-synthesis make synth-top
  step layout top-early     signoff run signoff/top.toml --early build/top/synth.v --out build/signoff/top-early
  step layout top-1150-early signoff run signoff/top_1150.toml --early build/top/synth.v --out build/signoff/top_1150-early
  step layout floorplan-rules make -f checks/checks.mk CHECK_LEVELS=band CHECK_STAGE=gpl check-floorplan
  step layout utilization     make -f checks/checks.mk CHECK_STAGE=gpl check-utilization
  step layout slvt-share      make -f checks/checks.mk check-slvt-band
  step layout checks-selftest make -f checks/checks.mk check-selftest
}

step sources revision-sources make eco-sources
step sources revision3-sources make eco3-sources
function_lane &
grade_lane &
revision_lane &
probe_lane &
layout_lane &
wait

cat build/ci/sources.lane build/ci/function.lane build/ci/grade.lane build/ci/revision.lane build/ci/probes.lane \
  build/ci/layout.lane
passed=$(cat build/ci/*.lane | grep -c '^PASS')
failed=$(cat build/ci/*.lane | grep -c '^FAIL')
missed=$(cat build/ci/*.lane | grep -c '^MISS')
expected=25
if [ $((passed + failed + missed)) -ne $expected ]; then
  echo "FAIL  lanes  ($((passed + failed + missed)) of $expected steps reported)"
  failed=$((failed + 1))
fi
[ "$missed" -eq 0 ] || echo "$missed listed misses of signoff/pending, not counted as passed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
