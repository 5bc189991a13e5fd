#!/usr/bin/env bash
# ============================================================================
# .ci/steps.sh
# Continuous integration steps with a pass count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Sign-off on the sources: lock, design description, bench and mutants
step signoff-top-sources    make ci-signoff-top
step signoff-slice-sources  make ci-signoff-slice

# Slice flow through global placement, its checks, equivalence and early sign-off
step slice-place            make place-slice
step slice-floorplan-check  make check-slice
step slice-check-negative   make check-slice-negative
step slice-equivalence      make equiv-slice
step slice-early            make early-slice

# Top synthesis with the slices as black boxes, and its early sign-off
step top-early              make ci-early-top

# Project checks on the RTL, and the bad inputs of those that need no layout
step checks-rtl             make checks-rtl
step checks-negative        make check-reset-negative check-power-cycle-negative check-scan-case \
                                 check-scan-negative check-macro-power-negative check-sweep-power-negative

echo
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
