#!/usr/bin/env bash
# Landing checks, each run to the end so that one failure does not hide another.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

# The sign-off command takes every core unless told otherwise, so it gets the flow's THREADS.
threads=${THREADS:-8}

# FUNCTION
step model make model-test
step top-function signoff run signoff/knn_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/knn_top
step tile-function signoff run signoff/knn_tile.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/knn_tile
step selector-function signoff run signoff/knn_selector.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/knn_selector
step latency make latency
step internal-fails make internal-checks-fails
step scan-en-fails make scan-en-fails

# FLOW
step tile-flow make ci-flow
step early make early

# OWN CHECKS
# The partitions' placed databases exist once the early checks have built the top's views.
step scan make scan-sim SCAN_LEVELS="knn_tile knn_selector"
step scan-fails make scan-sim-fails
step reset-x make reset-x
step reset-x-fails make reset-x-fails
step utilization make check-utilization
step utilization-fails make util-fails
step slvt-fails make check-vt-fails

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
