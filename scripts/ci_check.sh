#!/usr/bin/env bash
# CI test sequence
set -uo pipefail

cd "$(dirname "$0")/.."
status_dir=build/ci/status
rm -rf "$status_dir"
mkdir -p "$status_dir"
began=$SECONDS

# Share the cores between four lanes that run side by side
# The return path and the top flow pin 4 threads of their own. Global placement of the slice
# averages about two busy cores even at 6 threads, so its lane takes 3 and the function checks
# take the rest.
threads="${CI_THREADS:-15}"
side_threads=4
flow_threads=$((threads >= 12 ? 3 : 2))
function_threads=$((threads - side_threads - flow_threads))
slice_jobs=$(((function_threads + 1) / 2))
top_jobs=$((function_threads / 2))
[ "$slice_jobs" -ge 1 ] || slice_jobs=1
[ "$top_jobs" -ge 1 ] || top_jobs=1
echo "check: ${threads} threads: slice function ${slice_jobs}, top function ${top_jobs}," \
  "return path and top early ${side_threads}, slice flow ${flow_threads}"

# Run one step, print its result in one piece and record it for the summary
step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  local result
  echo "check: ${name}: $*"
  if "$@" >"$log" 2>&1; then
    result=pass
  else
    result=FAIL
  fi
  local seconds=$((SECONDS - start))
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
  printf 'check: %s: %s (%d s)\n%s' "$name" "$result" "$seconds" "${verdict:+$verdict$'\n'}"
  echo "$result $seconds" >"$status_dir/$name.new"
  mv "$status_dir/$name.new" "$status_dir/$name"
  [ "$result" = pass ]
}

# Fail a step that cannot run because a step before it failed
blocked() {
  local name="$1"
  local reason="$2"
  echo "check: ${name}: FAIL (0 s), not run: ${reason}"
  echo "${reason}" >"build/ci/${name}.log"
  echo "FAIL 0" >"$status_dir/$name"
}

# Wait for a step of another lane and pass on its result; a lane that dies fails the wait
wait_for() {
  until [ -e "$status_dir/$1" ] || ! kill -0 "$2" 2>/dev/null; do
    sleep 5
  done
  [ -e "$status_dir/$1" ] && [ "$(cut -d' ' -f1 "$status_dir/$1")" = pass ]
}

# Stop every lane and what it started when the run is cancelled
# Background jobs of a script ignore SIGINT, so they are stopped by their process ids.
stop_tree() {
  local child
  for child in $(pgrep -P "$1"); do
    stop_tree "$child"
  done
  kill "$1" 2>/dev/null
}
lanes=()
cancel() {
  trap - INT TERM
  echo "check: cancelled, stopping the lanes"
  for lane in "${lanes[@]}"; do
    stop_tree "$lane"
  done
  exit 130
}
trap cancel INT TERM

# Slice flow through detailed placement, its early checks and the target checks
# Detailed placement is kept because the target check counts cells in each macro's keep-out,
# which only a legal placement clears.
(
  if step slice-place make slice-place SLICE_THREADS="$flow_threads"; then
    step slice-early make ci-slice-early EARLY_JOBS="$flow_threads"
    step slice-floorplan-targets make slice-targets
    step slice-targets-fault make slice-targets-fault
  else
    for name in slice-early slice-floorplan-targets slice-targets-fault; do
      blocked "$name" "slice-place failed"
    done
  fi
) &
slice_lane=$!
lanes+=("$slice_lane")

# Return path, the planted faults of the bench and the edge spacing check, then the top's early checks once the slice is placed
# The top takes its slice views from the placed slice, so it waits for that step.
(
  step return-path make return-path
  step bus-plan-fault make bus-plan-fault
  step return-ready-fault make bench-return-ready-fault
  step edge-spacing-fault make edge-spacing-fault
  if wait_for slice-place "$slice_lane"; then
    step top-early make top-early-synth EARLY_JOBS="$side_threads"
  else
    blocked top-early "slice-place failed, and the top's slice views come from the placed slice"
  fi
) &
lanes+=($!)

# Function checks of both levels
step slice-function signoff run signoff/sgu_slice.toml -j "$slice_jobs" \
  --only lock,design,bench,mutants,coverage --out build/ci/slice-function &
lanes+=($!)
step top-function signoff run signoff/sgu_top.toml -j "$top_jobs" \
  --only lock,design,bench,mutants,coverage --out build/ci/top-function &
lanes+=($!)

wait

# Summarize in a fixed order, with the end of each failed step's log
names=(slice-function top-function return-path bus-plan-fault return-ready-fault edge-spacing-fault slice-place slice-early top-early
  slice-floorplan-targets slice-targets-fault)
passed=0
failed=0
failures=()
for name in "${names[@]}"; do
  if [ -e "$status_dir/$name" ] && [ "$(cut -d' ' -f1 "$status_dir/$name")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "check: ${name} failed, last lines of build/ci/${name}.log:"
    tail -n 25 "build/ci/${name}.log" 2>/dev/null || echo "(no log)"
  fi
done
echo "check: failed steps: ${failures[*]:-none}"
echo "check: all lanes done in $((SECONDS - began)) s"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
