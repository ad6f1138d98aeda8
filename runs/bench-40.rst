bench-40: the testbench at both dies
====================================

One testbench and model serve both dies. They take the buffer depth, ID and REVISION from the
defines of the level's design file (``PSEQ_BUFFER_ADDR_BITS``, ``PSEQ_ID_VALUE``,
``PSEQ_REVISION_MAJOR``, ``PSEQ_REVISION_MINOR``), which sign-off passes to the bench as to the
RTL, and fall back to the standard die's values in one place at the top of the model's package
where a define is not given. ``design.json`` and ``design_125.json`` give none, and
``design_2k.json`` gives 11 address bits, 0x5053324B and release 4.0. Every figure that follows
from the depth is derived there: 1,024 or 2,048 ring words, 128 or 256 blocks, the program
space, the pad limit (*Vostok-PSEQ Specification*, section Deeper buffers), the LOOP target
field from bit 32 and the words held from bit 16.

Each level runs twelve runs with the same names. The 2K level's ``bist`` run adds a plusarg that
plants a stuck bit (below). Cases that only 2,048-word buffers reach run only at that depth, so
that the standard die's runs stay as long as they were.

Changes against release 3.0
---------------------------

Every changed or removed line of ``tb/`` and ``model/`` against release 3.0, as ``git diff
de0bc64 -- tb model`` gives them, is listed below. No check was dropped. No limit is looser on
either die, and the one mask that changed on the standard die is wider.

.. list-table::
   :header-rows: 1
   :widths: 24 30 34 12

   * - File, place
     - Change
     - Reason
     - Commit
   * - ``model/pseq_model.sv``, ``RING_WORDS``, ``RING_BLOCKS``, ``PROGRAM_WORDS``
     - 1,024, 128 and 1,024 become 2 to the power of the address bits, an eighth of that, and the
       ring's words
     - The depth comes from the design file.
     - 65e359b
   * - ``model/pseq_model.sv``, ``MAX_PAD_COUNT``
     - 20,000 becomes (blocks - 1) x 168 - 1,336
     - The pad limit is derived as the specification derives it, 20,000 on the standard die and
       41,504 on the 2K die.
     - 65e359b
   * - ``model/pseq_model.sv``, ``CHIP_ID``, ``CHIP_REVISION`` and its comment
     - the constants 0x50534551 and 0x00000300 come from the defines
     - ID and REVISION are set per die.
     - 65e359b
   * - ``model/pseq_model.sv``, ``vector_t.address``, ``program_word``'s target and
       ``word[41:32]``
     - ten bits become the address width, the target placed from bit 32
     - The LOOP target is [42:32] on the 2K die. At ten bits a LOOP from word 1,599 to word
       1,200 was built and modelled as a LOOP to word 176 (*Vostok-PSEQ Design Review*, release
       4.0 finding R3).
     - 65e359b
   * - ``model/pseq_model.sv``, ``next_vector``, ``pc[9:0]`` and ``word[41:32]``
     - the address width
     - As above.
     - 65e359b
   * - ``model/pseq_model.sv``, ``read``, CH_STATUS ``[26:16]``
     - words held from bit 16, one bit wider than an address
     - Words held is [27:16] on the 2K die and reads 2,048 for a full ring.
     - 65e359b
   * - ``model/pseq_model_check.sv``, ``check_patterns``, words held ``[26:16]``
     - the same width as the model
     - The self-check follows the model.
     - 65e359b
   * - ``model/pseq_model_check.sv``, ``check_rules``, pads 20,001 and 20,000
     - the limit plus one and the limit
     - As above. ``check_die`` holds each die's limit to the interface's figure.
     - 65e359b
   * - ``model/pseq_model_check.sv``, ``check_revision``, three values 0x00000300
     - the release number from the major and minor numbers
     - As above. ``check_die`` holds each die's ID and REVISION to the interface's values.
     - 65e359b
   * - ``tb/pseq_tb.sv``, ``capture_word``
     - the target takes the address width, and the bit above it is set from the word's bits
     - The standard die must ignore bit 42 and the 2K die bit 43, which the interface gives as
       ignored. The bit is not drawn, so that the standard die's runs keep their random values.
     - 1051c34, b1bd221
   * - ``tb/pseq_tests.svh``, ``test=load_reset``, full ring, its comment and the care mask
       0x07FF0000
     - the mask becomes 0x0FFF0000
     - With 2,048 words the old mask cleared the value's only bit, so a chip reading 0 passed
       (finding R3). The standard die is now held to 0 in bit 27 as well.
     - 1051c34, ebfc51c
   * - ``tb/pseq_tests.svh``, ``BIST_CYCLES`` and the comment at its check
     - 10 x 1,024 + 8 becomes 10 x ring words + 8
     - The 2K die's BIST run takes 20,488 cycles.
     - 1051c34
   * - ``tb/pseq_tests.svh``, ``test=descriptor``, the refused pad of 20,001 and its comment
     - the limit plus one
     - START is refused above 41,504 on the 2K die.
     - 1051c34
   * - ``tb/pseq_tests.svh``, ``wrap_cases``, its comment, the LOOP target 1,022, the STATUS
       check's name and the words 1,022 and 1,023 of both expected lists
     - the last word but one and the last word of the program space
     - The program space is 2,048 words on the 2K die, so the case fills it and wraps from word
       2,047 there, with a LOOP to word 2,046 (findings R4 and U1).
     - 1051c34
   * - ``tb/pseq_tests.svh``, ``run_directed``, ``wait_run_end(1000)``
     - the limit becomes an argument that defaults to 1,000 cycles
     - The 1,601-word case plays 2,400 vectors.
     - f8913f1
   * - ``tb/pseq_tests.svh``, ``program_steps``, ``[41:32]``
     - the address width
     - The LOOP target as in the model.
     - 1051c34

