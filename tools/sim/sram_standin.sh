#!/usr/bin/env bash
# the testbench's stand-in for the 2048x64 SRAM against the kit's model, testbench in
# tests/sram_standin
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${SRAM_STANDIN_OUT:-${BUILD_DIR:-build}/sram_standin}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# SRAM_STANDIN_MODEL runs the test on another copy of the stand-in, such as a changed one
standin="${SRAM_STANDIN_MODEL:-tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.sv}"

mkdir -p "$out"
rm -f "$out"/*.log

for model in "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$standin"; do
  if [ ! -f "$model" ]; then
    echo "SRAM STANDIN FAIL: $model not found"
    exit 1
  fi
done

# the stand-in has the kit model's name, so a copy under its own name sits beside it
sed 's/^module RM_IHPSG13_1P_2048x64_c2_bm_bist\b/module pseq_sram_standin/' "$standin" \
  > "$out/standin.sv"
if [ "$(grep -c '^module pseq_sram_standin\b' "$out/standin.sv")" -ne 1 ]; then
  echo "SRAM STANDIN FAIL: $standin has no module RM_IHPSG13_1P_2048x64_c2_bm_bist"
  exit 1
fi

# case name and plusargs
cases=(
  "equal"
  "equal_tied +tied_clocks"
  "stuck_bench +tied_clocks +stuck_sram=4,5,1717,33"
  "stuck_first +stuck_sram=1,0,1024,0"
  "stuck_parallel +stuck_sram=3,8,2047,63"
  "stuck_random +stuck_sram=11,2,1500,5"
)

status=0
for entry in "${cases[@]}"; do
  name=${entry%% *}
  plusargs=${entry#"$name"}
  log="$out/$name.log"
  set +e
  TMPDIR="$(realpath "$out")" poppy sim "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$out/standin.sv" \
    tests/sram_standin/pseq_sram_standin_tb.sv --top pseq_sram_standin_tb \
    +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2 \
    $plusargs > "$log" 2>&1
  result=$?
  set -e

  # a run that ends without its result line has checked nothing
  if [ "$result" -eq 0 ] && grep -q '^SRAM STANDIN PASS' "$log"; then
    echo "case $name: PASS, $(grep -m 1 ' bits compared' "$log")"
    grep -m 1 ' reads of word ' "$log" || true
  else
    echo "case $name: FAIL"
    grep -E '^(mismatch|coverage|SRAM STANDIN|FATAL)' "$log" | head -n 10 || tail -n 10 "$log"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "SRAM STANDIN PASS: ${#cases[@]} cases"
else
  echo "SRAM STANDIN FAIL"
fi
exit "$status"
