#!/usr/bin/env bash
# command orders at the register block and the parallel sequencer, testbench in tests/orders
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${ORDERS_OUT:-${BUILD_DIR:-build}/orders}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"

# ORDERS_SOURCE_ROOT runs the test on another copy of the sources, such as a changed RTL
source_root="${ORDERS_SOURCE_ROOT:-.}"

mkdir -p "$out"
rm -f "$out/orders.log"

# rtl in the order of the design description
python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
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
    echo "ORDERS FAIL: kit model $kit/$model not found"
    exit 1
  fi
  echo "$kit/$model" >> "$out/files.f"
done

echo tests/orders/pseq_orders_tb.sv >> "$out/files.f"

set +e
TMPDIR="$PWD/$out" poppy sim -f "$out/files.f" --top pseq_orders_tb \
  +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2 \
  > "$out/orders.log" 2>&1
status=$?
set -e
grep -E '^(case |ORDERS )' "$out/orders.log" || tail -n 20 "$out/orders.log"

# a run that ends without its result line has checked nothing
if [ "$status" -eq 0 ] && ! grep -q '^ORDERS PASS' "$out/orders.log"; then
  echo "ORDERS FAIL: the run ended without a result"
  status=1
fi
exit "$status"
