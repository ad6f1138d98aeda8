mutants-1: surviving control-logic mutants
==========================================

The mutant check of the sign-off run signoff-2 (commit f172edb, RTL frozen at a34388a) caught
every mutant of the general draw and 16 of the 20 drawn in control logic::

    all      100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
    control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The four survivors, as its ``mutants/mutants.csv`` gives them, and the answer to each:

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Mutant
     - Place and change
     - Answer
   * - 90
     - ``rtl/pseq_bist.sv:95``: 'wait_next == LEAD_CYCLES' inverted, in the logic of
       ``u_core.u_bist.state_next``
     - caught by the ``bist`` run, which now checks the length of a BIST run
   * - 91
     - ``rtl/pseq_channel.sv:401``: ``u_core.g_channel[7].u_channel.more`` is never reset
     - equivalent at the pins
   * - 98
     - ``rtl/pseq_channel.sv:437``: ``u_core.g_channel[5].u_channel.continue_pattern`` inverted as
       the condition of 'upcoming <= upcoming_plus;'
     - caught by the ``underrun`` run, which now stalls with every channel inside a pattern
   * - 107
     - ``rtl/pseq_channel.sv:157``: the value after 'compare_turn <= 1'b0;' inverted in
       'compare_turn <= 1'b1;', in the logic of ``u_core.g_channel[6].u_channel.compare_turn``
     - caught by the ``underrun`` run, which now compares the channels stall for stall

Mutant 90 leaves the BIST lead state after one cycle instead of two. The March sequence is
unchanged and the macros still see an idle cycle before ``A_BIST_EN`` rises, so BIST passes, and
only the run is one cycle shorter. The ``bist`` run now counts whole core cycles from the first
``clk`` edge after ``spi_cs_n`` rises to the initialization frame, once after LOAD_RESET and
once after each BIST_START that no late LOAD_RESET follows. BIST holds the load-port reset for
10,248 cycles (10 accesses at each of 1,024 addresses, with 2 lead, 1 open, 1 close and 4 trail
cycles), from one cycle later than LOAD_RESET starts its 32, so the BIST frame must come 10,217
cycles later. The specification gives the March sequence and the idle cycles around
``A_BIST_EN`` but not the length of a run, so the figure is held in the testbench
(``BIST_CYCLES``)::

    BENCH FAIL at 135090.5 ns: init frame 10255 cycles after BIST_START and 39 after LOAD_RESET

Mutant 91 lets the flag of channel 7 that says patterns remain keep its value through a chip
reset. No pin can show it. START loads the flag from the repeat count and the load-port reset
clears it, and every reader lies inside a run: the start and end of a pattern need
``stream_advance``, the channel's ``ready`` is used by the sequencer only while it runs and is
held low in the cycle after START, and the sequencer reads the flags for a LOOP only after the
cycle in which they settle after START. A stale value before the first START after a reset
therefore reaches no output. The proof did not decide it in its time, since the two designs can
differ inside from a reset until the next START. In the new RTL the flag is no longer a port of the channel, and its readers
there are the start and end of a pattern and ``ready``, so the same holds. It is recorded as
equivalent.

Mutant 98 steps the pattern position of channel 5 in every cycle without a shift load, instead
of at each load. With no stall both step once a vector and agree at every load, so only a stall
inside the channel's pattern shows it, and the ``underrun`` run had enabled channels 0 to 3
only. It now enables all eight, each inside its pattern whenever channel 2 runs dry. With the
mutant, channel 5 leaves its pattern at the wrong vector::

    BENCH FAIL at 79685.0 ns: pass_fail high with no failing compare

Mutant 107 makes the read arbitration flag of channel 6 toggle in every cycle without a read and
set after either read, instead of alternating between the drive and compare queues. The same
words are read, but when both queues want a new word in one cycle the order can differ, so the
word reaches the queue the stream waits for a cycle earlier or later. Only a starved stream shows
this, as a different vector slot at which it resumes. The ``underrun`` run now ends with each
channel alone, starved the same way: one word before START and one more at each of four stalls,
released after 0, 0, 1 and 1 cycles so that the words meet both phases of the vector and of the
flag. Every channel must stall in the same slots as channel 0. With the mutant, channel 6
resumes one slot early after its second stall. Releases after 0, 1, 2 and 3 cycles caught it for
some seeds only, because the flag's phase at the first stall depends on when START comes.

A single mutant was tried on the netlist in the check's ``mutants/mutated.v``, in which
``+signoff_mutant=N`` switches on mutant N (150 for none), with the testbench of this branch built
on it as ``mutants/bench0/build.log.cmd`` shows. Each of the three was caught in its run for
every seed tried, and no run failed without a mutant.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Draw
     - Before (signoff-2)
     - After
   * - all
     - 30 of 30
     - to be filled from the rerun
   * - control
     - 16 of 20
     - to be filled from the rerun

The after count is left open. The parallel sequencer, the channel and the core were changed after
this work, the draw follows the design, and the whole mutant check is to be run again on the new
RTL. On the old RTL, the sign-off's mutant check with this testbench, less the directed sequencer
cases of the ``descriptor`` run (which fail there by design), caught 30 of 30 and 19 of 20, with
mutant 91 the only survivor. That run is not the after count.

Not checked: the equivalence of mutant 91 rests on the reasoning above, not on a proof. The BIST
length of 10,248 cycles should be stated in the specification, where the testbench's figure can
be checked against it.
