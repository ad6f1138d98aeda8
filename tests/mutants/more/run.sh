#!/usr/bin/env bash
# mutant 92 (91 of release 2.1): channel 7's more never reset
source "$(dirname "$0")/../prove.sh"

units=(pseq_prefetch_queue pseq_channel)
mutate pseq_channel "$proof_dir/mutation.patch"

# ready compared from the reset and stream_advance left free, checked at the pins alone
if [ "${1:-}" = --without-hold ]; then
  prepare no_hold -D NO_HOLD
  prove no_hold fail
else
  pair=(golden mutant)
  differ=(more ready_first)
  prepare mutant
  prove proof pass
  prove reach pass
fi
exit $failed
