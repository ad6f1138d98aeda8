#!/usr/bin/env bash
# BIST of the ten macros on a gate-level netlist, three runs with a fault planted in none, one
# 1024x64 macro and the 512x32 macro, at zero delay or with one corner's extracted delays, with
# clk at the given period (10 ns unless given)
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

# kit models, read in place
mkdir -p "$out"
: > "$out/files.f"
for model in sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v; do
  if [ ! -f "$kit/$model" ]; then
    echo "BIST FAIL: kit model $kit/$model not found"
    exit 1
  fi
  echo "$kit/$model" >> "$out/files.f"
done
printf '%s\n' "$netlist" tests/bist/pseq_bist_tb.sv >> "$out/files.f"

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
