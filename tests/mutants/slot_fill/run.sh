#!/usr/bin/env bash
# mutant 27 of release 2.1: data_valid stuck at 1 in the parallel sequencer's slot_fill
source "$(dirname "$0")/../prove.sh"

mutate pseq_parallel "$proof_dir/mutation.patch"

# the START spacing dropped
if [ "${1:-}" = --without-hold ]; then
  prepare free_start -D FREE_START
  prove free_start fail
else
  prepare held
  prove proof pass
  prove reach pass
fi
exit $failed
