#!/bin/bash
# Runs the CI steps one by one, so that a failure in one still lets the
# others report, and ends with a line that sums them up.
set -uo pipefail

passed=0
failed=0
for step in "$@"; do
  echo "=== make $step"
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
  else
    echo "=== make $step FAILED"
    failed=$((failed + 1))
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
