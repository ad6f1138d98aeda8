#!/usr/bin/env bash
# proves each gated unit of the RTL equal to release 1.1's, register by register, from reset
# usage: tools/equiv/gating.sh [UNIT..]   (from the project's root)
#   GATING_RTL: the folder of the RTL under proof (rtl); GATING_OUT: work (build/gating_equiv)
set -euo pipefail

root=$(pwd)
candidate_rtl=$(realpath "${GATING_RTL:-rtl}")
reference=$root/tests/gating/release_1_1
model=$root/tests/gating/sram_model.sv
revision_read=$root/tests/gating/regs_revision.svh
hold_fail_read=$root/tests/gating/regs_hold_fail.svh
# the checker refuses paths through links, so work in the real folder
out=$(realpath -m "${GATING_OUT:-build/gating_equiv}")
threads=${THREADS:-4}
# The parallel sequencer's proof, with the underrun count's all-ones flags compared, ends in about
# a minute at four threads alone and ran past 220 s beside a release run and CI's other lanes.
budget=${GATING_BUDGET_S:-900}

for tool in gatesyn eqcheck python3; do
  command -v "$tool" > /dev/null || { echo "gating: $tool is missing"; exit 1; }
done
for file in "$model" "$revision_read" "$hold_fail_read" "$reference"/pseq_channel.sv "$candidate_rtl"/pseq_channel.sv; do
  [ -f "$file" ] || { echo "gating: $file is missing"; exit 1; }
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_args=()
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || { echo "gating: $lib is missing"; exit 1; }
  lib_args+=(--lib "$lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")

# the units' sources; the macro wrappers give way to the model, which both designs share
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
candidate_sources=()
reference_sources=()
for file in "${files[@]}"; do
  name=$(basename "$file")
  case $name in
    pseq_chip.sv|pseq_core.sv|pseq_sram_*.sv) continue ;;
  esac
  candidate_sources+=("$candidate_rtl/$name")
  if [ -f "$reference/$name" ]; then
    reference_sources+=("$reference/$name")
  else
    reference_sources+=("$root/rtl/$name")
  fi
done
candidate_sources+=("$model")
reference_sources+=("$model")

bist_idle="bist_busy: 0"
for bit in $(seq 0 22); do
  bist_idle+=", 'bist_bus[$bit]': 0"
done
bist_results=""
for bit in $(seq 0 9); do
  bist_results+=", 'fail[$bit]': 0"
done

# one proof: unit, module, instance parameters, clocks, resets, constants, then options of the
# wrapper (--rename OLD=NEW with N for an index, --reference-extra, --reference-read, --derived)
prove() {
  local unit=$1 module=$2 parameters=$3 clocks=$4 resets=$5 constants=$6
  shift 6
  local work=$out/$unit
  local wrap_options=("$@") crossings="" unset="coupled"
  # renamed registers without a reset (the FIFO entries) pair by no name, so the checker may
  # choose their power-up value to match the reference
  case " $* " in
    *" --rename "*) unset="chosen_after_reset" ;;
  esac
  # with two clocks the checker takes each new gate for a pulse hazard, as the golden has none;
  # the gates are the kit's latch cell, and every register of both clocks is compared
  case $clocks in
    *,*) crossings=$'crossings: best_effort\ncontrol_rule: off' ;;
  esac
  rm -rf "$work"
  mkdir -p "$work/in"
  cd "$work" || return 1

  # the reference lists release 1.1's registers, and the wrapper gives each one an output
  python3 "$root/tools/equiv/gating_wrap.py" --rtl "$candidate_rtl/$module.sv" --module "$module" \
    --parameters "$parameters" --output plain.sv > /dev/null || return 1
  gatesyn ref --top gating_top "${lib_args[@]}" -o plain.v "${reference_sources[@]}" plain.sv \
    > plain.log 2>&1 || { echo "gating: $unit: reference failed"; tail -n 5 plain.log; return 1; }
  python3 "$root/tools/equiv/gating_wrap.py" --rtl "$candidate_rtl/$module.sv" --module "$module" \
    --parameters "$parameters" --ref plain.v "${wrap_options[@]}" --output wrapper.sv \
    --candidate-output wrapper_candidate.sv > wrapper.txt || { cat wrapper.txt; return 1; }
  gatesyn ref --top gating_top "${lib_args[@]}" -o in/ref.v --findings in/findings.txt \
    "${reference_sources[@]}" wrapper.sv > ref.log 2>&1 \
    || { echo "gating: $unit: reference failed"; tail -n 5 ref.log; return 1; }

  # the candidate through synthesis with its registers kept, since the candidate has to be gates
  gatesyn --top gating_top "${lib_args[@]}" --registers keep --same-polarity --keep-cells \
    --provable --effort 0 --period 10000 --threads "$threads" --stages "$work/stages" \
    -o in/net.v "${candidate_sources[@]}" wrapper_candidate.sv > synth.log 2>&1 \
    || { echo "gating: $unit: synthesis failed"; tail -n 5 synth.log; return 1; }

  cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'gating_top'
