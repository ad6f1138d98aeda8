#!/usr/bin/env bash
# the parallel sequencer reads the channels' ready flags only in the second cycle of a vector
# phase and only after the first START; the proofs of mutants 33 and 92 rest on this
source "$(dirname "$0")/../prove.sh"

units=(pseq_parallel)

# the flags read in the first cycle instead, checked at the pins alone
if [ "${1:-}" = --without-hold ]; then
  prepare phase_turned -D PHASE_TURNED -D PINS_ONLY
  prove phase_turned fail
else
  pair=(golden blind)
  prepare blind
  prove proof pass
  prove reach pass
fi
exit $failed
