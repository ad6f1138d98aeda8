#!/usr/bin/env bash
# mutant 33 (32 of release 2.1 to 4.0): channel 5's compare_on inverted at its readers
source "$(dirname "$0")/../prove.sh"

units=(pseq_prefetch_queue pseq_channel)
mutate pseq_channel "$proof_dir/mutation.patch"

# with the phase left free, checked at the pins alone
if [ "${1:-}" = --without-hold ]; then
  prepare free_phase -D FREE_PHASE -D PINS_ONLY
  prove free_phase fail
else
  pair=(golden mutant)
  differ=(compare_on ready)
  prepare mutant
  prove proof pass
  prove reach pass
fi
exit $failed
