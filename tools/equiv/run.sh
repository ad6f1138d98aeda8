#!/usr/bin/env bash
# proves a netlist of the flow equal to the RTL with the scan and test pins held low
# usage: tools/equiv/run.sh NETLIST NAME   (from the project's root; work in build/equiv/NAME)
# EQUIV_SOURCE_ROOT and EQUIV_SYNTH_DIR point it at a patched copy of the RTL and its synthesis
set -euo pipefail

netlist=$1
name=$2
root=$(pwd)
# the checker refuses paths through links, so work in the real folder
work=$(realpath -m "${BUILD_DIR:-build}")/equiv/$name
rm -rf "$work"
mkdir -p "$work/in"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
  "$kit/sg13g2_sram/lib/${SRAM_LARGE:-RM_IHPSG13_1P_1024x64_c2_bm_bist}_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
source_root=${EQUIV_SOURCE_ROOT:-.}
synth_dir=$(realpath -m "${EQUIV_SYNTH_DIR:-${BUILD_DIR:-build}/synth}")
design=$source_root/${DESIGN_FILE:-design.json}
mapfile -t sources < <(python3 -c 'import json, sys; root = sys.argv[1]; print("\n".join(root + "/" + name for name in json.load(open(sys.argv[2]))["files"]))' "$source_root" "$design")
mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join(f"-D{name}={value}" for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()), end="")' "$design")

# reference from the RTL; pads and macros stay as boxes, as in the netlist
gatesyn ref --all-boxes --top pseq_chip "${lib_args[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" "${defines[@]}" "${sources[@]}" > "$work/ref.log" 2>&1

# a netlist from before chain stitching: scan muxes still take a tied-low scan input, so only
# the scan enable needs holding
python3 tools/equiv/hold_scan_enable.py "$netlist" "$work/in/net.v"

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pseq_chip'
verilog_design2_top: 'pseq_chip'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ld_clk', 'spi_sclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['$synth_dir/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: ${THREADS:-8}
budget_wall_s: 1800
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.out 2>&1 || status=$?
grep -h "Verdict" run.out | tail -n 1
cd "$root"
exit $status
