#!/usr/bin/env bash
# mutant 28 of release 2.1: the parallel sequencer's repeat_sweep never reset
source "$(dirname "$0")/../prove.sh"

units=(pseq_parallel)

# a copy whose vector_count has lost its reset as well, checked at the pins alone
if [ "${1:-}" = --without-hold ]; then
  mutate pseq_parallel "$proof_dir/mutation.patch" "$proof_dir/vector_count.patch"
  prepare vector_count -D PINS_ONLY
  prove vector_count fail
else
  mutate pseq_parallel "$proof_dir/mutation.patch"
  pair=(golden mutant)
  differ=(repeat_sweep)
  prepare mutant
  prove proof pass
  prove reach pass
fi
exit $failed
