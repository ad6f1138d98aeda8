#!/usr/bin/env bash
# runs every CI check, even after a failure, and ends with one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

checks=(ci-bench ci-flow ci-flow-check ci-equiv ci-early ci-own-checks)
passed=0
failed=0
failures=()
for check in "${checks[@]}"; do
  echo "=== $check"
  start=$SECONDS
  if make --no-print-directory "$check"; then
    passed=$((passed + 1))
    echo "=== $check passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$check")
    echo "=== $check FAILED in $((SECONDS - start)) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
