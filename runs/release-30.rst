release-30: release 3.0 from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit de0bc64 with an empty
build folder, at the default 8 threads and four sign-off jobs a level, and ended with exit 0
after 74 minutes. It laid out the chip from the RTL at 125 MHz, wrote the hand-off views (47 of
47 hand-off checks), ran the sign-off command at both levels side by side, then the project's
own checks and the reports. The routed DEF is the figure run's (record30), byte for byte (sha256
e503224ba29a...).

.. code-block:: text

   SIGNOFF PASS pseq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pseq_chip_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s        (pseq_chip)
   PASS  record       24 of 24 items passed, 0 s        (pseq_chip_125)
   12 passed, 0 failed                                  (own checks)

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``pseq_chip``, 100 MHz
     - ``pseq_chip_125``, 125 MHz
   * - Setup, slow corner, ``func`` and ``bist``
     - +1.215 ns (goal +0.174)
     - +0.215 ns
   * - ``busy`` and ``pass_fail`` at their pins after the ``clk`` pin's edge
     - 4.72 ns (+2.38 ns)
     - 4.72 ns (+0.38 ns against 5.1)
   * - Hold, fast corner, every mode
     - +0.106 ns (goal +0.045)
     - +0.106 ns (goal +0.045)
   * - Core power, sustained workload
     - 10.33 mW (goal 11.0)
     - 12.55 mW (goal 13.75)
   * - Cycles per vector, underruns, capture gap, compare to ``pass_fail``
     - 2.0, 0, 0, 3.80 cycles
     - 2.0, 0, 0, 3.75 cycles
   * - IR drop at 1.25 times, VDD, workload and BIST run
     - 0.097%, 0.206%
     - 0.120%, 0.235%
   * - Current density at 1.25 times, worst share of the 70% bar
     - 13.4% and 19.5%
     - 16.8% and 21.8%
   * - DRC with density, LVS
     - 0 markers, match
     - 0 markers, match
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The own checks were the floorplan with release 2.2's 81 pads and die, TopMetal2 spacing, the
current density of both grades' workload and BIST runs, scan shift through all 16 chains at both
corners, BIST of the ten macros with faults planted at both corners at 8 and 10 ns, the two
benches rejecting their bad inputs, the pin-frame check at both grades (drive pins +1.194 ns at
the slow corner and +1.353 ns hold at the fast, against the ``clk`` pin's edges) and its
rejection of windows 3 ns tighter, the four-state reset check and the spare-cell report (437
spares in 23 clusters free, REVISION 0x0300). The BIST runs' 318 and 439 timing-check
violations at the slow corner (8 and 10 ns) all fall in the classes of ``make reports``.

CI (``.ci/run``, a clean clone with an empty HOME) passed 6 of 6 on f873df1 in 13 minutes at
8 threads, beside this run. On 9630ed1 it had failed in its own checks because the gating proof's
wrapper left the units' new ``status_clk`` input free (fixed in d6fb235, before de0bc64), and on
de0bc64 because two mutant proofs of the parallel sequencer did the same (fixed in f873df1, in
``tests/mutants`` only, which ``make signoff`` does not run).

Not run here: the kit's extra rule decks, which the release bars leave out and which passed on
the same layout in run record30.
