#!/usr/bin/env bash
# scan shift simulation of a gate-level netlist against its chain description, at zero delay or
# with one corner's extracted delays
# usage: tests/scan/run.sh [NETLIST [CHAINS [slow|fast SDF]]]
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-build/stitch/pseq_chip.v}"
chains="${2:-$(dirname "$netlist")/chains.txt}"
corner="${3:-zero}"
sdf="${4:-}"
build="${BUILD_DIR:-build}"
out="${SCAN_SIM_DIR:-$build/scan_sim}"
tools_file="${SCAN_TOOLS_FILE:-tools/tools.mk}"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"

case "$out" in
  "$build/scan_sim"|"$build/scan_sim/"*) ;;
  *) echo "SCAN FAIL: results go under $build/scan_sim, not $out"; exit 1 ;;
esac

for input in "$netlist" "$chains" "$tools_file" ${sdf:+"$sdf"}; do
  if [ ! -f "$input" ]; then
    echo "SCAN FAIL: $input not found"
    exit 1
  fi
done

# the simulator's gate-level run comes from the tool settings
simulate=$(make --no-print-directory -s -f "$tools_file" \
  --eval 'gate-sim-command: ; @echo $(GATE_SIM)' gate-sim-command)
if [ -z "$simulate" ]; then
  echo "SCAN FAIL: no gate-level simulation command (GATE_SIM) in $tools_file"
  exit 1
fi

mkdir -p "$out"
rm -f "$out/scan.log"

python3 tests/scan/chain_module.py "$chains" "$out/pseq_scan_chains.sv"

# the die's defines and the kit's models of its cells and macros from its design file (DESIGN_FILE
# under SOURCE_ROOT), read in place, then the netlist, its chains and the bench
design="${SOURCE_ROOT:-.}/${DESIGN_FILE:-design.json}"
if ! { python3 scripts/design_inputs.py "$design" defines \
    && python3 scripts/design_inputs.py "$design" models --kit "$kit"; } > "$out/files.f"; then
  echo "SCAN FAIL: no defines or kit models from $design"
  exit 1
fi
printf '%s\n' "$netlist" "$out/pseq_scan_chains.sv" tests/scan/pseq_scan_tb.sv >> "$out/files.f"

echo "netlist $netlist, chains $chains"
set +e
$simulate "$out" pseq_scan_tb "$out/files.f" "$corner" $sdf > "$out/scan.log" 2>&1
status=$?
set -e
cat "$out/scan.log"
cat "$out/delays.txt" 2>/dev/null

# with delays, every timing check must hold in shift
if [ "$status" -eq 0 ] && [ "$corner" != zero ] && ! grep -q '^timing-check violations judged: 0 ' "$out/delays.txt"; then
  echo "SCAN FAIL: timing checks were violated"
  head -n 5 "$out/violations.txt"
  status=1
fi

# a run that ends without its result line has checked nothing
if [ "$status" -eq 0 ] && ! grep -q '^SCAN PASS' "$out/scan.log"; then
  echo "SCAN FAIL: the simulation ended without a result"
  status=1
fi
if [ "$status" -eq 0 ] && grep -q '^SCAN FAIL' "$out/scan.log"; then
  status=1
fi
exit "$status"
