#!/usr/bin/env bash
# a strap fed from one bond pad must give its worst point and pad; a missing voltage file, a log
# that does not match the voltages and a segment off the metal must each stop the report
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
work=$root/build/tests/ir_report_bad
report() {
  python3 "$root/scripts/ir_report.py" "$1" --nets VDD --tech-lef "$platform/lef/sg13g2_tech.lef" \
    --lef "$platform/lef/bondpad_70x70.lef" --report "$1/reports/ir.rpt"
}
rm -rf "$work"
mkdir -p "$work"
for name in good nofile mismatch offmetal; do
  mkdir -p "$work/$name"
  cp -r "$here/ir" "$here/layout" "$work/$name/"
done

# the strap as drawn
if ! report "$work/good" > "$work/good.log"; then
  echo "ir_report_bad: the strap fed from its pad failed"
  cat "$work/good.log"
  exit 1
fi
grep -q "^VDD   load_2 pin VDD on TopMetal2 at (195.00, 50.00), 0.297 mV; pad pad_a (west)" "$work/good.log" || {
  echo "ir_report_bad: the worst point or its pad was not reported"
  exit 1
}
test -s "$work/good/reports/ir_VDD.png" || { echo "ir_report_bad: no drop map"; exit 1; }

# no voltage file
rm "$work/nofile/ir/VDD.voltage.csv"
if report "$work/nofile" > "$work/nofile.log"; then
  echo "ir_report_bad: a run without its voltage file passed"
  exit 1
fi

# voltages of another run than the log's
sed -i 's/1.199703/1.199500/' "$work/mismatch/ir/VDD.voltage.csv"
if report "$work/mismatch" > "$work/mismatch.log"; then
  echo "ir_report_bad: voltages that the log does not sum up passed"
  exit 1
fi
grep -q "worst drop 0.5000 mV in the voltage file, 0.2970 mV in the log" "$work/mismatch.log" || {
  echo "ir_report_bad: the mismatch was not reported"
  exit 1
}

# a segment beside the strap, on no metal of the net
echo "TopMetal2,100.0000,90.0000,TopMetal2,150.0000,90.0000,1.000e-03" >> "$work/offmetal/ir/VDD.current.csv"
if report "$work/offmetal" > "$work/offmetal.log"; then
  echo "ir_report_bad: a segment off the metal passed"
  exit 1
fi

echo "ir_report_bad: pass"
