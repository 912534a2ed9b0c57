#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and ends with the tally line
set -u

passed=0
failed=0
failures=()

for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    failures+=("$step")
    result=FAIL
  fi
  echo "=== $step $result in $(( $(date +%s) - start )) s"
done

for step in "${failures[@]}"; do
  echo "failed: $step"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
