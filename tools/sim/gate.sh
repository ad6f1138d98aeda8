#!/usr/bin/env bash
# one gate-level run in the simulator, at zero delay or with one corner's extracted delays
# usage: tools/sim/gate.sh OUT TOP FILES zero|slow|fast [SDF] [-- PLUSARGS]
# The testbench's instance of the chip must be named dut. CHECKS_FROM_NS and CHECKS_ALLOW (a
# pattern of instance names) leave timing-check violations before that time or on those
# instances out of the judged count.
set -uo pipefail

out=$1
top=$2
files=$3
corner=$4
shift 4
sdf=
if [ "$corner" != zero ]; then
  sdf=${1:-}
  shift
fi
[ "${1:-}" = "--" ] && shift

mkdir -p "$out"
rm -f "$out/run.log" "$out/delays.txt" "$out/violations.txt"

# The slow corner takes the SDF's late delays, the fast corner its early ones. Timing checks
# only report, so that a violation is counted and judged by the caller, not turned into X.
# Without -sdf_port_wires poppy drops the wires from the output pads to the chip's ports, and
# counts them neither applied nor unresolved.
case $corner in
  zero) timing=(-nospecify +define+FUNCTIONAL) ;;
  slow) timing=(+neg_tchk -sdf "max:$top.dut=$sdf" -sdf_port_wires -tchk_report "$out/violations.txt") ;;
  fast) timing=(+neg_tchk -sdf "min:$top.dut=$sdf" -sdf_port_wires -tchk_report "$out/violations.txt") ;;
  *) echo "GATE SIM FAIL: corner $corner is not zero, slow or fast"; exit 1 ;;
esac
for input in "$files" ${sdf:+"$sdf"}; do
  if [ ! -s "$input" ]; then
    echo "GATE SIM FAIL: $input not found"
    exit 1
  fi
done

TMPDIR="$PWD/$out" poppy sim -f "$files" --top "$top" "${timing[@]}" --timescale 1ns/1ps --seed 1 \
  --threads 2 --build-threads 4 "$@" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"

# what the delays were, in words that do not depend on the simulator
if [ "$corner" = zero ]; then
  echo "delays: none (zero-delay cell models, no specify paths)" > "$out/delays.txt"
else
  annotation=$(grep -m 1 '^\[sdf\]' "$out/run.log")
  checks=$(grep -m 1 '^\[tchk\]' "$out/run.log")
  cells=$(sed -n 's/.*cells \([0-9]*\/[0-9]*\) matched.*/\1/p' <<< "$annotation")
  paths=$(sed -n 's/.*IOPATH \([0-9]*\) (\([0-9]*\) applied).*/\2 of \1/p' <<< "$annotation")
  wires=$(sed -n 's/.*INTERCONNECT\/PORT \([0-9]*\) (\([0-9]*\) applied.*/\2 of \1/p' <<< "$annotation")
  limits=$(sed -n 's/.*TIMINGCHECK \([0-9]*\) (\([0-9]*\) applied).*/\2 of \1/p' <<< "$annotation")
  # poppy leaves the coverage out of the line when every instance is annotated in full
  if [[ $annotation == *'; coverage: '* ]]; then
    instances=$(sed -n 's/.*; coverage: \([0-9]*\) of \([0-9]*\) annotatable instances fully annotated.*/\1 of \2/p' \
      <<< "$annotation")
    defaults=$(sed -n 's/.*; coverage: .* \([0-9]*\) path rows at default).*/\1/p' <<< "$annotation")
  elif [[ $annotation == *' infeasible' ]]; then
    instances=all
    defaults=0
  else
    instances=
    defaults=
  fi
  violations=$(sed -n 's/.*: \([0-9]*\) violation(s) on \([0-9]*\) instance(s).*/\1 on \2 instances/p' <<< "$checks")
  if [ -z "$cells" ] || [ -z "$paths" ] || [ -z "$wires" ] || [ -z "$limits" ] || [ -z "$instances" ] \
      || [ -z "$defaults" ] || [ -z "$violations" ]; then
    echo "GATE SIM FAIL: the run gave no account of its delays or timing checks"
    status=1
  fi

  # every entry of the SDF applied, and no path of a cell left at its model's value
  for count in "${cells/\// of }" "$paths" "$wires" "$limits" "$instances"; do
    if [ -n "$count" ] && [ "${count% of *}" != "${count#* of }" ]; then
      echo "GATE SIM FAIL: the SDF was not applied whole: $count"
      status=1
    fi
  done
  if [ -n "$defaults" ] && [ "$defaults" != 0 ]; then
    echo "GATE SIM FAIL: $defaults paths of cells kept their model's delay"
    status=1
  fi
  if grep -q 'entries were not applied' "$out/run.log"; then
    echo "GATE SIM FAIL: $(grep -m 1 'entries were not applied' "$out/run.log")"
    status=1
  fi

  {
    echo "delays: $corner corner, $(basename "$sdf"), $([ "$corner" = slow ] && echo late || echo early) values"
    echo "annotated: cells $cells, cell paths $paths, wires $wires, timing checks $limits," \
      "instances in full $instances"
    echo "timing-check violations: ${violations:-unknown}"
    if [ -f "$out/violations.txt" ]; then
      judged=$(awk -F '\t' -v from="${CHECKS_FROM_NS:-0}" -v allow="${CHECKS_ALLOW:-^$}" \
        'NR > 1 && $1 >= from * 1000 && $2 !~ allow' "$out/violations.txt" | wc -l)
    else
      judged=0
    fi
    echo "timing-check violations judged: $judged (from ${CHECKS_FROM_NS:-0} ns${CHECKS_ALLOW:+, not on $CHECKS_ALLOW})"
  } > "$out/delays.txt"
fi
exit "$status"
