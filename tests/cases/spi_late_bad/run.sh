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
# pattern of cases that must still pass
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
  if [ -n "$passing" ] && grep -q "^case $passing: FAIL" "$root/sim/spi_late.log"; then
    echo "spi_late_bad: $name: cases $passing failed as well:"
    grep -m 3 "^case $passing: FAIL" "$root/sim/spi_late.log"
    exit 1
  fi
  echo "spi_late_bad: $name: $(grep -m 1 "^case $failing: FAIL" "$root/sim/spi_late.log")"
}

take_line='assign write_take = frame_end \& ~write_idle;'
end_line='assign frame_end = open_prev \& ~open_sync;'
gate_line='\.enable      (~spi_cs_n),'
held_line='held_fail <= hold_fail \& ~start \& (held_fail | fail_any);'
arming="logic write_armed;\\n  always_ff @(posedge clk or negedge core_rst_n)\\n    if (!core_rst_n) write_armed <= 1'b0;\\n    else if (write_take) write_armed <= 1'b0;\\n    else if (write_idle) write_armed <= 1'b1;\\n  assign write_take = frame_end \\& write_armed \\& ~write_idle;"

try_change frame_end_unsynchronized pseq_spi.sv \
  "s/$end_line/assign frame_end = open_sync \\& ~frame_open;/" 10ns_early/pad_value_cs0
try_change read_frame_writes pseq_spi.sv \
  "s/$take_line/assign write_take = frame_end;/" 10ns_early/pad_value_cs0
# spi_sclk passed to the frame logic while spi_cs_n is high loses a write only when it runs
# between frames, so the reset cases, whose clock stops, must still pass
try_change frame_clock_ungated pseq_clkrst.sv \
  "s/$gate_line/.enable      (1'b1),/" '10ns_early/free_sclk_cs[0-9]*' '[^/]*/reset_.*'
# a write armed only by write_idle seen high after the core reset loses a frame clocked before
# the release, and nothing else
try_change write_armed_after_reset pseq_spi.sv "s/$take_line/$arming/" \
  10ns_early/reset_stopped_rise3 '[^/]*/free_sclk_.*'
try_change start_keeps_hold pseq_fail_log.sv \
  "s/$held_line/held_fail <= hold_fail \\& (held_fail | fail_any);/" \
  10ns_early/start_held1_compare0
echo "spi_late_bad: pass"
