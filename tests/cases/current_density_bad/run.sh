#!/usr/bin/env bash
# the 2 um TopMetal2 strap at 20 mA (78% of its limit after scaling) must fail, and its class
# be flagged in the report; at 15 mA it must pass
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
check="python3 $root/scripts/check_current_density.py"
work=$root/build/tests/current_density_bad
rm -rf "$work"
mkdir -p "$work/under" "$work/broken" "$work/offmetal"

# over the bar
if $check "$here" --report "$work/over.rpt" > "$work/over.log"; then
  echo "current_density_bad: the strap over the bar passed"
  exit 1
fi
grep -q "^OVER VDD TopMetal2 2.000 um wide" "$work/over.log" || {
  echo "current_density_bad: the strap over the bar was not reported"
  exit 1
}
grep -q "^TopMetal2 straps .*78.1%  TopMetal2 2.000 um wide, .* OVER$" "$work/over.rpt" || {
  echo "current_density_bad: the report does not flag the strap's class"
  exit 1
}

# under the bar
cp -r "$here/ir" "$here/layout" "$work/under/"
sed -i 's/,2\.000e-02$/,1.500e-02/' "$work/under/ir/VDD.current.csv"
if ! $check "$work/under" > "$work/under.log"; then
  echo "current_density_bad: the strap under the bar failed"
  cat "$work/under.log"
  exit 1
fi

# a file without its current column
cp -r "$here/ir" "$here/layout" "$work/broken/"
sed -i 's/,Current$//; s/,[0-9.e+-]*$//' "$work/broken/ir/VDD.current.csv"
if $check "$work/broken" > "$work/broken.log"; then
  echo "current_density_bad: a file without currents passed"
  exit 1
fi

# a segment beside the strap, on no metal of the net
cp -r "$here/ir" "$here/layout" "$work/offmetal/"
echo "TopMetal2,0.0000,15.0000,TopMetal2,50.0000,15.0000,1.000e-03" >> "$work/offmetal/ir/VDD.current.csv"
if $check "$work/offmetal" > "$work/offmetal.log"; then
  echo "current_density_bad: a segment off the metal passed"
  exit 1
fi
grep -q "tool: .* from (0.0000, 15.0000) to (50.0000, 15.0000)" "$work/offmetal.log" || {
  echo "current_density_bad: the segment off the metal was not reported"
  exit 1
}

echo "current_density_bad: pass"
