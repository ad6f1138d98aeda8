#!/usr/bin/env bash
# The gating proof must fail on a parallel sequencer whose preloaded-word enable ignores
# data_valid, whose repeat_sweep has no reset, or whose slot 7 word gate takes the inverse of
# its enable. Each change goes into a scratch copy of the RTL.
set -euo pipefail
cd "$(dirname "$0")/../../.."

work=$(realpath -m "${BUILD_DIR:-build}/gating_bad")
prove=$(make --no-print-directory -s -f tools/tools.mk \
  --eval 'gating-command: ; @echo $(GATING_EQUIV_RUN)' gating-command)
if [ -z "$prove" ]; then
  echo "gating_bad: no proof command (GATING_EQUIV_RUN) in tools/tools.mk"
  exit 1
fi

fill_line='assign slot_fill = data_valid \& data_preload;'
word_enable='\.enable      (slot_fill \& (fill_slot == 3'"'"'(i))),'

rm -rf "$work"

# one changed copy of the RTL: name, sed edit of rtl/pseq_parallel.sv, unit that must fail
try_change() {
  local name=$1 edit=$2 failing=$3
  local root="$work/$name"

  mkdir -p "$root"
  cp -r rtl "$root/rtl"
  sed -i "$edit" "$root/rtl/pseq_parallel.sv"
  if cmp -s rtl/pseq_parallel.sv "$root/rtl/pseq_parallel.sv"; then
    echo "gating_bad: $name: the change found nothing to change in rtl/pseq_parallel.sv"
    exit 1
  fi

  if GATING_RTL="$root/rtl" GATING_OUT="$root/proof" $prove "$failing" > "$root/run.log" 2>&1; then
    echo "gating_bad: $name: the proof passed a parallel sequencer with the change"
    exit 1
  fi
  if ! grep -q "^gating: $failing: .*NOT-EQUIVALENT" "$root/run.log"; then
    echo "gating_bad: $name: the proof failed for another reason:"
    tail -n 10 "$root/run.log"
    exit 1
  fi
  echo "gating_bad: $name: $(grep -m 1 "^gating: $failing: register differs" "$root/run.log")"
}

try_change valid_ignored "s/$fill_line/assign slot_fill = 1'b1 \& data_preload;/" parallel
try_change sweep_unreset \
  "/always_ff @(posedge sweep_clk or negedge rst_n) begin/,/^  end$/c\\  always_ff @(posedge sweep_clk) begin\\n    repeat_sweep <= repeat_candidate;\\n  end" \
  parallel
try_change slot7_inverted \
  "s/$word_enable/.enable      (i == 7 ? ~(slot_fill \& (fill_slot == 3'(i))) : (slot_fill \& (fill_slot == 3'(i)))),/" \
  parallel
echo "gating_bad: pass"
