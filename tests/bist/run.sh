#!/usr/bin/env bash
# BIST of the ten macros on a gate-level netlist, four runs with a fault planted in none, a buffer
# macro and the 512x32 macro by the controller's inject, and in a cell of the vector SRAM, at zero
# delay or with one corner's extracted delays, with clk at the given period (10 ns unless given)
# usage: tests/bist/run.sh [--period NS] NETLIST OUT [zero|slow|fast [SDF]] [-- PLUSARGS]
set -euo pipefail
cd "$(dirname "$0")/../.."

period=10
if [ "${1:-}" = --period ]; then
  period=$2
  shift 2
fi
netlist=$1
out=$2
corner="${3:-zero}"
sdf=
shift 2
[ $# -gt 0 ] && shift
if [ "$corner" != zero ]; then
  sdf="${1:-}"
  [ $# -gt 0 ] && shift
fi
[ "${1:-}" = "--" ] && shift
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"

for input in "$netlist" ${sdf:+"$sdf"}; do
  if [ ! -f "$input" ]; then
    echo "BIST FAIL: $input not found"
    exit 1
  fi
done

simulate=$(make --no-print-directory -s -f tools/tools.mk \
  --eval 'gate-sim-command: ; @echo $(GATE_SIM)' gate-sim-command)
if [ -z "$simulate" ]; then
  echo "BIST FAIL: no gate-level simulation command (GATE_SIM) in tools/tools.mk"
  exit 1
fi

# the die's defines and the kit's models of its cells and macros from its design file (DESIGN_FILE
# under SOURCE_ROOT), read in place, then the netlist, the planter of its macros and the bench
design="${SOURCE_ROOT:-.}/${DESIGN_FILE:-design.json}"
mkdir -p "$out"
if ! { python3 scripts/design_inputs.py "$design" defines \
    && python3 scripts/design_inputs.py "$design" models --kit "$kit"; } > "$out/files.f"; then
  echo "BIST FAIL: no defines or kit models from $design"
  exit 1
fi
if ! python3 tests/bist/plant_module.py "$netlist" "$out/pseq_bist_plant.sv"; then
  echo "BIST FAIL: no fault planter for the macros of $netlist"
  exit 1
fi
printf '%s\n' "$netlist" "$out/pseq_bist_plant.sv" tests/bist/pseq_bist_tb.sv >> "$out/files.f"

# With delays, timing checks are judged once the reset is released (by 300 ns), except on the
# first stages of synchronizers, whose inputs cross from another clock by design, and on the
# load port's flops: BIST asserts their reset at any point of ld_clk, and the kit's flop models
# check D even while the reset holds the flop.
echo "netlist $netlist"
set +e
CHECKS_FROM_NS=1000 CHECKS_ALLOW='[.]stage1[$]|[.]u_load_port[.]' \
  $simulate "$out" pseq_bist_tb "$out/files.f" "$corner" $sdf -- "+period_ns=$period" "$@" > "$out/bist.log" 2>&1
status=$?
set -e
cat "$out/bist.log"
cat "$out/delays.txt" 2>/dev/null

if [ "$status" -eq 0 ] && ! grep -q '^BIST PASS' "$out/bist.log"; then
  echo "BIST FAIL: the simulation ended without a result"
  status=1
fi
clocks=$(printf 'clocks: clk %.3f ns, ' "$period")
if [ "$status" -eq 0 ] && ! grep -q "^$clocks" "$out/bist.log"; then
  echo "BIST FAIL: the bench did not run clk at $period ns"
  status=1
fi
if [ "$status" -eq 0 ] && [ "$corner" != zero ] && ! grep -q '^timing-check violations judged: 0 ' "$out/delays.txt"; then
  echo "BIST FAIL: timing checks were violated outside the synchronizers' first stages"
  status=1
fi
exit "$status"
