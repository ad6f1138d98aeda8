#!/usr/bin/env bash
# a final layout with a spare moved, a spare flop on a chain, a revision bit on its other cell and
# a unit placed away from its spares must fail on exactly these, and pass without them
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=$root/build/tests/spare_bad
report() {
  python3 "$root/scripts/spare_report.py" "$1/floorplan.def" "$1/final.def" --settings "$here/settings.tcl" \
    --report "$2"
}
rm -rf "$work"
mkdir -p "$work"

# the committed pair must be the generator's
python3 "$here/make_defs.py" "$work/faults" || exit 1
python3 "$here/make_defs.py" "$work/clean" --clean || exit 1
for name in floorplan.def final.def; do
  cmp -s "$here/$name" "$work/faults/$name" || {
    echo "spare_bad: $name differs from what make_defs.py writes"
    exit 1
  }
done

# the faults
if report "$here" "$work/faults.rpt" > "$work/faults.log"; then
  echo "spare_bad: the faulty layout passed"
  exit 1
fi
while read -r miss; do
  grep -qF "MISS $miss" "$work/faults.log" || {
    echo "spare_bad: no 'MISS $miss'"
    tail -n 8 "$work/faults.log"
    exit 1
  }
done <<'LIST'
u_core.spare_east_0.spare_nand2_1 moved from (955.68, 498.96) N to (958.08, 498.96) N
u_core.spare_west.spare_flop_0 SCD is driven by u_core.u_west.count[3]$_DFF_PN0_ Q, not a tie cell of its cluster
revision bit 9 reads its low cell, code 0x0201 needs its high cell
unit east is short of its 2 clusters within 300.0 um: inv_2 0 of 4,
4 logic cells are over 300.0 um from a spare of some kind
LIST
if [ "$(tail -n 1 "$work/faults.log")" != "spare cells: FAIL (5 misses)" ]; then
  echo "spare_bad: the faulty layout failed for more than its faults"
  grep "^MISS" "$work/faults.log"
  exit 1
fi
cmp -s "$work/faults.log" "$work/faults.rpt" || { echo "spare_bad: the report file differs from the output"; exit 1; }

# the same layout without them
if ! report "$work/clean" "$work/clean.rpt" > "$work/clean.log"; then
  echo "spare_bad: the clean layout failed"
  grep "^MISS" "$work/clean.log"
  exit 1
fi

echo "spare_bad: pass"
