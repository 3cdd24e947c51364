#!/bin/bash
set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED"
  fi
}

step model make model-test
step function make mutants
step reset-probe make bench-reset-probe
step sram-monitor make bench-local
step place make place
step scan make scan
step early make early
step chains make check-chains
step chains-bad make check-chains-bad
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad
step kit-rules-bad make check-kit-rules-bad

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
