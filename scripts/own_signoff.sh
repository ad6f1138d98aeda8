#!/usr/bin/env bash
# the project's own sign-off checks on the final layout, after the sign-off command's run
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}

passed=0
failed=0
failures=()
run_check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED"
  fi
}

# floorplan, utilization over the core less the keep-out, pin sides, macro orientation
run_check floorplan python3 scripts/check_floorplan.py "$build/pnr/final.def" --settings flow/settings.tcl

# TopMetal2 lines wider than 5 um kept 5 um apart over runs of more than 50 um
run_check tm2_spacing python3 scripts/check_tm2_spacing.py "$build/gds/pseq_chip.gds"

# current density at 1.25 times the workload's power against 70% of the LEF limit, with its report
run_check current_density make --no-print-directory current-density

# scan shift through every chain, and BIST of all ten macros, on the final netlist
run_check scan_shift tests/scan/run.sh "$build/handoff/pseq_chip.v" "$build/stitch/chains.txt"
run_check bist_final_netlist tools/sim/bench_netlist.sh "$build/handoff/pseq_chip.v" bist

# no control output unknown after reset, in four states
run_check reset_xcheck tools/sim/xcheck.sh 1

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
