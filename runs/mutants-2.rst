mutants-2: release 2.1's testbench against the surviving mutants
================================================================

Release 2.1 opened the testbench and model for the REVISION register and for tests that answer
surviving mutants. The diff of ``tb/`` and ``model/`` against release 2.0 (commit 1cbbf1a) is
three files, 113 lines added and 6 removed (``git diff --stat 1cbbf1a -- tb model``). It holds
only:

* REVISION's checks. ``test=spi`` reads it in the first frame around the reset release, checks
  all 32 bits (0x00000201), writes zeros, ones and its inverse and reads it back each time, and
  checks that RUN_OPTIONS and 0x14 are not reached. ``test=resets_min`` reads it in the first
  frame after reset. The model knows the register. Seen failing on copies of the register
  block with the minor number 2, with bit 16 set, and with writes to 0x13 reaching RUN_OPTIONS.
* The unmapped address of the SPI test, 0x14 in place of 0x13.
* The tests below, each with its mutant, and the load-reset run's watchdog (300 to 450 us) for
  the longer run.

No run was added: the sign-off command takes at most twelve and there are twelve. The runs take
52 to 65 s together on this machine, against about 46 s in release 2.0 and the 40 s guideline.

Release 2.0's survivors
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Mutant (release 2.0's number)
     - Answer
     - How it shows
   * - 9, bit 5 of a pending credit count inverted
     - ``test=load_reset``, case held credits
     - Channel 5 plays 33 blocks with ``ld_clk`` stopped, so a count passes 32; with the mutant
       the channel returns 61 credits, not 33
   * - 33, the word gate of the parallel sequencer's slot 7 inverted
     - ``test=descriptor``, case eight LOOP words taken
     - A stale word is played after the eighth jump (vector 11 drives 2dfb, not 6dfb)
   * - 30, ``repeat_sweep`` never reset
     - proof
     - The register is loaded at every edge where ``repeat_index`` is 0, the first edge in or
       after reset among them, and feeds only ``repeat_max``, which loads at index 7. The
       equivalence checker proved the mutated sequencer equal to the original from a one-cycle
       reset with unreset registers free (6 s), and showed a copy with ``vector_count`` left
       unreset failing in the same set-up.
   * - 91, a channel's ``more`` never reset
     - proof
     - ``more`` is written by every START and load-port reset, and before that it reaches only
       the channel's ``ready``, which the parallel sequencer reads only while running. Two
       checker runs (the channel with ``ready`` hidden until the first START or load-port
       reset, and the parallel sequencer's independence of ``ready`` before the first START)
       passed, and the same runs without those holds failed. Both take the reset release as
       synchronous, as the reset synchronizer gives it, and leave glitches unchecked.
   * - 29, ``data_valid`` stuck at 1 in ``slot_fill``
     - proof under the interface's timing
     - The mutant differs only if a START is taken while the loop table's preload reads are in
       flight, which needs a run to end within about 11 cycles of its START and a new START
       within 3 cycles after. SPI frames put START and STOP at least about 200 core cycles
       apart. A property proof (PDR) holds ``data_preload`` to ``data_valid`` under that
       spacing, and fails at step 21 without it, which is why sign-off's own proof cannot
       settle it. A stop on fail needs a played vector, which comes only after the preloads.

The test of mutant 9 stops ``ld_clk`` for about 113 us, which the interface does not allow the
FPGA to do. With ``ld_clk`` running a count cannot come near 32, so the mutant is unreachable
inside the interface, and the test exercises the count's width outside it. The evidence runs of
the three proofs were made in a scratch folder and are not part of the repository.

Release 2.1's draw
------------------

The RTL split of the gated registers changed the draw. On commit ec8f606 the mutants check
caught 26 of 30 (4 more proved equivalent) and 19 of 20. Release 2.0's mutants 9 and 33 are no
longer drawn. The survivors were 29, 30 and 91 above (now numbered 27, 28 and 91) and two new
ones in the channels, which were answered:

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Mutant (release 2.1's number)
     - Answer
     - How it shows
   * - 33, channel 0's ``in_pattern`` set at START
     - ``test=underrun``, stall-symmetry part
     - Each channel now has no word in its ring when START is taken, and the first vector must
       wait 50 cycles for it. With the mutant channel 0 is ready at once and a vector plays
       before any of its words arrived, and 67 compares fail.
   * - 32, channel 5's ``compare_on`` inverted at its readers
     - proof
     - The readers see the register inverted, so between loads the value flips at every edge.
       A vector phase is two cycles and loads come only in the first, so from the start of a
       pattern the readers see the right value at every load, and outside a pattern nothing
       reads it. The channel's ready flag differs only in the first cycle of a phase, which the
       parallel sequencer does not sample. A property proof on the channel with its memory's
       data free holds both facts, covers reach both cases, and with the phase left free it
       fails at step 7. That ready is sampled only in the second cycle was read from the RTL.

With these, on commit 9c37026 the check caught 27 of 30 (4 proved equivalent, survivors 27, 28
and 32, each with the proof above) and 19 of 20 (survivor 91, proof above). The evidence runs of
the proofs for 32 are in the same scratch folder as the others and are not committed.
