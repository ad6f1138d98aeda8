#!/usr/bin/env bash
# key lines of the final-netlist simulations
# usage: [BIST_PERIODS='NS...'] scripts/sim_excerpt.sh BUILD_DIR CORNER...
set -euo pipefail
build=$1
shift

first=
for corner in "$@"; do
  echo "scan shift, final netlist, $corner corner"
  cat "$build/scan_sim/$corner/delays.txt"
  grep -h '^chain ' "$build/scan_sim/$corner.log" > "$build/scan_sim/$corner.chains"
  if [ -n "$first" ] && cmp -s "$build/scan_sim/$first.chains" "$build/scan_sim/$corner.chains"; then
    echo "every chain line as at the $first corner"
  else
    cat "$build/scan_sim/$corner.chains"
  fi
  grep -h 'passed,\|^SCAN ' "$build/scan_sim/$corner.log"
  echo
  first=${first:-$corner}
done

for period in ${BIST_PERIODS:-10}; do
  for corner in "$@"; do
    run=${corner}_${period}ns
    echo "BIST, final netlist, $corner corner, clk at $period ns"
    cat "$build/bist_sim/$run/delays.txt"
    grep -h '^bist run\|passed,\|^BIST ' "$build/bist_sim/$run.log"
    echo
  done
done

echo "system testbench, test bist, final netlist, zero delay"
grep -h 'BIST_START\|^BENCH' "$build/gate_sim/bist.log"
