#!/usr/bin/env bash
# The scan simulation must reject a chain description that leaves one flop out of chain 0.
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-build/stitch/pseq_chip.v}"
chains="${2:-$(dirname "$netlist")/chains.txt}"
out="${BUILD_DIR:-build}/scan_sim/bad_chain"
mkdir -p "$out"

# drop the tenth flop of chain 0 and correct its count, so that only the simulation can tell
awk '
  $1 == "chain" { chain = $2; flops = 0 }
  $1 == "chain" && $2 == 0 { $5 = $5 - 1 }
  $1 == "flop" && chain == 0 && ++flops == 10 { next }
  { print }
' "$chains" > "$out/chains.txt"
if cmp -s "$chains" "$out/chains.txt"; then
  echo "SCAN FAIL: the description could not be altered"
  exit 1
fi

if SCAN_SIM_DIR="$out/sim" tests/scan/run.sh "$netlist" "$out/chains.txt" > "$out/run.log" 2>&1; then
  echo "SCAN FAIL: the simulation passed a description with a flop missing from chain 0"
  exit 1
fi
if ! grep -q '^chain  0: .*FAIL' "$out/run.log"; then
  echo "SCAN FAIL: the simulation stopped without judging chain 0"
  tail -n 20 "$out/run.log"
  exit 1
fi
grep '^chain  0: ' "$out/run.log"
echo "the simulation rejected chain 0 with one flop missing, as it should"
