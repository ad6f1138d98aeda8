#!/usr/bin/env bash
# the SRAM stand-in test on scratch copies of the stand-in, each with one fault that it must catch
set -euo pipefail
cd "$(dirname "$0")/../../.."

work=${BUILD_DIR:-build}/standin_bad
standin=tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.sv
simulate=$(make --no-print-directory -s -f tools/tools.mk \
  --eval 'sram-standin-command: ; @echo $(SRAM_STANDIN_RUN)' sram-standin-command)
if [ -z "$simulate" ]; then
  echo "standin_bad: no stand-in test command (SRAM_STANDIN_RUN) in tools/tools.mk"
  exit 1
fi

rm -rf "$work"

# one changed copy of the stand-in: name, sed edit, case that must fail, and optionally a
# pattern of cases that must still pass
try_change() {
  local name=$1 edit=$2 failing=$3 passing=${4:-}
  local root="$work/$name"

  mkdir -p "$root"
  sed "$edit" "$standin" > "$root/standin.sv"
  if cmp -s "$standin" "$root/standin.sv"; then
    echo "standin_bad: $name: the change found nothing to change in $standin"
    exit 1
  fi

  if SRAM_STANDIN_MODEL="$root/standin.sv" SRAM_STANDIN_OUT="$root/sim" $simulate \
      > "$root/run.log" 2>&1; then
    echo "standin_bad: $name: the test passed a stand-in with the change"
    exit 1
  fi
  if ! grep -q "^case $failing: FAIL" "$root/run.log" \
      || ! grep -q '^mismatch ' "$root/sim/$failing.log"; then
    echo "standin_bad: $name: the test failed for another reason:"
    tail -n 10 "$root/run.log"
    exit 1
  fi
  if [ -n "$passing" ] && grep -E -q "^case ($passing): FAIL" "$root/run.log"; then
    echo "standin_bad: $name: cases $passing failed as well:"
    grep -E -m 3 "^case ($passing): FAIL" "$root/run.log"
    exit 1
  fi
  echo "standin_bad: $name: $(grep -m 1 '^mismatch ' "$root/sim/$failing.log")"
}

address='wire \[10:0\] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;'
write='wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;'
stuck='stuck = A_BIST_EN \&\& own_macro == stuck_macro \&\& bist_runs == stuck_run;'

try_change address_bit_10_ignored \
  "s/$address/wire [10:0] address = {1'b0, A_BIST_EN ? A_BIST_ADDR[9:0] : A_ADDR[9:0]};/" equal
try_change bist_write_ignored "s/$write/wire        write = A_BIST_EN ? 1'b0 : A_WEN;/" equal
try_change write_through_reads_old_word "s/read_data <= written;/read_data <= memory[address];/" \
  equal
# a planted bit must leave the runs before and after its own, and the cases without one
try_change stuck_in_later_runs \
  "s/$stuck/stuck = A_BIST_EN \\&\\& own_macro == stuck_macro \\&\\& bist_runs >= stuck_run;/" \
  stuck_bench 'equal|equal_tied'
try_change stuck_past_the_run \
  "s/$stuck/stuck = own_macro == stuck_macro \\&\\& bist_runs == stuck_run;/" stuck_random \
  'equal|equal_tied'
echo "standin_bad: pass"
