#!/usr/bin/env bash
# mutants 23 and 24 of release 2.2: the spare flip-flop's SCD pin inverted in the held fail's
# cluster and stuck at 1 in the run option's cluster, on the patched RTL
source "$(dirname "$0")/../prove.sh"

# release 2.2's RTL, built from rtl/ and the change's patch
source_root=$work/release
mkdir -p "$source_root"
cp -r rtl design.json "$source_root/"
if ! patch --quiet --batch --forward -p1 -d "$source_root" < eco/hold_fail/rtl.patch; then
  echo "$name: eco/hold_fail/rtl.patch does not apply to rtl/"
  exit 1
fi

units=(pseq_spare_cluster_held pseq_spare_cluster_option)
mutate pseq_spare_cluster_held "$proof_dir/mutation_held.patch"
mutate pseq_spare_cluster_option "$proof_dir/mutation_option.patch"

# SCE taken off its tie in both copies and driven by the proof. This is edited after mutate and
# not patched, because the SCE line is context of the mutation patches.
if [ "${1:-}" = --without-hold ]; then
  for file in "$source_root"/rtl/pseq_spare_cluster_{held,option}.sv "${mutants[@]}"; do
    sed -i -e 's/^\( *\.SCE  *\)(tie_low\[3\])/\1(scan_enable)/' \
      -e 's/^  logic       flop_clk;$/&\n  logic       scan_enable;/' "$file"
    if [ "$(grep -c 'scan_enable' "$file")" != 2 ]; then
      echo "$name: SCE of spare_flop_0 not found in $file"
      exit 1
    fi
  done
  prepare held_free -D SCAN_FREE
  prove held_free fail
  prepare option_free -D OPTION -D SCAN_FREE
  prove option_free fail
else
  pair=(golden mutant)
  prepare held
  prove held pass
  prove held_reach pass
  prepare option -D OPTION
  prove option pass
  prove option_reach pass
fi
exit $failed
