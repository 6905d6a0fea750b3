#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : landing checks, one line per step
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# Function, by level
step band-function signoff run signoff/band.toml --only lock,design,bench,coverage,mutants
step top-function  signoff run signoff/top.toml  --only lock,design,bench,coverage,mutants

# Revision: the ECO patches on a copy of the sources, its function, and the
# runs with the internal probes, each seen to fail without its change
step revision-sources   make eco-sources
step revision-function  signoff run signoff/top_eco.toml --only lock,design,bench,coverage,mutants
step revision-probes    checks/eco_probes.sh
step revision-selftest  checks/eco_probes.sh --selftest

# Band through global placement, then equivalence with its RTL
step band-global-place make gpl-band
step band-equivalence  make equiv-band

# Constraints before routing: the band's placed DEF, and the top's netlist
# on the band's timing views
step band-early signoff run signoff/band.toml --early build/band/gpl.def
step band-views    make views-band
step top-synthesis make synth-top
step top-early     signoff run signoff/top.toml --early build/top/synth.v

# Floorplan, utilization and SLVT rules of our own
step floorplan-rules make -f checks/checks.mk CHECK_LEVELS=band CHECK_STAGE=gpl check-floorplan
step utilization     make -f checks/checks.mk CHECK_STAGE=gpl check-utilization
step slvt-share      make -f checks/checks.mk check-slvt-band
step checks-selftest make -f checks/checks.mk check-selftest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