Lines only added: the defines and their defaults, the 2K cases below, ``check_die`` and
``check_deep_fields`` in the model's self-check, the model's count of BIST runs and the stuck
bit that it expects, and the SRAM stand-in ``tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.sv``.
Outside ``tb/`` and ``model/``, ``signoff/pseq_chip_2k.toml`` names the stand-in as the 2048x64
macro's model and ``design_2k.json`` adds ``+stuck_sram=4,5,1717,33`` to the ``bist`` run.

Cases of the 2K die
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Case at depth 2,048
   * - ``chains``
     - Every channel shifts one pattern with *P* = 41,504 and *L* = 43,176, a block more than the
       ring, 84,681 vectors. The compare pointer runs the whole pad ahead of the drive pointer,
       so no block is freed before the compare pointer reaches word 1,976. The board owns all
       256 blocks from the initialization frame and must have sent all 2,048 words of every ring
       before the drive pointer sets off, and each CH_STATUS then reads 2,048 words held in
       mid-run. Each ring takes 2,056 words, so the write pointer, the compare pointer and the
       drive pointer all wrap, and 257 credits come back per channel.
   * - ``load_reset``
     - A ring written to 2,048 words, with a block beyond the credits dropped under LOAD_ERROR,
       reads 2,048 words held (0x08000000 in bits [27:16]) before START.
   * - ``descriptor``
     - START refused with DESC_ERROR at *P* = 41,505. A program of 2,049 words, whose last word
       is dropped under LOAD_ERROR, with a LOOP at word 0 to word 2,046 and SHIFTs at words
       2,046 and 2,047, wrapping from word 2,047 to 0. A 1,601-word program whose LOOP at word
       1,599 goes back to word 1,200 twice, with a SHIFT at word 1,300 and random vectors, so
       that a jump to word 176 shows at the pins.
   * - ``bist``
     - Every BIST run is checked for 20,488 cycles to its initialization frame. A fourth run,
       with no injection, has a bit stuck at 1 in word 1,717, bit 33, of channel 5's ring, and
       BIST_RESULT must read 0x103DF.
   * - ``spi``, ``resets_min``, ``reset_phase``
     - ID 0x5053324B and REVISION 0x00000400, in the first frame after reset and after writes.

The chip's injection self-test fails a macro at address 0 only, and the bench may not reach
inside the chip, so a fault above word 1,023 is planted by the SRAM stand-in (finding R2). It
has the function of the kit's behavioural model (a bit-masked write, a write-through read and
the BIST port taking every input while ``A_BIST_EN`` is high), and ``+stuck_sram=RUN,MACRO,
WORD,BIT`` holds one bit at 1 for the reads of the RUN-th BIST run in the macro of that BIST
index. The stand-in takes its index from its place in the core. The bench reads the same
plusarg and expects that macro's flag at 0 in that run. With the kit's model in place of the
stand-in the case fails, so a level that does not use the stand-in cannot pass it.

Each case was seen to fail once on a scratch copy of the 2K RTL (commit 47dcdfe of branch
``rtl-2k``) with one fault, and the whole 2K bench on release 3.0's RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Fault
     - Runs
     - First failure
   * - LOOP target at ten bits (``slot_target``, the loop table's word and the arrival target
       from ``[41:32]``)
     - ``descriptor``
     - the wrap case, vector 1 at word 2,046: ``drive pins feff, expected d6fb``. The 1,601-word
       case: ``VECTOR_COUNT read 00000bf1, expected 00000960``
   * - CH_STATUS words held at eleven bits
     - ``load_reset``, ``chains``
     - ``register 37 read 00000000, expected 08000000 (care 0fff0000)``, and register 0x23 the
       same in mid-run
   * - Pad limit left at 20,000
     - ``chains``, ``descriptor``
     - ``chains``: no vector after START. ``descriptor`` passes, since 41,505 is refused by
       either limit
   * - BIST's last address left at 1,023
     - ``bist``
     - ``init frame 10256 cycles after BIST_START``
   * - BIST address bit 10 tied to 0 at the 2048x64 macro
     - ``bist``
     - ``BIST_RESULT read 00010200, expected 000103ff``: the second visit of each word reads the
       first one's value, so every 2048x64 macro fails the run without injection
   * - Collar range check at ten bits
     - ``bist``
     - only the stuck-bit case: ``BIST_RESULT ... read 000103ff, expected 000103df``
   * - The kit's 2048x64 model in place of the stand-in
     - ``bist``
     - as above
   * - Release 3.0's RTL with the 2K defines
     - all twelve
     - seven runs fail (ID and REVISION in ``spi``, ``reset_phase`` and ``resets_min``, 1,024 words
       held in ``load_reset``, 10,256 BIST cycles, the 2,049-word program, the pad refused);
       ``workload``, ``formats``, ``underrun``, ``fail_log`` and ``programs`` pass

