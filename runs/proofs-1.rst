proofs-1: the proofs of release 2.1's surviving mutants, committed
===================================================================

Release 2.1's mutants check left four survivors, which run mutants-2 answered with proofs made
in a scratch folder and never committed. The sign-off command's mutants report of run
release-21 gives them as::

    survivor 27 (all): rtl/pseq_parallel.sv:239: u_core.u_parallel.data_valid stuck at 1 in 'data_valid & data_preload', in the logic of u_core.u_parallel.slot_fill
    survivor 28 (all): rtl/pseq_parallel.sv:323: u_core.u_parallel.repeat_sweep is never reset
    survivor 32 (all): rtl/pseq_channel.sv:483: u_core.g_channel[5].u_channel.compare_on inverted
    survivor 91 (control): rtl/pseq_channel.sv:483: u_core.g_channel[7].u_channel.more is never reset

The scratch folder still held the property set-ups of 27 and 32 and the equivalence jobs of 28
and 91, which had run on synthesized units. Each proof is now a folder under ``tests/mutants``
with the mutation as a patch against ``rtl/``, taken from the mutated netlist of that check
(a lost reset is the flip-flop without its reset, an inverted register is inverted at every
reader). The proofs read the RTL and need neither synthesis nor the equivalence checker.

Each mutated unit sits beside the original with the same inputs, its macro a box with shared
read data and compared pins, its clock gates moved to enables, and the reset passed through the
chip's synchronizer. Every register of the original is asserted equal to its copy, except the
mutated one and what it feeds, whose relation the proof states. Mutant 27 is a property of the
mutant alone under the START spacing. The step of mutant 32's proof that was read from the RTL,
that the parallel sequencer samples ``ready`` only in the second cycle of a vector phase, is
now the proof ``ready_sampling``, which also covers mutant 91's need that it ignores ``ready``
before the first START.

Results
-------

Times are each run script alone, from reading the RTL to its last task, on commit 7ebb70f in a
clean clone, with other work running on the machine.

.. list-table::
   :header-rows: 1
   :widths: 10 36 20 8 26

   * - Mutant
     - Property
     - Result
     - Time
     - Without the hold
   * - 27
     - The mutant's ``slot_fill`` equals ``data_valid & data_preload`` in every state it
       reaches under the START spacing
     - proved, PDR converged at frame 14; covers reached at steps 10, 15 and 38
     - 8.0 s
     - START spacing dropped: fails at step 12 (1.7 s)
   * - 28
     - The mutant's parallel sequencer equals the original at every output and macro pin, and
       ``repeat_sweep`` from the first edge after the reset
     - proved by induction, 70 registers paired
     - 10.0 s
     - ``vector_count`` not reset either: ``cur_vector`` differs at step 2 (1.7 s)
   * - 32
     - Channel 5 equals the original at every output and macro pin, and at ``ready`` in the
       second cycle of a phase; inside a pattern ``compare_on`` is right in the second cycle
       and inverted in the first
     - proved by induction, 60 registers paired
     - 3.5 s
     - vector phase free: ``ready`` differs in a second cycle at step 7 (1.7 s)
   * - 91
     - Channel 7 equals the original at every output and macro pin, and at ``ready`` and
       ``more`` from the first START or load-port reset, with no vector advanced before the
       first START
     - proved by induction, 60 registers paired
     - 3.4 s
     - ``ready`` compared from the reset, ``stream_advance`` free: ``ready`` differs at step 5
       (1.7 s)
   * - 32, 91
     - The parallel sequencer ignores ``ch_ready`` in the first cycle of a phase and before the
       first START, and raises no ``stream_advance`` before the first START
     - proved by induction, 71 registers paired
     - 10.5 s
     - ``ch_ready`` hidden in the second cycle instead: ``stream_advance`` differs at step 11
       (3.0 s)

``make mutant-proofs`` and ``make mutant-proofs-fails`` run the five folders at four jobs::

    ready_sampling proof: PASS in 8.4 s
    ready_sampling reach: PASS in 0.9 s
    slot_fill free_start: FAIL in 1.2 s as it must, at step 12: assert (mutant.slot_fill == (mutant.data_valid & mutant.data_preload));
    repeat_sweep vector_count: FAIL in 1.2 s as it must, at step 2: assert (golden.cur_vector == mutant.cur_vector);

They took 13.8 s and 4.9 s, 18.7 s together (35.4 s and 9.8 s in sequence), so both joined the
project's own checks in CI. A second run gave the same results at the same steps.

Against run mutants-2, mutant 27's property now holds on the mutant itself rather than on the
original, a step is one core cycle rather than one clock edge, and the reset passes through the
synchronizer. Mutant 91 takes one channel proof and ``ready_sampling`` in place of the two
checker runs. As a check of the set-up, copies of the parallel sequencer with the sweep gate's
comparison turned round or slot 7's word gate inverted were not proved.

Not checked
-----------

* Glitches, and enables that settle after the clock edge, since the clock gates are enables in
  the model. Timing sign-off covers the latter.
* The reset's release is taken at a clock edge, as the core's synchronizer gives it, and the
  vector phase as ``pseq_clkrst`` gives it.
* The START spacing is the interface's, taken as 16 cycles on either side.
* That the channels' ready flags reach only the parallel sequencer, and that both take the same
  ``start``, is read from ``pseq_core``. The proofs take one unit at a time.
* ``test_mode`` at 1 and the macros' contents, which are boxes.
