#!/usr/bin/env bash
# one run of the top-level testbench on a gate-level netlist, with the kit's cell models
# usage: tools/sim/bench_netlist.sh NETLIST TEST [SEED]   (from the project's root)
set -euo pipefail

netlist=$1
test_name=$2
seed="${3:-1}"
# SOURCE_ROOT runs the testbench of another copy of the sources, such as a patched one
source_root="${SOURCE_ROOT:-.}"
out="${BUILD_DIR:-build}/gate_sim/$test_name"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
mkdir -p "$out"

{
  for model in sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v; do
    echo "$kit/$model"
  done
  echo "$netlist"
  python3 -c '
import json, sys
for name in json.load(open(sys.argv[1] + "/design.json"))["bench"]["files"]:
    print(sys.argv[1] + "/" + name)
' "$source_root"
} > "$out/files.f"

set +e
TMPDIR="$PWD/$out" poppy sim -f "$out/files.f" --top pseq_tb -nospecify +define+FUNCTIONAL \
  +incdir+"$source_root/tb" --timescale 1ns/1ps --seed "$seed" --threads 2 --build-threads 4 \
  +test="$test_name" +period_ns=10 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
set -e

# the run passes only on its last line
if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$out/run.log" | tr -d '\r')" != "BENCH PASS" ]; then
  last=$(grep -v '^\s*$' "$out/run.log" | tail -n 1)
  if [ "$last" != "BENCH PASS" ]; then
    echo "the run did not end with BENCH PASS"
    status=1
  fi
fi
exit "$status"
