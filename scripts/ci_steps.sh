#!/bin/bash
# Runs the CI steps one by one, so that a failure in one still lets the
# others report, and ends with the time of each step and a line that sums
# them up.
set -uo pipefail

passed=0
failed=0
summary=
total_start=$SECONDS
for step in "$@"; do
  echo "=== make $step"
  start=$SECONDS
  if make --no-print-directory "$step"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    echo "=== make $step FAILED"
    failed=$((failed + 1))
  fi
  summary+=$(printf '%-22s %s %6d s' "$step" "$verdict" $((SECONDS - start)))$'\n'
done

echo "=== steps"
printf '%s' "$summary"
echo "ci: $passed passed, $failed failed, $((SECONDS - total_start)) s"
[ "$failed" -eq 0 ]
