#!/usr/bin/env bash
# two 10 um straps 3 um apart over 100 um must fail, 6 um apart they must pass
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
python=${PYTHON_EXE:-python3}
check="$python $root/scripts/check_tm2_spacing.py"
work=$root/build/tests/tm2_spacing_bad
rm -rf "$work"
mkdir -p "$work"

$python "$here/make_straps.py" "$work/close.gds" --gap 3 || exit 1
$python "$here/make_straps.py" "$work/apart.gds" --gap 6 || exit 1
$python "$here/make_straps.py" "$work/other_layer.gds" --gap 6 --layer 126/0 || exit 1

# 3 um apart
if $check "$work/close.gds" > "$work/close.log"; then
  echo "tm2_spacing_bad: straps 3 um apart passed"
  exit 1
fi
grep -q "^TM2.bR .*space 3.000 um over 100.000 um" "$work/close.log" || {
  echo "tm2_spacing_bad: the 3 um space was not reported"
  exit 1
}

# 6 um apart
if ! $check "$work/apart.gds" > "$work/apart.log"; then
  echo "tm2_spacing_bad: straps 6 um apart failed"
  cat "$work/apart.log"
  exit 1
fi

# no TopMetal2 at all
if $check "$work/other_layer.gds" > "$work/other_layer.log"; then
  echo "tm2_spacing_bad: a layout without TopMetal2 passed"
  exit 1
fi

echo "tm2_spacing_bad: pass"
