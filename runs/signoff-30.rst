signoff-30: the first whole sign-off at both grades, and RTL freeze
===================================================================

The sign-off command ran whole, with the release bars, at both levels side by side on route-10's
layout (commit 79f7dfc for the layout, the testbench of e0cda83): ``signoff run
signoff/pseq_chip.toml --release`` and the same for ``signoff/pseq_chip_125.toml``, four jobs each,
about 41 minutes. Both ended SIGNOFF FAIL with 29 checks passed and only ``record`` open, because
``runs/signoff.csv`` still held release 2.1's figures and had no row for ``pseq_chip_125``. This is
release 3.0's first full pass at 125 MHz, and the RTL is frozen at it: ``rtl/`` as of commit
d56cc47. Later RTL changes need a reason from a report and a new run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off's)
     - ``pseq_chip``, 100 MHz
     - ``pseq_chip_125``, 125 MHz
   * - Setup slack, slow corner (``func`` and ``bist``)
     - +1.215 ns (goal at least +0.174)
     - +0.215 ns
   * - Hold slack, fast corner, every mode
     - +0.106 ns (goal at least +0.045)
     - +0.106 ns (goal at least +0.045)
   * - Core power at the sustained workload
     - 10.33 mW (goal at most 11.0)
     - 12.55 mW (goal at most 13.75)
   * - Whole chip, pads included
     - 38.55 mW
     - 45.24 mW
   * - IR drop, VDD and VSS, at 1.25 times the workload
     - 0.078%, 0.060%
     - 0.096%, 0.074%
   * - Port registers' window, ``shift`` (at most 1.5 ns)
     - 1.379 ns
     - 1.379 ns
   * - Vector clock's window, ``func`` (at most 0.6 and 0.5 ns)
     - 0.445 ns
     - 0.445 ns
   * - Compare to ``pass_fail``, core cycles (at most 5)
     - 3.80
     - 3.75
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.7%, 98.5%
     - 98.7%, 98.5%

Cycles per vector are 2.0 with no underrun and no capture gap at both grades. DRC (with density)
and LVS are clean, gate-level simulation passes on both netlists, and both equivalence checks
pass. The worst setup path at 125 MHz is a lock-up latch's half-cycle path into
``u_vector_io.cmp_mid[2]`` at ``SCD`` (+0.215 ns), and at 100 MHz the same path has +1.215 ns.

The four surviving mutants are those of release 2.1 (27, 28 and 32, and channel 7's ``more``, now
92), whose proofs ``make mutant-proofs`` runs.

.. code-block:: text

   FAIL  record       19 of 25 items passed, 0 s
           fail core_power_mw: 10.328, recorded as 10.723 (within 0.214)
           fail setup_slack_ns: 1.215, recorded as 0.46607 (within 0.2)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pseq_chip_125: run once with --record,
           and commit it

Not checked here: the project's own checks, which ran on the same layout apart from the
sign-off command (floorplan, TopMetal2 spacing, scan shift and BIST simulations passed), and the
kit's extra rule decks, which the release bars leave out.
