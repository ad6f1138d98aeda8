#!/usr/bin/env bash
# the core's SPI side and clock block with a synchronizer stand-in that can resolve one edge late,
# testbench in tests/spi_late
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${SPI_LATE_OUT:-${BUILD_DIR:-build}/spi_late}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"

# SPI_LATE_SOURCE_ROOT runs the test on another copy of the sources, such as a changed RTL
source_root="${SPI_LATE_SOURCE_ROOT:-.}"

mkdir -p "$out"
rm -f "$out/spi_late.log"

# the die's defines, its rtl in the order of its design file (DESIGN_FILE, design.json unless
# given) with the stand-in in place of the synchronizer, then the kit's models of its cells and
# macros, read in place
design="${DESIGN_FILE:-design.json}"
if ! rtl=$(python3 scripts/design_inputs.py "$design" rtl --root "$source_root"); then
  echo "SPI LATE FAIL: no sources from $design"
  exit 1
fi
sync="$source_root/rtl/pseq_sync.sv"
if ! grep -qxF "$sync" <<< "$rtl"; then
  echo "SPI LATE FAIL: $design lists no rtl/pseq_sync.sv to stand in for"
  exit 1
fi
if ! { python3 scripts/design_inputs.py "$design" defines \
    && awk -v sync="$sync" '$0 == sync {print "tests/spi_late/pseq_sync.sv"; next} {print}' <<< "$rtl" \
    && python3 scripts/design_inputs.py "$design" models --kit "$kit"; } > "$out/files.f"; then
  echo "SPI LATE FAIL: no sources from $design"
  exit 1
fi

echo tests/spi_late/pseq_spi_late_tb.sv >> "$out/files.f"

set +e
TMPDIR="$PWD/$out" poppy sim -f "$out/files.f" --top pseq_spi_late_tb \
  +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2 \
  > "$out/spi_late.log" 2>&1
status=$?
set -e
# the first failures only, since one fault fails hundreds of checks
grep -E '^(case |block |SPI LATE )' "$out/spi_late.log" | head -n 60 \
  || tail -n 20 "$out/spi_late.log"

# a run that ends without its result line has checked nothing
if [ "$status" -eq 0 ] && ! grep -q '^SPI LATE PASS' "$out/spi_late.log"; then
  echo "SPI LATE FAIL: the run ended without a result"
  status=1
fi
exit "$status"
