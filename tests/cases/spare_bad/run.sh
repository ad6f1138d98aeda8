#!/usr/bin/env bash
# a final layout with a spare moved, a spare flop on a chain, a revision bit on its other cell and
# a unit placed away from its spares must fail on exactly these, and pass without them. The same
# holds for a change list applied to the clean layout with a pin on another net or a revision bit
# left unmoved.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=$root/build/tests/spare_bad
report() {
  python3 "$root/scripts/spare_report.py" "$1/floorplan.def" "$1/final.def" --settings "$here/settings.tcl" \
    --report "$2" "${@:3}"
}
# the misses listed on stdin must all be in the log, and no other
expect_misses() {
  local log=$1 count=$2 miss
  while read -r miss; do
    grep -qF "MISS $miss" "$log" || {
      echo "spare_bad: no 'MISS $miss' in $(basename "$log")"
      tail -n 8 "$log"
      exit 1
    }
  done
  if [ "$(tail -n 1 "$log")" != "spare cells: FAIL ($count misses)" ]; then
    echo "spare_bad: $(basename "$log") failed for more than its faults"
    grep "^MISS" "$log"
    exit 1
  fi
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
expect_misses "$work/faults.log" 5 <<'LIST'
u_core.spare_east_0.spare_nand2_1 moved from (955.68, 498.96) N to (958.08, 498.96) N
u_core.spare_west.spare_flop_0 SCD is driven by u_core.u_west.count[3]$_DFF_PN0_ Q, not a tie cell of its cluster
revision bit 9 reads its low cell, code 0x0201 needs its high cell
unit east is short of its 2 clusters within 300.0 um: inv_2 0 of 4,
4 logic cells are over 300.0 um from a spare of some kind
LIST
cmp -s "$work/faults.log" "$work/faults.rpt" || { echo "spare_bad: the report file differs from the output"; exit 1; }

# the same layout without them
if ! report "$work/clean" "$work/clean.rpt" > "$work/clean.log"; then
  echo "spare_bad: the clean layout failed"
  grep "^MISS" "$work/clean.log"
  exit 1
fi

# a change list applied to the clean layout takes five spares of spare_east_1, which leaves the
# east unit below its budget without failing
for case in applied wrong_net unmoved far; do
  python3 "$here/make_defs.py" "$work/$case" --change "$case" || exit 1
  report "$work/$case" "$work/$case.rpt" --changes "$work/$case/changes.txt" > "$work/$case.log"
  echo $? > "$work/$case.status"
done
if [ "$(cat "$work/applied.status")" != 0 ]; then
  echo "spare_bad: the layout with the change applied failed"
  grep "^MISS" "$work/applied.log"
  exit 1
fi
for line in 'below budget: east (inv_2 3 of 4, nor2_2 5 of 6, sdfrbpq_1 1 of 2, slgcp_1 1 of 2, tiehi 1 of 2),' \
  '  REVISION read from the layout       0x0202, 0x0202 from the change list' \
  'spare_east_1             1     0       0      1       0      0         1       1     0     1      5'; do
  grep -qF -- "$line" "$work/applied.log" || { echo "spare_bad: no '$line' for the applied change"; exit 1; }
done

# a used spare's pin on another net, a revision bit left unmoved, and the east unit placed away
# from its spares, each on the applied change
for case in wrong_net unmoved far; do
  if [ "$(cat "$work/$case.status")" = 0 ]; then
    echo "spare_bad: the change case $case passed"
    exit 1
  fi
done
expect_misses "$work/wrong_net.log" 1 <<'LIST'
u_core.spare_east_1.spare_nor2_0 B is on net u_core.u_east.state[2], the change list puts it on the net of u_core.spare_east_1.spare_flop_0 Q
LIST
expect_misses "$work/unmoved.log" 4 <<'LIST'
revision bit 1 reads its low cell, the change list moves it to its high cell
REVISION reads 0x0200, the change list gives 0x0202
u_core.revision_cells.g_bit[1].revision_high L_HI is on no net, the change list puts it on the net of u_core.revision_cells.g_bit[1].revision_low L_LO before the change
net u_core.revision_cells.g_bit[1].low (a net of its own, as u_core.revision_cells.g_bit[1].revision_high L_HI had none before the change) also holds _201_ A
LIST
expect_misses "$work/far.log" 2 <<'LIST'
unit east is short of its 2 clusters within 300.0 um: inv_2 0 of 4,
4 logic cells are over 300.0 um from a spare of some kind
LIST

echo "spare_bad: pass"
