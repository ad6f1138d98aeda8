#!/usr/bin/env bash
# the project's own sign-off checks on the final layout, after the sign-off command's run
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
handoff=$build/handoff

# the die's levels, design file and committed pad figures
export DIE=${DIE:-standard}
case $DIE in
  standard)
    levels=(pseq_chip pseq_chip_125)
    export DESIGN_FILE=design.json
    pad_figures=scripts/release22_pads.txt
    ;;
  2k)
    levels=(pseq_chip_2k)
    export DESIGN_FILE=design_2k.json
    pad_figures=scripts/pads_2k.txt
    ;;
  *)
    echo "DIE is standard or 2k, not $DIE"
    exit 1
    ;;
esac
echo "die $DIE, build $build, levels ${levels[*]}"

passed=0
failed=0
failures=()

# A check runs only when every file it reads is there. A missing input fails the check by name,
# so that make does not rebuild the layout or the sign-off runs behind the check.
run_check() {
  local name=$1
  shift
  local inputs=()
  while [ "$1" != -- ]; do
    inputs+=("$1")
    shift
  done
  shift
  echo "=== $name"
  local missing=()
  for input in "${inputs[@]}"; do
    [ -e "$input" ] || missing+=("$input")
  done
  if [ ${#missing[@]} -gt 0 ]; then
    printf 'missing input: %s\n' "${missing[@]}"
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED (input missing)"
  elif "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED"
  fi
}

ir_results() {
  local rail
  for rail in VDD VSS; do
    echo "$1/ir/$rail.voltage.csv" "$1/ir/$rail.current.csv"
  done
}

# floorplan: utilization over the core less the keep-out, pin sides, macro orientation, and the die,
# pad cells, pad order and bond pad centres against the die's committed figures (release 2.2's on
# the standard die)
run_check floorplan "$build/pnr/final.def" "$pad_figures" -- \
  python3 scripts/check_floorplan.py "$build/pnr/final.def" --settings flow/settings.tcl --pads "$pad_figures"

# TopMetal2 lines wider than 5 um kept 5 um apart over runs of more than 50 um
run_check tm2_spacing "$build/gds/pseq_chip.gds" -- python3 scripts/check_tm2_spacing.py "$build/gds/pseq_chip.gds"

# current density at 1.25 times the power of each level's workload and BIST run against 70% of the
# LEF limit; the BIST runs' supply results come from make itself
level_results=()
for level in "${levels[@]}"; do
  read -ra files <<< "$(ir_results "$build/signoff/$level") $build/signoff/$level/layout/final.def"
  level_results+=("${files[@]}")
done
run_check current_density "$build/pnr/final.def" "${level_results[@]}" -- \
  make --no-print-directory current-density

# scan shift through every chain at both corners, and BIST of all ten macros with faults planted at
# both corners with clk at each grade's period, on the final netlist with each corner's extracted
# delays, then the key lines of the runs
netlist_inputs=("$handoff/pseq_chip.v" "$handoff/pseq_chip.slow.sdf" "$handoff/pseq_chip.fast.sdf")
run_check scan_shift "${netlist_inputs[@]}" "$build/stitch/chains.txt" -- make --no-print-directory scan-sims
run_check bist_final_netlist "${netlist_inputs[@]}" -- make --no-print-directory bist-sims
run_check netlist_sim_excerpt "${netlist_inputs[@]}" "$build/stitch/chains.txt" -- \
  make --no-print-directory netlist-sims
run_check scan_bench_rejects "$handoff/pseq_chip.v" "$build/stitch/chains.txt" -- \
  make --no-print-directory scan-sims-fails
run_check bist_bench_rejects "$handoff/pseq_chip.v" -- make --no-print-directory bist-sims-fails

# the vector pins' windows against the clk pin's edges at each level's grade on sign-off's
# parasitics, and the check rejecting windows tighter than the last level's margin
spefs=()
for level in "${levels[@]}"; do
  spefs+=("$build/signoff/$level/parasitics/slow_1p08V_125C.spef" "$build/signoff/$level/parasitics/fast_1p32V_m40C.spef")
done
run_check pin_frame "$build/pnr/final.odb" "${spefs[@]}" -- make --no-print-directory pin-frame
run_check pin_frame_rejects "$build/pnr/final.odb" "${spefs[@]}" -- make --no-print-directory pin-frame-fails

# no control output unknown after reset, in four states
run_check reset_xcheck "${SOURCE_ROOT:-.}/$DESIGN_FILE" -- \
  env XCHECK_SOURCE_ROOT="${SOURCE_ROOT:-.}" tools/sim/xcheck.sh 1

# spare and revision cells of the final layout as the floorplan fixed them, every spare free and
# REVISION as the settings give it
run_check spare_cells "$build/floorplan/pseq_chip.def" "$build/pnr/final.def" -- \
  make --no-print-directory spare-report

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "die $DIE: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
