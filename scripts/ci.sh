#!/usr/bin/env bash
# Steps of continuous integration; each is counted and the last line gives the totals.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
missed=0
misses=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAIL"
  fi
}

# A listed miss is a check that is known to fail, with its reason in the
# README's list of open items. It is run and reported, and counted apart, so
# that CI still fails on anything new. A listed miss that passes is reported
# too, so that the list is kept current.
miss() {
  local name=$1
  shift
  echo "=== $name (listed miss): $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass, no longer a miss"
  else
    missed=$((missed + 1))
    misses="$misses $name"
    echo "--- $name: listed miss"
  fi
}

# model and own checks
step model python3 -m pytest -q tests/test_model.py tests/test_cases.py

# function, at both levels
step function-tile signoff run signoff/bfc_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci/bfc_tile
step function-slice signoff run signoff/bfc_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci/bfc_slice

# layout at full size, as far as it goes
step flow make all
miss slice-timing make final-slice flat-timing
step early-tile signoff run signoff/bfc_tile.toml --early build/bfc_tile/placed.def --out build/signoff/ci/bfc_tile.early
step early-slice signoff run signoff/bfc_slice.toml --early build/bfc_slice/placed.def --out build/signoff/ci/bfc_slice.early
step floorplan make check-floorplan
step floorplan-test python3 -m pytest -q tests/test_check_floorplan.py

# the routed levels: constraints, macros, supplies, routes and slack; what
# fails there must stand in signoff/pending
step layout-tile signoff run signoff/bfc_tile.toml --only placement,macros,grid,routing,sdc,constrained,exceptions,electrical,slack --out build/signoff/ci/bfc_tile.layout
step layout-slice signoff run signoff/bfc_slice.toml --only placement,macros,grid,routing,sdc,constrained,exceptions,electrical,slack --out build/signoff/ci/bfc_slice.layout

# scan shift through every chain, and the reset from an unknown state
step scan-shift make scan-shift
step reset-known make reset-known
step scan-test python3 -m pytest -q tests/test_scan_shift.py

# equivalence of each routed netlist with the RTL
step equiv make -k equiv
step equiv-test python3 -m pytest -q tests/test_equiv.py

# targets that the sign-off leaves out, on the routed levels; the tests read
# the placed levels too
step target-check-test python3 -m pytest -q tests/test_check_targets.py
miss targets make -k check-targets

[ -n "$failures" ] && echo "failed steps:$failures"
[ -n "$misses" ] && echo "listed misses:$misses"
echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
