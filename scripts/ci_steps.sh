#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh
# Runs the integration steps and counts their results
# ----------------------------------------------------------------------------

# Usage: ci_steps.sh NAME COMMAND [NAME COMMAND ...]
# Every step runs even after a failure; the exit status is non-zero if any failed.

passed=0
failed=0
failures=""

while [ $# -ge 2 ]; do
  name=$1
  command=$2
  shift 2
  echo "=== $name: $command"
  start=$(date +%s)
  if bash -c "$command"; then
    passed=$((passed + 1))
    echo "=== $name: PASS in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL in $(( $(date +%s) - start )) s"
  fi
done

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
