#!/usr/bin/env bash
# runs every CI check, even after a failure, in three lanes side by side, and ends with one
# summary line; each step's log follows with its time
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
logs=$build/ci_logs
rm -rf "$logs"
mkdir -p "$logs"

# one step: make with the given variables and target, its output and time kept for the summary
step() {
  local name=$1
  shift
  local start=$SECONDS
  if make --no-print-directory "$@" > "$logs/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$logs/$name.result"
  else
    echo "FAILED $((SECONDS - start))" > "$logs/$name.result"
  fi
}

# The standard die's bench with coverage and mutants is the longest lane. The other levels'
# benches share a lane, and both dies' flows through placement with their checks take the third.
# Each lane gets five of the machine's threads.
lane_bench() {
  step ci-bench BUILD_DIR="$build" THREADS=5 ci-bench
}
lane_levels() {
  step ci-bench-125 BUILD_DIR="$build" THREADS=5 ci-bench-125
  step ci-bench-2k BUILD_DIR="$build" THREADS=5 ci-bench-2k
}
lane_flows() {
  local die folder
  for die in standard 2k; do
    folder=$build
    [ $die = 2k ] && folder=$build/2k
    step "ci-flow-$die" DIE=$die BUILD_DIR="$folder" THREADS=5 ci-flow
    step "ci-flow-check-$die" DIE=$die BUILD_DIR="$folder" THREADS=5 ci-flow-check
    step "ci-equiv-$die" DIE=$die BUILD_DIR="$folder" THREADS=5 ci-equiv
    step "ci-early-$die" DIE=$die BUILD_DIR="$folder" THREADS=5 ci-early
  done
  step check-floorplan-fails-2k DIE=2k BUILD_DIR="$build/2k" THREADS=5 check-floorplan-fails
  step ci-own-checks BUILD_DIR="$build" THREADS=5 ci-own-checks
}

start=$SECONDS
lane_bench &
lane_levels &
lane_flows &
wait

steps=(ci-bench ci-bench-125 ci-bench-2k)
for die in standard 2k; do
  steps+=("ci-flow-$die" "ci-flow-check-$die" "ci-equiv-$die" "ci-early-$die")
done
steps+=(check-floorplan-fails-2k ci-own-checks)

passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  echo "=== $name"
  cat "$logs/$name.log" 2>/dev/null
  read -r verdict seconds < "$logs/$name.result" 2>/dev/null || { verdict=FAILED; seconds=0; }
  echo "=== $name $verdict in $seconds s"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo "step times:"
for name in "${steps[@]}"; do
  read -r verdict seconds < "$logs/$name.result" 2>/dev/null || { verdict=FAILED; seconds=0; }
  printf '  %-26s %-7s %5s s\n' "$name" "$verdict" "$seconds"
done
echo "whole run: $((SECONDS - start)) s"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
