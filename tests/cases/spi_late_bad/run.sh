#!/usr/bin/env bash
# the late SPI test on scratch copies of the RTL, each with one fault that it must catch
set -euo pipefail
cd "$(dirname "$0")/../../.."

work=${BUILD_DIR:-build}/spi_late_bad
simulate=$(make --no-print-directory -s -f tools/tools.mk \
  --eval 'spi-late-command: ; @echo $(SPI_LATE_RUN)' spi-late-command)
if [ -z "$simulate" ]; then
  echo "spi_late_bad: no late SPI test command (SPI_LATE_RUN) in tools/tools.mk"
  exit 1
fi

rm -rf "$work"

# one changed copy of the RTL: name, file, sed edit, case that must fail, and optionally a
# pattern of blocks that must still pass
try_change() {
  local name=$1 file=$2 edit=$3 failing=$4 passing=${5:-}
  local root="$work/$name"

  mkdir -p "$root"
  cp -r rtl "$root/rtl"
  sed -i "$edit" "$root/rtl/$file"
  if cmp -s "rtl/$file" "$root/rtl/$file"; then
    echo "spi_late_bad: $name: the change found nothing to change in rtl/$file"
    exit 1
  fi

  if SPI_LATE_SOURCE_ROOT="$root" SPI_LATE_OUT="$root/sim" $simulate > "$root/run.log" 2>&1; then
    echo "spi_late_bad: $name: the test passed an RTL with the change"
    exit 1
  fi
  if ! grep -q "^case $failing: FAIL" "$root/sim/spi_late.log"; then
    echo "spi_late_bad: $name: the test failed for another reason:"
    tail -n 10 "$root/run.log"
    exit 1
  fi
  if [ -n "$passing" ] && grep -q "^case $passing/.*: FAIL" "$root/sim/spi_late.log"
  then
    echo "spi_late_bad: $name: blocks $passing failed as well, so the change is not late-only:"
    grep -m 3 "^case $passing/.*: FAIL" "$root/sim/spi_late.log"
    exit 1
  fi
  echo "spi_late_bad: $name: $(grep -m 1 "^case $failing: FAIL" "$root/sim/spi_late.log")"
}

take_line='assign write_take = frame_end \& write_armed \& ~write_idle;'
end_line='assign frame_end = open_prev \& ~open_sync;'
held_line='held_fail <= hold_fail \& ~start \& (held_fail | fail_any);'

try_change frame_end_unsynchronized pseq_spi.sv \
  "s/$end_line/assign frame_end = open_sync \\& ~frame_open;/" 10ns_early/pad_value_cs0
try_change read_frame_writes pseq_spi.sv \
  "s/$take_line/assign write_take = frame_end \\& write_armed;/" 10ns_early/pad_value_cs0
# write_idle taken through its synchronizer loses a write only when that synchronizer resolves
# late and spi_cs_n rises just after the last edge, so the early blocks must still pass
try_change write_idle_synchronized pseq_spi.sv \
  "s/$take_line/assign write_take = frame_end \\& write_armed \\& ~write_idle_sync;/" \
  '10ns_write_idle_late/pad_value_cs0' '[0-9]*ns_early'
try_change start_keeps_hold pseq_fail_log.sv \
  "s/$held_line/held_fail <= hold_fail \\& (held_fail | fail_any);/" \
  10ns_early/start_held1_compare0
echo "spi_late_bad: pass"
