faults-41: six faults at the pins and registers, before and after the mends
===========================================================================

Six faults of the RTL that both dies share were shown with legal input at the pins, each against
a sentence of *Vostok-PSEQ Interface* or *Vostok-PSEQ Specification* (design review B1 to B6).
Each got a check in an existing run of the testbench, written from the documents, and each check
was run on release 4.0's RTL (commit ab19b44) before the mend and on the mended RTL after it, at
all three levels, in Verilator through the sign-off command's bench check and in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 8 16 40 36

   * - Case
     - Run
     - Release 4.0's RTL
     - Mended RTL
   * - B1
     - ``spi``
     - 9 of 12 writes on a running ``spi_sclk`` lost at 100 MHz and on the 2K die, 2 of 12 at
       125 MHz, for example ``DRIVE_FORMAT_PAR read 00009c52, written 000099dd``
     - every write applied
   * - B2
     - ``resets_min``
     - 3 of 7 frames across a chip reset lost, for example ``PAD_VALUE, frame clocked to bit
       47, spi_cs_n rising 1.2 us later read 00000000, expected 00000030``
     - every write applied
   * - B3
     - ``underrun``
     - ``49 slots stalled, the first at slot 21`` and ``UNDERRUN_COUNT read 00000031``; in the
       second case ``run did not end within 602 cycles``
     - no stall, UNDERRUN_COUNT 0, the words played in order
   * - B4
     - ``bist``
     - ``BIST_CONTROL after a write while BIST runs read 00000018, expected 00000003``, and
       ACCESS_ERROR 0
     - refused, ACCESS_ERROR 1
   * - B5
     - ``underrun``
     - ``UNDERRUN_COUNT after CLEAR_STATUS read 00000000, expected 0000001d``
     - count kept
   * - B6
     - ``fail_log``
     - ``STATUS after 512 failing vectors read 00000300, expected 00000100``
     - FAIL_LOG_FULL 0 at 512, 1 at 513

The bench check ended ``FAIL bench 12 of 17 items passed`` at each level on release 4.0's RTL and
``PASS bench 17 of 17`` on the mended RTL (commit a139040) at ``pseq_chip`` and ``pseq_chip_125``
(the 2K level in run signoff-41). The reference model already followed the documents in all six
cases and was not changed. The simulator's synchronizers resolve at a fixed edge, so the ``spi``
run reaches the lost-write window of 22 to 24 ns after the rise of ``spi_cs_n`` but not the one of
32 to 36 ns, and the ``resets_min`` run fails only where ``spi_cs_n`` rises after edge 2 of the
release. The unit test of the SPI unit covers the rest.

SPI unit test. ``make spi-late`` drives the SPI unit with a synchronizer stand-in that resolves at
the first edge or one edge later, and now also sweeps a free-running ``spi_sclk`` over every
phase from 0 to 40 ns after the rise of ``spi_cs_n`` and frames that end 1 to 200 cycles after a
core reset release, with the reverse cases (a rise in reset, a release alone).

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases failed of 3,330
   * - Release 4.0
     - 2,544 (free-running clock 156 of 240, reset cases 2,382)
   * - Frame gate alone
     - 2,382
   * - Arming removed alone
     - 162
   * - Both (release 4.1)
     - 0

``make spi-late-fails`` catches all five planted faults, two of them new (the gate's enable tied
high, the old arming restored).

Checks adapted to the mends, each still seen failing on its bad input:

- Gating proof. Each fix of behaviour in a gated unit is a patch in ``tests/gating/fixes`` that
  ``make gating-reference`` applies to release 1.1's copy, so that the proof still compares the
  gating alone. Once CLEAR_STATUS stopped clearing the underrun count, the parallel sequencer's
  proof gave no answer in 900 s, as did release 1.1's RTL with ``clear_status`` held at 0, so it
  had leaned on that clear. The wrapper now also compares the count's two all-ones flags with
  the AND of each half of release 1.1's count, and the proof ends in 55 s at four threads alone.
  At two threads beside two layouts, and in a CI run beside the release run, it ran out of its
  240 s budget (no answer, so a failure), and rerun beside the release it ended in 86 s. Each
  proof's budget is now 900 s.
- Mutant proofs. The tops connect ``ready_first``, the ``more`` mutation is redone for the new
  lines, and each proof still fails without its hold. The draws at ``pseq_chip`` and
  ``pseq_chip_2k`` leave the same four survivors, with channel 5's ``compare_on`` numbered 33
  where it was 32.
- The order test's bench ties ``ch_ready_first`` high, as it does ``ch_ready``.

The pass_fail figure of the bench is now pin to pin: the ``clk`` edge at which the flop changes
plus the status pin's 7.4 ns (100 MHz) or 5.4 ns (125 MHz) of the Interface's Timing table.

.. list-table::
   :header-rows: 1

   * - Level
     - To the flop's edge (release 4.0)
     - Pin to pin (release 4.1)
   * - ``pseq_chip``
     - 3.80 cycles
     - 4.54 cycles
   * - ``pseq_chip_125``
     - 3.75 cycles
     - 4.42 cycles
   * - ``pseq_chip_2k``
     - 3.80 cycles
     - 4.54 cycles

The new checks add about 250 us of simulated time a level, about 3.5 s of bench time at 100 MHz.
With them, CI's mutants check at ``pseq_chip`` leaves the same four survivors (27, 28, 33 and 92),
each with its committed proof, and coverage passes. Not checked: the SPI cases with real
synchronizer timing beyond the unit test's two resolutions.
