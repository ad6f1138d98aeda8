#!/usr/bin/env bash
# a changed Metal2 must pass; a changed Metal5 or Activ, outside the change's masks, must fail
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
python=${PYTHON_EXE:-python3}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
check="$python $root/scripts/layer_xor.py"
work=$root/build/tests/masks_bad
rm -rf "$work"
mkdir -p "$work"
$python "$here/make_layouts.py" "$work" || exit 1

if ! $check "$work/release.gds" "$work/metal2_only.gds" --config "$work/frozen.toml" --may-change Metal1 Via1 Metal2 --report "$work/metal2.rpt" \
    > "$work/metal2.log"; then
  echo "masks_bad: a change on Metal2 alone failed"
  cat "$work/metal2.log"
  exit 1
fi
grep -q "^masks that differ: Metal2$" "$work/metal2.rpt" || { echo "masks_bad: Metal2 was not reported"; exit 1; }

for case in metal5_too activ_moved; do
  if $check "$work/release.gds" "$work/$case.gds" --config "$work/frozen.toml" --may-change Metal1 Via1 Metal2 --report "$work/$case.rpt" \
      > "$work/$case.log"; then
    echo "masks_bad: $case passed"
    exit 1
  fi
done
grep -q "^FAIL: layers outside the change's masks differ: Metal5.drawing$" "$work/metal5_too.rpt" \
  || { echo "masks_bad: the changed Metal5 was not named"; exit 1; }
grep -q "^FAIL: layers outside the change's masks differ: Activ.drawing$" "$work/activ_moved.rpt" \
  || { echo "masks_bad: the moved Activ was not named"; exit 1; }
echo "masks_bad: Metal2 passed, Metal5 and Activ failed as they should"
