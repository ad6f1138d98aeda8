#!/usr/bin/env bash
# The order test must fail on a register block whose stop pulse drops the stop-on-fail term,
# whose host STOP and stop on fail of one cycle cancel, or that refuses a START meeting a
# stop-on-fail pulse. Each change goes into a scratch copy of the RTL.
set -euo pipefail
cd "$(dirname "$0")/../../.."

work=${BUILD_DIR:-build}/orders_bad
simulate=$(make --no-print-directory -s -f tools/tools.mk \
  --eval 'orders-command: ; @echo $(ORDERS_RUN)' orders-command)
if [ -z "$simulate" ]; then
  echo "orders_bad: no order test command (ORDERS_RUN) in tools/tools.mk"
  exit 1
fi

stop_line='stop <= command\[STOP_BIT\] | (stop_on_fail & strobe_fail);'
blocked_line='assign start_blocked = command\[STOP_BIT\] | command\[LOAD_RESET_BIT\];'

rm -rf "$work"

# one changed copy of the RTL: name, sed edit of rtl/pseq_regs.sv, case that must fail
try_change() {
  local name=$1 edit=$2 failing=$3
  local root="$work/$name"

  mkdir -p "$root"
  cp -r rtl "$root/rtl"
  sed -i "$edit" "$root/rtl/pseq_regs.sv"
  if cmp -s rtl/pseq_regs.sv "$root/rtl/pseq_regs.sv"; then
    echo "orders_bad: $name: the change found nothing to change in rtl/pseq_regs.sv"
    exit 1
  fi

  if ORDERS_SOURCE_ROOT="$root" ORDERS_OUT="$root/sim" $simulate > "$root/run.log" 2>&1; then
    echo "orders_bad: $name: the test passed a register block with the change"
    exit 1
  fi
  if ! grep -q "^case $failing: FAIL" "$root/run.log"; then
    echo "orders_bad: $name: the test failed for another reason:"
    tail -n 10 "$root/run.log"
    exit 1
  fi
  echo "orders_bad: $name: $(grep -m 1 "^case $failing: FAIL" "$root/run.log")"
}

try_change no_fail_term "s/$stop_line/stop <= command[STOP_BIT];/" start_with_late_stop
try_change pulses_cancel "s/$stop_line/stop <= command[STOP_BIT] ^ (stop_on_fail \\& strobe_fail);/" \
  stop_and_start_strobe_fail
try_change start_refused \
  "s/$blocked_line/assign start_blocked = command[STOP_BIT] | command[LOAD_RESET_BIT] | (stop_on_fail \\& strobe_fail);/" \
  start_with_late_stop
echo "orders_bad: pass"
