#!/usr/bin/env bash
# Runs the CI steps in order, each as a make target, and prints one line a step and a closing count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# FUNCTION
step function make function
step xcheck make xcheck
step xcheck-case make xcheck-case

# TRIAL FLOW THROUGH PLACEMENT
step synth make synth
step slvt make slvt
step place make place
step check-floorplan make check-floorplan
step equivalence make eqcheck-place
step early make early
step scan-shift make scan-shift
step scan-shift-case make scan-shift-case

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
