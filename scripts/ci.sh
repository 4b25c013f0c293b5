#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and ends with the count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# judge NAME STATUS SECONDS: count one finished step and show its summary lines
judge() {
  local name=$1
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($3 s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($3 s)"
  fi
  grep -E '^(PASS|FAIL|ERROR|SIGNOFF|placed design check|floorplan check|equivalence)' "build/ci/$name.log" | tail -20
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  local status=0
  "$@" > "build/ci/$name.log" 2>&1 || status=$?
  judge "$name" "$status" $((SECONDS - start))
}

step lock signoff lock

# The function checks need only the sources and take longest, so they run
# beside the layout steps. Both read the SRAM Liberty copies, which are made
# first so that the two never write them at once; a failure here shows again
# in the steps that need them.
make -s build/sram_libs/fakeram_256x128.lib build/sram_libs/fakeram7_64x28.lib > build/ci/sram_libs.log 2>&1
function_start=$SECONDS
make ci-function > build/ci/function.log 2>&1 &
function_pid=$!

step flow make ci-flow
step floorplan make check-floorplan
step floorplan_bad_input make check-floorplan-bad-layer
step early make ci-early
step saturation make ci-saturation

echo "=== function"
function_status=0
wait "$function_pid" || function_status=$?
judge function "$function_status" $((SECONDS - function_start))

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
