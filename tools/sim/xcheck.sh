#!/usr/bin/env bash
# four-state reset check of the control outputs, testbench in tests/xcheck
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${BUILD_DIR:-build}/xcheck"
seed="${1:-1}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"

# XCHECK_SOURCE_ROOT runs the check on another copy of the sources, such as a changed RTL
source_root="${XCHECK_SOURCE_ROOT:-.}"

mkdir -p "$out"

# rtl in the order of the design description
python3 -c '
import json, sys
for name in json.load(open(sys.argv[1] + "/design.json"))["files"]:
    print(sys.argv[1] + "/" + name)
' "$source_root" > "$out/files.f"

# kit models, read in place
models=(
  sg13g2_stdcell/verilog/sg13g2_udp.v
  sg13g2_stdcell/verilog/sg13g2_stdcell.v
  sg13g2_io/verilog/sg13g2_io.v
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
)
for model in "${models[@]}"; do
  if [ ! -f "$kit/$model" ]; then
    echo "XCHECK FAIL: kit model $kit/$model not found"
    exit 1
  fi
  echo "$kit/$model" >> "$out/files.f"
done

echo tests/xcheck/pseq_xcheck_tb.sv >> "$out/files.f"

# four states and no register initialisation, so every flop and SRAM word starts unknown
echo "seed $seed"
set +e
TMPDIR="$PWD/$out" poppy sim -f "$out/files.f" --top pseq_xcheck_tb \
  +define+FUNCTIONAL --timescale 1ns/1ps --seed "$seed" --threads 2 --build-threads 2 \
  2>&1 | tee "$out/xcheck.log"
status=${PIPESTATUS[0]}
set -e

# a run that ends without its result line has checked nothing
if [ "$status" -eq 0 ] && ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
  echo "XCHECK FAIL: the run ended without a result"
  status=1
fi
exit "$status"
