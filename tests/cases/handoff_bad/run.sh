#!/usr/bin/env bash
# a fast model with the slow delays, and a model short of a pin, must fail the Liberty check; a
# fast model with faster delays must pass
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/tests/handoff_bad
rm -rf "$work"
mkdir -p "$work"
check() {
  python3 "$root/scripts/check_handoff.py" --only liberty --top block --lef "$here/block.lef" \
    --slow-lib "$here/block_slow.lib" --fast-lib "$1"
}

# delays of the fast corner
sed 's/block_slow/block_fast/; s/"2.000"/"0.900"/; s/"2.100"/"0.950"/' "$here/block_slow.lib" > "$work/fast.lib"
if ! check "$work/fast.lib" > "$work/fast.log"; then
  echo "handoff_bad: a faster fast model failed"
  cat "$work/fast.log"
  exit 1
fi

# the slow delays in the fast model, as a session with both corners loaded writes it
sed 's/block_slow/block_fast/' "$here/block_slow.lib" > "$work/slow_delays.lib"
if check "$work/slow_delays.lib" > "$work/slow_delays.log"; then
  echo "handoff_bad: a fast model with the slow delays passed"
  exit 1
fi
grep -q "^FAIL liberty: every delay arc of the fast model under the slow model's" "$work/slow_delays.log" || {
  echo "handoff_bad: the slow delays in the fast model were not reported"
  exit 1
}

# a pin short
awk '/pin \(a\)/ { skip = 4 } skip { skip--; next } { print }' "$work/fast.lib" > "$work/short.lib"
if check "$work/short.lib" > "$work/short.log"; then
  echo "handoff_bad: a model without pin a passed"
  exit 1
fi
grep -q "^FAIL liberty: fast model 2 signal pins, LEF 3; only in the second: a" "$work/short.log" || {
  echo "handoff_bad: the missing pin was not reported"
  exit 1
}

echo "handoff_bad: pass"
