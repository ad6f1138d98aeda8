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

# the die's defines, its rtl in the order of its design file (DESIGN_FILE, design.json unless
# given), then the kit's models of its cells and macros, read in place
design="${DESIGN_FILE:-design.json}"
if ! { python3 scripts/design_inputs.py "$design" defines \
    && python3 scripts/design_inputs.py "$design" rtl --root "$source_root" \
    && python3 scripts/design_inputs.py "$design" models --kit "$kit"; } > "$out/files.f"; then
  echo "ORDERS FAIL: no sources from $design"
  exit 1
fi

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
