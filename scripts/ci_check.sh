#!/usr/bin/env bash
# CI test sequence
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step and count its result
step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  echo "check: ${name}: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "check: ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "check: ${name}: FAIL ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 25 "$log"
  fi
  grep -E '^SIGNOFF ' "$log" | tail -n 1 || true
}

jobs="${CI_JOBS:-8}"

# Function checks at both levels
step slice-function signoff run signoff/sgu_slice.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/ci/slice-function
step top-function signoff run signoff/sgu_top.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/ci/top-function

# Return path from the reorder read to each slice's bank write, at most 12 cycles
step return-path make return-path

# Slice flow through global placement, with its own end-of-stage checks
step slice-place make slice-place

# Constraints and taps before routing, every level
step slice-early make slice-early
step top-early make top-early-synth

# Floorplan and scan targets of the placed slice
step slice-floorplan-targets make slice-targets
step slice-targets-fault make slice-targets-fault

echo "check: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
