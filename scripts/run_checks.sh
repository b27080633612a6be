#!/usr/bin/env bash
# Runs each named check, keeps going after a failure, and ends with a count.
# Usage: run_checks.sh NAME=COMMAND ...
set -u

passed=0
failed=0
failures=()
mkdir -p build/checks

for step in "$@"; do
  name=${step%%=*}
  command=${step#*=}
  log=build/checks/$name.log
  start=$(date +%s)
  echo "=== $name: $command"
  if bash -o pipefail -c "$command" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $(( $(date +%s) - start )) s; last lines of $log:"
  fi
  tail -n 25 "$log"
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
