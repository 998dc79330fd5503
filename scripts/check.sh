#!/usr/bin/env bash
# ============================================================================
# check.sh : the project's test command, every CI step in order
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

mkdir -p build
LOGS=build/ci
mkdir -p "$LOGS"

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 15 "$LOGS/$name.log"
}

# Sign-off verdicts: PARTIAL or OPEN pass, anything else fails.
signoff_step() {
  signoff run "$@" -j 8
  local status=$?
  return $status
}

# Reference model and committed cases
step model python3 -m pytest model -q -p no:cacheprovider

# Each chip configuration names its partition's run of the same speed grade,
# and bad inputs
step grades make check-grades check-grades-bad

# Function: lock, design.json and the bench on the RTL, mutants and coverage on each level
step signoff-herschelite signoff_step signoff/herschelite.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-herschelite
step signoff-tx_model signoff_step signoff/tx_model.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-tx_model

# The 100 MHz grade: lock, design and the bench at 10 ns, without mutants or
# coverage, which the 85 MHz runs give for the same RTL
step signoff-herschelite_100 signoff_step signoff/herschelite_100.toml --only lock,design,bench --out build/ci/signoff-herschelite_100
step signoff-tx_model_100 signoff_step signoff/tx_model_100.toml --only lock,design,bench --out build/ci/signoff-tx_model_100

# Four-state reset simulation and its bad inputs
step reset-sim make check-reset check-reset-bad

# The partition to its timing views, then both levels through placement,
# each placement held to its constraints, macros and supplies, and the
# chip's spare cells to their ties, with a faulty case
step flow-tx_model make views-tx_model place-tx_model check-placed-bad-tx_model
step flow-herschelite make place-herschelite check-spares-bad

# Floorplan and scan targets of both placements, and a bad input
step floorplan make check-floorplan-tx_model check-floorplan-herschelite check-floorplan-bad

# Scan shift through every chain of both placements, and bad inputs
step scan make check-scan-tx_model check-scan-herschelite check-scan-bad

# Equivalence of each level's placed netlist with the RTL, and bad inputs.
# The chip is proved flat with the partition's placed netlist, and its bad
# inputs hold a scan tail mux and a spare cell wired wrongly.
step equiv-tx_model make equiv-tx_model equiv-bad-tx_model
step equiv-herschelite make equiv-herschelite equiv-bad-herschelite

# Constraints and taps of each level at both grades before routing, on the
# one placement
step early-tx_model signoff_step signoff/tx_model.toml --early build/tx_model/placed.def --out build/ci/early-tx_model
step early-herschelite signoff_step signoff/herschelite.toml --early build/herschelite/placed.def --out build/ci/early-herschelite
step early-tx_model_100 signoff_step signoff/tx_model_100.toml --early build/tx_model/placed.def --out build/ci/early-tx_model_100
step early-herschelite_100 signoff_step signoff/herschelite_100.toml --early build/herschelite/placed.def --out build/ci/early-herschelite_100

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "CI: $passed passed, $failed failed"
[ $failed -eq 0 ]
