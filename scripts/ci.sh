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

# Steps started by begin run side by side, each into its own log, and collect waits for them and reports
# them in the order they were started.
background=()

begin() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  mkdir -p build/ci
  (
    start=$SECONDS
    "$@" > "build/ci/${name}.log" 2>&1
    status=$?
    echo $((SECONDS - start)) > "build/ci/${name}.seconds"
    exit $status
  ) &
  background+=("${name}:$!")
}

collect() {
  local entry name result
  for entry in "${background[@]}"; do
    name=${entry%%:*}
    if wait "${entry#*:}"; then
      passed=$((passed + 1))
      result=passed
    else
      failed=$((failed + 1))
      failures+=("$name")
      result=FAILED
    fi
    cat "build/ci/${name}.log"
    echo "=== ${name}: ${result} in $(cat "build/ci/${name}.seconds" 2>/dev/null || echo '?') s"
  done
  background=()
}

# FUNCTION
step model make model-test

# The three levels' function checks run side by side and share the flow's THREADS, half to the top and a
# quarter to each partition. The sign-off command would otherwise take every core in each run.
threads=${THREADS:-8}
top_jobs=$(( threads / 2 > 1 ? threads / 2 : 1 ))
partition_jobs=$(( threads / 4 > 1 ? threads / 4 : 1 ))
begin top-function signoff run signoff/knn_top.toml --only lock,design,bench,coverage,mutants -j "$top_jobs" \
  --out build/ci/knn_top
begin tile-function signoff run signoff/knn_tile.toml --only lock,design,bench,coverage,mutants -j "$partition_jobs" \
  --out build/ci/knn_tile
begin selector-function signoff run signoff/knn_selector.toml --only lock,design,bench,coverage,mutants \
  -j "$partition_jobs" --out build/ci/knn_selector
collect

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
