#!/usr/bin/env bash
# ============================================================================
# .ci/steps.sh
# Continuous integration steps in parallel groups
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
STEPS=build/ci/steps
rm -rf "$STEPS"
mkdir -p "$STEPS"
results=$STEPS/results
: > "$results"

# ============================================================================
# Thread shares
# ============================================================================

# The sign-off runs on the sources carry the mutants and take the longest,
# so they get most of the cores. The simulator's checks run on one thread.
top_threads=$(( (3 * THREADS + 4) / 8 ))
slice_threads=$(( (2 * THREADS + 4) / 8 ))
check_threads=1
layout_threads=$(( THREADS - top_threads - slice_threads - check_threads ))
[ "$layout_threads" -ge 1 ] || layout_threads=1

echo "ci: $THREADS threads: top sources $top_threads, slice sources $slice_threads," \
     "layout $layout_threads, own checks $check_threads"

# ============================================================================
# Steps
# ============================================================================

# A step that runs past this limit is killed and fails, so that a hang shows
# as a failed step with its log and not as the end of the CI run's time.
step_limit=2700

record() {
  echo "$1 $2 $3" >> "$results"
  echo "ci: $2 $1 in $3 s"
}

step() {
  local name=$1
  shift
  local log=$STEPS/$name.log
  local start=$SECONDS
  timeout --kill-after=60 "$step_limit" "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    record passed "$name" $((SECONDS - start))
  else
    [ "$status" -eq 124 ] && echo "ci: killed after $step_limit s" >> "$log"
    record FAILED "$name" $((SECONDS - start))
  fi
}

# after EARLIER NAME COMMAND... runs a step only once EARLIER has passed,
# and counts it as failed otherwise.
after() {
  local earlier=$1
  local name=$2
  shift 2
  if grep -q "^passed $earlier " "$results"; then
    step "$name" "$@"
  else
    echo "ci: not run, since $earlier failed" > "$STEPS/$name.log"
    record FAILED "$name" 0
  fi
}

# ============================================================================
# Groups
# ============================================================================

start=$SECONDS

# ---------------------------------------------------------------- patched testbench
# Made once here, since the groups below all read it and would otherwise
# make it side by side.
step bench-sources make bench-sources

# ---------------------------------------------------------------- top sources
# Lock, design description, bench, coverage and mutants
{
  step signoff-top-sources make ci-signoff-top THREADS=$top_threads
} &

# ---------------------------------------------------------------- slice sources
{
  step signoff-slice-sources make ci-signoff-slice THREADS=$slice_threads
} &

# ---------------------------------------------------------------- layout
# The slice through global placement with its floorplan check, equivalence
# and early sign-off, then the top's early sign-off on its own synthesis
{
  step  slice-place                        make place-slice    THREADS=$layout_threads
  after slice-place slice-floorplan-check  make check-slice
  after slice-place slice-check-negative   make check-slice-negative
  after slice-place slice-equivalence      make equiv-slice    THREADS=$layout_threads
  after slice-place slice-early            make early-slice    THREADS=$layout_threads
  step  top-early                          make ci-early-top   THREADS=$layout_threads
} &

# ---------------------------------------------------------------- own checks
# The project's checks on the RTL, and the bad inputs of those that need no
# layout
{
  step checks-rtl      make checks-rtl THREADS=$check_threads
  step checks-negative make check-reset-negative check-power-cycle-negative check-scan-case \
                            check-scan-negative check-macro-power-negative check-sweep-power-negative \
                            check-snapshot-negative \
                            THREADS=$check_threads
} &

wait

# ============================================================================
# Verdict
# ============================================================================

passed=$(grep -c '^passed ' "$results")
failed=$(grep -c '^FAILED ' "$results")

echo
echo "ci: all groups done in $((SECONDS - start)) s"

# A group that dies leaves its steps unreported, and each of them counts as
# failed. More reports than steps means this count is out of date.
expected_steps=11
reported=$((passed + failed))
if [ "$reported" -ne "$expected_steps" ]; then
  echo "ci: $reported steps reported against $expected_steps"
  [ "$reported" -lt "$expected_steps" ] && failed=$((expected_steps - passed))
fi
for name in $(awk '$1 == "FAILED" { print $2 }' "$results"); do
  echo
  echo "ci: $name FAILED, last lines of $STEPS/$name.log:"
  tail -n 25 "$STEPS/$name.log" | sed 's/^/    /'
done

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$reported" -eq "$expected_steps" ]
