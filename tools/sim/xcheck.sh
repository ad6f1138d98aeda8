#!/usr/bin/env bash
# four-state reset check of the control outputs, testbench in tests/xcheck
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${BUILD_DIR:-build}/xcheck"
seed="${1:-1}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"

# XCHECK_SOURCE_ROOT runs the check on another copy of the sources, such as a changed RTL, and
# DESIGN_FILE (relative to it) picks the die
source_root="${XCHECK_SOURCE_ROOT:-.}"

mkdir -p "$out"

# the die's defines, its rtl in the order of its design file, then the kit's models of its cells
# and macros, read in place
design="$source_root/${DESIGN_FILE:-design.json}"
if ! { python3 scripts/design_inputs.py "$design" defines \
    && python3 scripts/design_inputs.py "$design" rtl --root "$source_root" \
    && python3 scripts/design_inputs.py "$design" models --kit "$kit"; } > "$out/files.f"; then
  echo "XCHECK FAIL: no sources from $design"
  exit 1
fi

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
