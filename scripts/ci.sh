#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and ends with the count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  grep -E '^(PASS|FAIL|ERROR|SIGNOFF|placed design check|floorplan check|equivalence)' "build/ci/$name.log" | tail -20
}

step lock signoff lock
step function make ci-function
step flow make ci-flow
step floorplan make check-floorplan
step floorplan_bad_input make check-floorplan-bad-layer
step early make ci-early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
