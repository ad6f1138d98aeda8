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
cycles later. The specification now gives the length of a run, and the testbench holds the same figure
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
     - Before (signoff-2, f172edb)
     - After (run s_mut1, b06e191)
   * - all
     - 30 of 30
     - 29 of 30
   * - control
     - 16 of 20
     - 19 of 20

The after count comes from the sign-off command's mutant check on the new RTL with the final
testbench of twelve runs (commit b06e191, ``--only mutants,bench,coverage``)::

    all      96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
    control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    survivor 0 (all): rtl/pseq_parallel.sv:220: u_core.u_parallel.slot_word is never reset
    survivor 91 (control): rtl/pseq_channel.sv:401: u_core.g_channel[7].u_channel.more is never reset

The draw follows the design, so the new RTL drew new mutants. A preview run on the new RTL with
the testbench of eleven runs (before the ``programs`` run) left one more survivor in the control
draw, ``rtl/pseq_parallel.sv:340``: 'start & ~running' stuck at 0 as the condition of the
``preload_slot`` reset. It leaves the loop table's read index where the last run left it, so a
program run a second time without a new load reads its table slots shifted. The ``programs`` run
runs kept programs again without reloading, and catches it.

Survivor 0 lets the loop table's words keep their values through a chip reset. No pin can show
it: a table slot is read only when its index is below the count of LOOP words of the last
program load, and every such slot is written by the reads that follow START, which reach the
table in order before the first program word reaches the queue. A slot's reset value therefore
never reaches the queue. It is recorded as equivalent on this reasoning, not on a proof.

Not checked: the equivalence of mutants 91 and 0 rests on the reasoning above, not on a proof.