verilog_design2_top: 'gating_top'
liberty_files: [${lib_list%, }]
mode: reset
coarse_cells: true
clock: [$clocks]
reset: {$resets}
reset_cycles: 1
constants: {$constants}
clock_gates: as_enables
unset_registers: $unset
$crossings
hints: ['$work/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: $budget
JOB

  local status=0 start=$SECONDS
  eqcheck --config job.yaml > run.out 2>&1 || status=$?
  local verdict
  verdict=$(grep -h "Verdict" run.out | tail -n 1 | sed 's/.*Verdict: //; s/(exit [0-9]*).*//')
  echo "gating: $unit: $(cat wrapper.txt), ${verdict:-no verdict} in $((SECONDS - start)) s"
  case $verdict in
    "EQUIVALENT "*) ;;
    *) [ $status -ne 0 ] || status=1 ;;
  esac
  if [ $status -ne 0 ]; then
    grep -h "Found difference for\|Verdict" run.out | cut -c 1-300 | sed "s/^/gating: $unit: /"
    local probe
    probe=$(grep -ho "Found difference for PO: \(probe\|derived\)_[0-9]*" run.out | head -n 1 | sed 's/.*PO: //')
    if [ -n "$probe" ]; then
      echo "gating: $unit: register differs: $(sed -n "s/^  assign $probe = \(.*\);/\1/p" wrapper_candidate.sv)"
    fi
  fi
  cd "$root"
  return $status
}

units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(channel parallel regs spi load_port fail_log bist bist_collar)
fi

failed=()
for unit in "${units[@]}"; do
  case $unit in
    channel)
      prove channel pseq_channel "INDEX=3" "'clk'" "rst_n: 0" \
        "test_mode: 0, $bist_idle" ;;
    parallel)
      prove parallel pseq_parallel "" "'clk'" "rst_n: 0" \
        "test_mode: 0, $bist_idle" \
        --derived "u_unit.underrun_low_ones=&u_unit.underrun_count[15:0]" \
        --derived "u_unit.underrun_high_ones=&u_unit.underrun_count[31:16]" ;;
    regs)
      prove regs pseq_regs "" "'clk'" "rst_n: 0" "test_mode: 0" \
        --reference-extra "$revision_read" --reference-extra "$hold_fail_read" \
        --reference-read "u_unit.reg_rdata=hold_rdata" --reference-output "hold_fail=options_hold" ;;
    spi)
      prove spi pseq_spi "" "'clk', 'spi_clk_g'" "core_rst_n: 0, spi_rst_n: 0" "test_mode: 0" ;;
    load_port)
      prove load_port pseq_load_port "" "'clk', 'ld_clk_g'" "rst_n: 0, ld_rst_n: 0" \
        "test_mode: 0" --rename "u_unit.u_fifo.storage[N]=u_unit.u_fifo.g_entry[N].storage" ;;
    fail_log)
      prove fail_log pseq_fail_log "" "'clk'" "rst_n: 0" \
        "test_mode: 0, hold_fail: 0, $bist_idle" ;;
    bist)
      prove bist pseq_bist "" "'clk'" "rst_n: 0" "test_mode: 0$bist_results" ;;
    bist_collar)
      prove bist_collar pseq_bist_collar "" \
        "'clk'" "rst_n: 0" "test_mode: 0, $bist_idle" ;;
    *)
      echo "gating: no unit $unit"
      exit 1 ;;
  esac || failed+=("$unit")
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "gating: FAIL ${failed[*]}"
  exit 1
fi
echo "gating: pass"
