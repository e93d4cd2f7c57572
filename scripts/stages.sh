#!/usr/bin/env bash
# ============================================================================
# stages.sh  Runs make targets in order and counts them
# ============================================================================
set -uo pipefail

passed=0
failed=0
for stage in "$@"; do
  echo "=== $stage"
  start=$SECONDS
  if make --no-print-directory "$stage"; then
    passed=$((passed + 1))
    echo "=== $stage passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "=== $stage FAILED in $((SECONDS - start)) s"
  fi
done

echo "stages: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