The first five faults and release 3.0's RTL were run with the bench at f8913f1, the other two at
d39e21f. The model's self-check (``pseq_model_check``, Verilator ``--binary``) passes at both
depths, and at depth 2,048 fails four checks on a scratch model with release 3.0's LOOP target,
words-held field and pad limit.

Results
-------

All three levels were run from commit b1bd221 with ``signoff run signoff/LEVEL.toml --only
lock,design,bench --out /var/cache/pseq/bench2k/DIR -j 4``, one after the other. Each ended
SIGNOFF PARTIAL with design 14 of 14 and bench 17 of 17 items passed. The lock reported itself
not applicable, as the checkout has no lock beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``pseq_chip`` (10 ns)
     - ``pseq_chip_125`` (8 ns)
     - ``pseq_chip_2k`` (10 ns)
   * - Runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Vectors, core cycles of the workload
     - 10,040, 20,080
     - 10,040, 20,080
     - 10,040, 20,080
   * - Core cycles per vector, underruns, capture gap
     - 2.0, 0, 0
     - 2.0, 0, 0
     - 2.0, 0, 0
   * - Compare to ``pass_fail`` latency (cycles, limit 5)
     - 3.80
     - 3.75
     - 3.80
   * - Simulation time of the twelve runs
     - 67 s
     - 78 s
     - 105 s
   * - Release 3.0's bench on the same machine
     - 65 s
     - 79 s
     - n/a
   * - Bench check, with its build
     - 135 s
     - 145 s
     - 160 s

On both standard levels every run ends at the simulated time that release 3.0's bench reaches
(for example ``workload`` at 305 us and 263 us, ``programs`` at 495 us and 486 us), so the runs
are the same and the differences in wall time are the machine's. The 2K level's runs take longer
in three places, and the others end where the standard die's do.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Standard die, 10 ns
     - 2K die
     - Added by
   * - ``chains``
     - 134 us, 2.0 s
     - 1,935 us, 29.6 s
     - the longest pad, 84,681 vectors
   * - ``bist``
     - 662 us, 8.7 s
     - 1,044 us, 17.2 s
     - BIST runs of 20,488 cycles and the fourth run with the stuck bit
   * - ``descriptor``
     - 667 us, 9.1 s
     - 873 us, 12.4 s
     - the 2,049-word wrap and the 1,601-word program

The note ``the runs took 105 s in all; over 40 s makes gatesim and mutants slow`` stands at the
2K level, against 67 s at the standard level. The longest pad cannot be shorter, since a pattern
that holds the compare pointer a whole pad ahead of the drive pointer lasts at least twice the
pad, 83,008 vectors, and the same pattern makes both pointers wrap with 1,673 vectors more.

Coverage and mutants at the 2K level
------------------------------------

``signoff run signoff/pseq_chip_2k.toml --only mutants,coverage --out
/var/cache/pseq/bench2k/mut -j 4`` from commit b1bd221 passed both checks in 13 and 4 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Result
     - Bar
   * - Lines covered
     - 1,244 of 1,258, 98.9%
     - 90%
   * - Branches covered
     - 533 of 540, 98.7%
     - 90%
   * - Mutants caught, whole draw
     - 27 of 30, 4 more proved equivalent
     - 26 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 14 of 20

The survivors are release 3.0's four with the same numbers: 27 (``data_valid`` stuck at 1 in
``slot_fill``), 28 (``repeat_sweep`` never reset), 32 (channel 5's ``compare_on`` inverted) and
92 (channel 7's ``more`` never reset). Their proofs in ``tests/mutants/`` now take the defines of
a design file, and ``make mutant-proofs`` runs them for ``design.json`` and ``design_2k.json``
(the 2K die's parallel sequencer is read with its 12-bit ``prog_addr``). All ten tasks pass on
each die, and ``make mutant-proofs-fails`` fails each of the five proofs on each die without its
hold, as it must.

Not checked
-----------

The lock was not compared. No gate-level run was made with the stand-in. The stand-in's
function was checked by the 2K level's twelve runs, which pass with it, and not against the
kit's model cycle for cycle. A stuck bit at 0, and faults in the vector SRAM, are not planted.
A pending credit count of 256 blocks, which needs a whole ring released while ``ld_clk``
stands, is not reached, as the ``load_reset`` run's held credits stop at 33 blocks.
