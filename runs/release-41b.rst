release-41b: release 4.1 from a clean checkout, with the spare-reach stage
==========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit 049dded with an empty
build folder, at the default 8 threads and four sign-off jobs a level, and exited 0 after 119
minutes. Every sign-off level passed, with the lock compared, and both dies' own checks passed
with their reports written. Both netlists and the standard die's routed DEF came out as those of
the figure runs (run signoff-41) byte for byte; the 2K die's routed DEF is that of run reach-41,
which differs from theirs by one inverter moved 29 um and its two nets routed again:

.. code-block:: text

   9cfac68058d5cb89ccb0ad9af3c193b4e6fe4607a0bdc66f46ce1a180b4cbf89  build/synth/pseq_chip.v
   3ca11278d36604acbd351ef30fcf40b800ff1110e00c1496cf9a39a3c8da9738  build/pnr/final.def
   8e5a406cb259627a8a8536cd542e7af704f0e717626ff9c865e668772961edb3  build/2k/synth/pseq_chip.v
   f2f08d44cc6e38980f33646f910b2f1cfb591d235fd411d056989f4970221dee  build/2k/pnr/final.def

.. code-block:: text

   step                      verdict   seconds
   die-layout-standard       passed        600
   die-layout-2k             passed        823
   die-level-pseq_chip_2k    passed       3060
   die-level-pseq_chip       passed       2335
   die-level-pseq_chip_125   passed       2392
   die-checks-2k             passed        740
   die-checks-standard       passed        882

.. code-block:: text

   SIGNOFF PASS pseq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pseq_chip_2k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pseq_chip_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   record       25 of 25 items passed                   (pseq_chip)
   record       24 of 24 items passed                   (pseq_chip_125)
   record       24 of 24 items passed                   (pseq_chip_2k)
   die 2k: 12 passed, 0 failed                          (own checks)
   die standard: 12 passed, 0 failed                    (own checks)
   spare cells: PASS                                    (2K die, worst 731.3 um against 750 um)

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``pseq_chip``
     - ``pseq_chip_125``
     - ``pseq_chip_2k``
   * - Setup, slow corner, ``func`` and ``bist``
     - +0.991 ns (goal +0.174)
     - +0.231 ns
     - +0.519 ns (goal +0.174)
   * - Hold, fast corner, every mode
     - +0.096 ns
     - +0.096 ns
     - +0.112 ns
   * - Core power, sustained workload
     - 10.53 mW (goal 11.0)
     - 12.80 mW (goal 13.75)
     - 10.74 mW (no goal)
   * - Cycles per vector, underruns, capture gap, compare pin to ``pass_fail`` pin
     - 2.0, 0, 0, 4.54 cycles
     - 2.0, 0, 0, 4.42 cycles
     - 2.0, 0, 0, 4.54 cycles
   * - IR drop at 1.25 times, VDD, workload and BIST run
     - 0.173%, 0.260%
     - 0.214%, 0.307%
     - 0.121%, 0.379%
   * - Current density at 1.25 times, worst share of the limit (bar 70%), workload and BIST run
     - 17.9%, 19.0%
     - 22.2%, 21.2%
     - 19.6%, 54.3%
   * - Shift port window at the slow corner (at most 1.5 ns)
     - 1.453 ns
     - 1.453 ns
     - 1.445 ns
   * - Mutants, all and control logic
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Bench, twelve runs
     - 68 s
     - 86 s
     - 105 s

Every figure but the bench times equals release-41's; the 2K die's wire length is 3,070,998 um.
The BIST netlist runs reported 255 and 347 timing-check violations at the slow corner at 8 and
10 ns on the standard die, none at the fast corner, and 120 at the slow and 1 at the fast corner
at 10 ns on the 2K die, all in the classes of ``make reports``, none open. The routed pictures in
the README are this run's (``make layout`` and ``make DIE=2k layout``); the standard die's is
the same file as release-41's.

A first clean release run of the same commit, from a clone outside the project's workspace, gave
SIGNOFF PASS at ``pseq_chip`` and ``pseq_chip_2k`` with 29 checks passed and ``lock`` not
applicable, since the sign-off command found no lock from that clone's folder, and the 2K die's own checks 12 of 12
on the same DEFs. It was stopped during the ``pseq_chip_125`` level, and this run replaced it.

CI (``.ci/run``) on a clean clone of commit 3e7d606, which adds documents and run records to
049dded, with an empty HOME: 13 passed, 0 failed in 9 minutes 38 seconds, the longest lane the
standard level's bench with coverage and mutants (577 s).

Not run: the kit's extra rule decks on either layout.
