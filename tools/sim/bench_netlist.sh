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

# the die's defines, the kit's models of its cells and macros, the netlist, then the bench of the
# die's design file (DESIGN_FILE, relative to the sources)
design="$source_root/${DESIGN_FILE:-design.json}"
if ! { python3 scripts/design_inputs.py "$design" defines \
    && python3 scripts/design_inputs.py "$design" models --kit "$kit" \
    && echo "$netlist" \
    && python3 scripts/design_inputs.py "$design" bench --root "$source_root"; } > "$out/files.f"; then
  echo "no sources from $design"
  exit 1
fi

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
