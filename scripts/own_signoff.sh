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

# scan shift through every chain, and BIST of all ten macros with faults planted, on the final
# netlist with each corner's extracted delays, and the key lines of the runs
run_check scan_shift make --no-print-directory scan-sims
run_check bist_final_netlist make --no-print-directory bist-sims
run_check netlist_sim_excerpt make --no-print-directory netlist-sims
run_check scan_bench_rejects make --no-print-directory scan-sims-fails
run_check bist_bench_rejects make --no-print-directory bist-sims-fails

# no control output unknown after reset, in four states
run_check reset_xcheck env XCHECK_SOURCE_ROOT="${SOURCE_ROOT:-.}" tools/sim/xcheck.sh 1

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
