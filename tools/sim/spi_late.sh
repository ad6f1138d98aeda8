#!/usr/bin/env bash
# the core's SPI side with a synchronizer stand-in that can resolve one edge late, testbench in
# tests/spi_late
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${SPI_LATE_OUT:-${BUILD_DIR:-build}/spi_late}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"

# SPI_LATE_SOURCE_ROOT runs the test on another copy of the sources, such as a changed RTL
source_root="${SPI_LATE_SOURCE_ROOT:-.}"

mkdir -p "$out"
rm -f "$out/spi_late.log"

# rtl in the order of the design description, the stand-in in place of the synchronizer
python3 -c '
import json, sys
names = json.load(open("design.json"))["files"]
if "rtl/pseq_sync.sv" not in names:
    sys.exit("design.json lists no rtl/pseq_sync.sv to stand in for")
for name in names:
    if name == "rtl/pseq_sync.sv":
        print("tests/spi_late/pseq_sync.sv")
    else:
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
    echo "SPI LATE FAIL: kit model $kit/$model not found"
    exit 1
  fi
  echo "$kit/$model" >> "$out/files.f"
done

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
