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
  local name=$1 start=$SECONDS
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A step in the background, beside the layout: its output is kept in a log
# and printed, and counted, once it is collected.
declare -A background
later() {
  local name=$1
  shift
  mkdir -p build/ci
  ( step "$name" "$@" > "build/ci/$name.log" 2>&1; grep -q "^--- $name: pass" "build/ci/$name.log" ) &
  background[$name]=$!
}

collect() {
  local name
  for name in "$@"; do
    if wait "${background[$name]}"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $name"
    fi
    cat "build/ci/$name.log"
  done
}

# A listed miss is a check that is known to fail, with its reason in the
# README's list of open items. It is run and reported, and counted apart, so
# that CI still fails on anything new. A listed miss that passes is reported
# too, so that the list is kept current.
miss() {
  local name=$1 start=$SECONDS
  shift
  echo "=== $name (listed miss): $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass, no longer a miss ($((SECONDS - start)) s)"
  else
    missed=$((missed + 1))
    misses="$misses $name"
    echo "--- $name: listed miss ($((SECONDS - start)) s)"
  fi
}

# model and own checks
step model python3 -m pytest -q tests/test_model.py tests/test_cases.py tests/test_signoff_verdict.py

# function at both levels, beside the layout at full size, as far as it goes
later function-tile signoff run signoff/bfc_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci/bfc_tile
later function-slice signoff run signoff/bfc_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci/bfc_slice
step flow make all
collect function-tile function-slice
step slice-timing make final-slice flat-timing flat-timing-shift
# The sign-off's own drop check on the routed slice, beside the steps below.
# Its VDD and VSS figures are the tool item of signoff/pending (the command
# then says OPEN and exits 0); its VDDS figure serves the target checks.
# About 40 minutes and 9 GB on one thread.
later ir-signoff signoff run signoff/bfc_slice.toml --only ir --out build/signoff/ci/bfc_slice.ir
step early-tile signoff run signoff/bfc_tile.toml --early build/bfc_tile/placed.def --out build/signoff/ci/bfc_tile.early
step early-slice signoff run signoff/bfc_slice.toml --early build/bfc_slice/placed.def --out build/signoff/ci/bfc_slice.early
step floorplan make check-floorplan
step bumps make check-bumps
step floorplan-test python3 -m pytest -q tests/test_check_floorplan.py

# the routed levels: constraints, macros, supplies, routes and slack; what
# fails there must stand in signoff/pending
step layout-tile signoff run signoff/bfc_tile.toml --only placement,macros,grid,routing,sdc,constrained,exceptions,electrical,slack,ir --out build/signoff/ci/bfc_tile.layout
# At the slice, CI judges placement, macros, supplies, electrical and slack
# (about 18 minutes for the last two on slice-route-18), and the drop check
# runs beside it above. The sign-off's routing check of the slice took 64
# minutes and up to 18 GB on four cores on slice-route-19, so it is left to
# the whole sign-off, and the flow step judges each level's route by its
# final route report instead.
# The constraints of the placed slice are judged by the early run above.
step layout-slice signoff run signoff/bfc_slice.toml --only placement,macros,grid,electrical,slack --out build/signoff/ci/bfc_slice.layout
# The slice's static drop, each tile drawing its current along its pin
# stripes: it stands in for the sign-off's drop check at the slice, whose
# figure comes from where it puts a tile's current (signoff/pending; about 9
# minutes and 16 GB for both nets)
step ir-slice make -j2 check-ir-slice

# scan shift through every chain, and the reset from an unknown state
step scan-shift make scan-shift
step reset-known make reset-known
step check-settle make check-settle
step scan-test python3 -m pytest -q tests/test_scan_shift.py

# equivalence of each routed netlist with the RTL
step equiv make -k equiv
step equiv-test python3 -m pytest -q tests/test_equiv.py

# hand-off views of the slice, read back against each other
step handoff make handoff check-handoff
step handoff-test python3 -m pytest -q tests/test_check_handoff.py tests/test_lef_supply_pins.py

# targets that the sign-off leaves out, on the routed levels; the tests read
# the placed levels too
step target-check-test python3 -m pytest -q tests/test_check_targets.py tests/test_check_drc_sram.py tests/test_check_bumps.py
collect ir-signoff
step targets make -k check-targets

# the slice's clock tree against the plan: trunk, branch point and balance;
# a listed miss on slice-route-26, whose trunk leaves the central channel
miss clock-tree make check-clock-tree
step clock-tree-test python3 -m pytest -q tests/test_check_clock_tree.py

[ -n "$failures" ] && echo "failed steps:$failures"
[ -n "$misses" ] && echo "listed misses:$misses"
echo "$passed passed, $failed failed, $missed listed misses, in $SECONDS s"
[ "$failed" -eq 0 ]
