release-40: release 4.0 from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit 3ba8469 with an empty
build folder, at the default 8 threads and four sign-off jobs a level, and ended with exit 0
after 130 minutes. It laid out both dies side by side from the RTL, wrote their hand-off views,
ran the sign-off command at the three levels two at a time, then each die's own checks and
reports. The layouts came out as the frozen ones, byte for byte:

.. code-block:: text

   f4f391f86704322cb4f37a770e485d303220c64b98b27e3ba0bd4c810198e53c  build/synth/pseq_chip.v
   e503224ba29acb8aba6ab5838ee41532e6cfd9ea1e1e5e91678984d817b803f9  build/pnr/final.def
   306965bbfb6840772c486b2a0dd2b55b4e2101c9c07756d883edf112a451293d  build/2k/synth/pseq_chip.v
   3c48f5985dd51e32f4ef4eb9c1a0bfe225633181797b891521bdd47d8f2a2b8d  build/2k/pnr/final.def

The standard die's netlist and DEF are release 3.0's (run release-30), and the 2K die's are those
of its RTL freeze (run signoff-40).

.. code-block:: text

   step                      verdict   seconds
   die-layout-standard       passed        759
   die-layout-2k             passed       1079
   die-level-pseq_chip_2k    passed       3496
   die-level-pseq_chip       passed       2864
   die-level-pseq_chip_125   passed       2964
   die-checks-2k             passed        674
   die-checks-standard       passed       1225

.. code-block:: text

   SIGNOFF PASS pseq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pseq_chip_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pseq_chip_2k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s        (pseq_chip)
   PASS  record       24 of 24 items passed, 0 s        (pseq_chip_125)
   PASS  record       24 of 24 items passed, 0 s        (pseq_chip_2k)
   die standard: 12 passed, 0 failed                    (own checks)
   die 2k: 12 passed, 0 failed                          (own checks)

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``pseq_chip``
     - ``pseq_chip_125``
     - ``pseq_chip_2k``
   * - Setup, slow corner, ``func`` and ``bist``
     - +1.215 ns (goal +0.174)
     - +0.215 ns
     - +0.469 ns (goal +0.174)
   * - Hold, fast corner, every mode
     - +0.106 ns
     - +0.106 ns
     - +0.112 ns
   * - Core power, sustained workload
     - 10.33 mW (goal 11.0)
     - 12.55 mW (goal 13.75)
     - 10.76 mW (no goal)
   * - Cycles per vector, underruns, capture gap, compare to ``pass_fail``
     - 2.0, 0, 0, 3.80 cycles
     - 2.0, 0, 0, 3.75 cycles
     - 2.0, 0, 0, 3.80 cycles
   * - IR drop at 1.25 times, VDD, workload and BIST run
     - 0.097%, 0.206%
     - 0.120%, 0.235%
     - 0.125%, 0.380%
   * - Current density at 1.25 times, worst share of the limit (bar 70%), workload and BIST run
     - 13.4%, 19.5%
     - 16.8%, 21.8%
     - 13.2%, 57.1%
   * - Mutants, all and control logic
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Die, utilization (plan's count)
     - 10,504,081 um\ :sup:`2`, 51.8%
     - the same layout
     - 15,468,489 um\ :sup:`2`, 51.9%

Every figure equals run record30's (standard die) and signoff-40's (2K die). The BIST netlist runs
reported 318 and 440 timing-check violations at the slow corner at 8 and 10 ns on the standard die
and 45 at 10 ns on the 2K die, none at the fast corner, all classed by ``make reports``, none
judged. Every SDF entry was applied in every delay run.

Two earlier attempts did not run. In the first, ``make signoff`` ran no step, because its steps
were declared phony and make takes no pattern rule for a phony target (fixed in commit 37a87a4).
In the second, the 2K die's synthesis gave 23,117 cells against the frozen 23,100: the standard
die's make exported ``SPEED_GRADE=125`` to the 2K die's, which then synthesized against the 125 MHz
constraints. It was stopped during the layouts, and the 2K die's grade is now fixed at 100 MHz
(commit 3ba8469). The same leak had reached CI's 2K flow, whose checks passed at either grade.

make gave the second slot to the 125 MHz level once both layouts were done, so the 2K level, the
longest, started only when the 100 MHz level ended. A later commit makes the 125 MHz level wait for
the 2K level; it was not run in a release.

CI (``.ci/run``) on a clean clone of 3ba8469 with an empty HOME, beside the release run: 13
passed, 0 failed in 11 minutes 49 seconds, the longest lane the standard level's bench with
coverage and mutants (708 s).

Not checked here: the kit's extra rule decks, outside the release bars (run record30 for the
standard die, run signoff-40 for the 2K die).
