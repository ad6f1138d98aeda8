release-41: release 4.1 from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit 182d417 with an empty
build folder, at the default 8 threads and four sign-off jobs a level, and exited 1 after 139
minutes. Every sign-off level passed and the standard die's own checks passed. The 2K die's
spare-cell report failed, so its own checks step failed and skipped its reports. The layouts came
out as those of the figure runs (run signoff-41), byte for byte:

.. code-block:: text

   9cfac68058d5cb89ccb0ad9af3c193b4e6fe4607a0bdc66f46ce1a180b4cbf89  build/synth/pseq_chip.v
   3ca11278d36604acbd351ef30fcf40b800ff1110e00c1496cf9a39a3c8da9738  build/pnr/final.def
   8e5a406cb259627a8a8536cd542e7af704f0e717626ff9c865e668772961edb3  build/2k/synth/pseq_chip.v
   a959bee09673e3190b4c5e69d3e390dc1ad0232d56600f8cc9f69eda35a4c7f3  build/2k/pnr/final.def

.. code-block:: text

   step                      verdict   seconds
   die-layout-standard       passed        909
   die-layout-2k             passed       1154
   die-level-pseq_chip_2k    passed       3557
   die-level-pseq_chip       passed       2553
   die-level-pseq_chip_125   passed       2594
   die-checks-2k             FAILED        619
   die-checks-standard       passed       1021

.. code-block:: text

   SIGNOFF PASS pseq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pseq_chip_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pseq_chip_2k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s        (pseq_chip)
   PASS  record       24 of 24 items passed, 0 s        (pseq_chip_125)
   PASS  record       24 of 24 items passed, 0 s        (pseq_chip_2k)
   die standard: 12 passed, 0 failed                    (own checks)
   die 2k: 11 passed, 1 failed                          (own checks)
   MISS 1 logic cells are over 750.0 um from a spare of some kind, the worst rebuffer9287 at
     (659.5, 3487.0), 760.6 um from the nearest a21oi_2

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
   * - Mutants, all and control logic
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Bench, twelve runs
     - 70 s
     - 93 s
     - 120 s

The 2K die's IR and current-density reports were made after the run on its build by ``make -k
DIE=2k reports``, which stopped only at the spare-cell report. The BIST netlist runs reported 255
and 347 timing-check violations at the slow corner at 8 and 10 ns on the standard die, none at the
fast corner, and 120 at the slow and 1 at the fast corner at 10 ns on the 2K die, all in the
classes of ``make reports``, none open.

The failing cell is a repair buffer by the north-west pads of the 2K die, 760.6 um of wire from
its nearest a21oi_2 spare and 751 to 757 um from the nearest inv_2, buf_4 and sdfrbpq_1, against
the 2K die's 750 um (release 4.0's layout: worst 731 um). One setting was tried: spare_regs_1 80 um
further north, which from this layout's cell positions left the corner near 680 um. A clean
``make DIE=2k signoff SIGNOFF_FLAGS=--release`` of that setting passed the spare-cell report
(worst 729.6 um, a load buffer by the north pads), but sign-off's clocks check failed the shift
port window, with vector flops 1.524 ns before the mean against 1.5 ns (1.445 ns on this
layout). The run was stopped there and the setting was not kept, so the miss stands in
``signoff/pending``.

CI (``.ci/run``) on a clean clone with an empty HOME, beside the release run: on commit 2d53749,
12 passed and 1 failed, the gating proof of the parallel sequencer running out of its 240 s
budget under the load. With the budget at 900 s (commit 9a6ef06) 13 passed, 0 failed in 11
minutes 20 seconds, the longest lane the standard level's bench with coverage and mutants
(679 s), and the proof ended in 86 s.

Not run: the kit's extra rule decks on either layout.
