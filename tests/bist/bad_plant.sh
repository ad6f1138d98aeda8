#!/usr/bin/env bash
# The BIST bench must fail when the planted faults go to a macro index that selects no macro,
# so that no macro reports the fault it expects, by inject or in the vector SRAM's cell array.
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-build/handoff/pseq_chip.v}"
out=${BUILD_DIR:-build}/bist_sim/bad_plant

if tests/bist/run.sh "$netlist" "$out" zero -- +plant_index=12 > "$out.log" 2>&1; then
  echo "BIST FAIL: the bench passed with no macro reporting the planted fault"
  exit 1
fi
if ! grep -q '^bist run 1: .*pass flags 3ff, expected 3f7: FAIL' "$out.log" \
    || ! grep -q '^bist run 3: .*pass flags 3ff, expected 2ff: FAIL' "$out.log"; then
  echo "BIST FAIL: the bench stopped without judging the missing faults"
  tail -n 20 "$out.log"
  exit 1
fi
grep '^bist run [13]: .*FAIL' "$out.log"
echo "the bench failed with the planted fault missing, as it should"
