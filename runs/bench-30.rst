bench-30: the testbench of release 3.0 at both grades
=====================================================

Release 3.0 runs release 2.2's testbench and model with release 2.2's patch folded in (commit
d111555), changed only where the faster clock or the new revision calls for it. Each level runs
the same twelve runs at its own period, ``pseq_chip`` from ``design.json`` (``clk`` 10 ns,
``ld_clk`` 9.71 ns) and ``pseq_chip_125`` from ``design_125.json`` (``clk`` 8 ns, ``ld_clk``
7.77 ns). The one case that the testbench cannot make, a write applied one cycle late because
the SPI synchronizer resolves at its second edge, is covered by a unit test of the core's SPI
side, and that test is shown failing on four faulty copies of the RTL.

Changes against release 2.2's copy
----------------------------------

Every changed or removed line of ``tb/`` and ``model/`` between d111555 and this record is listed
below, as ``git diff d111555 HEAD -- tb model`` gives them. Lines that were only added are
described after the table. No check was dropped, and no limit is looser at either period.

.. list-table::
   :header-rows: 1
   :widths: 22 30 36 12

   * - File, place
     - Change
     - Reason
     - Commit
   * - ``model/pseq_model.sv``, ``CHIP_REVISION`` and its comment
     - 0x00000202 becomes 0x00000300
     - REVISION reads release 3.0's value from the revision tie cells.
     - 7f983f3
   * - ``model/pseq_model_check.sv``, ``check_revision``
     - the three expected REVISION values become 0x00000300
     - The model's self-check follows the model.
     - 7f983f3
   * - ``model/pseq_model.sv``, ``pass_fail_pulse`` and its comment
     - takes ``after_options_write`` and uses ``hold_fail_before`` for a strobe ahead of the
       write
     - A compare strobed before the cycle that applies a RUN_OPTIONS write sees HOLD_FAIL as it
       was, which the Conflicts row of a HOLD_FAIL = 1 write requires.
     - 5b07a22
   * - ``tb/pseq_tb.sv``, ``EARLIEST_ARRIVAL`` (18 ns) and ``PASS_FAIL_LIMIT`` (50 ns)
     - become ``COMPARE_EARLIEST_NS`` (2 ns) and ``PASS_FAIL_LIMIT_CYCLES`` (5)
     - Both were 100 MHz figures. At 8 ns they gave a limit of 6.25 cycles and read a latency of
       3.75 cycles as 4.25.
     - 330e441
   * - ``tb/pseq_tb.sv``, ``check_pass_fail``, the latency, its limit and comment
     - the earliest arrival is two periods less 2 ns before the strobe, the limit five periods
     - The same check at either period.
     - 330e441
   * - ``tb/pseq_tb.sv``, ``check_pass_fail``, the call of ``pass_fail_pulse``
     - passes whether the strobe came after the cycle of the last RUN_OPTIONS write
     - The model call above.
     - 5b07a22
   * - ``tb/pseq_tests.svh``, ``FIGURE pass_fail_latency_cycles``
     - two decimals in place of one
     - 3.75 cycles at 8 ns would print as 3.8.
     - 330e441
   * - ``tb/pseq_tests.svh``, both reset-release sweeps of the first SPI frame
     - ``625.0 - 80.0 + k * period`` becomes ``625.0 + (k - 8) * period``
     - The 80 ns were eight periods at 10 ns. The sweep now steps across bit 15 at any period.
     - 330e441
   * - ``tb/pseq_tests.svh``, ``test=spi``, refused writes while running (comment, two
       ``add_random_entries``, two ``set_descriptor``, the CH_STATUS limit)
     - 40 patterns become 80
     - The run must outlast the SPI frames up to its STOP at 8 ns (below).
     - 96ee41b
   * - ``tb/pseq_tests.svh``, test mode's shift clock
     - ``5.0 * period`` becomes 50 ns
     - Shift runs at 20 MHz at both grades. Five periods of 8 ns would shift at 25 MHz.
     - 330e441
   * - ``tb/pseq_tests.svh``, ``test=resets_min``, the first release of ``rst_n``
     - ``board.rst_n = 1'b1`` becomes ``board.release_in_window()``
     - The release must fall 2 ns to 6 ns after a ``clk`` edge, which a fixed delay met only at
       10 ns.
     - 330e441
   * - ``tb/pseq_tests.svh``, ``test=resets_min``, the load-port reset's phase inside a burst
     - 0 to 9 ns becomes 0 to 0.9 ``ld_clk`` periods
     - The sweep covers the same share of a period at 7.77 ns.
     - 330e441
   * - ``tb/pseq_tests.svh``, ``test=bist``, the late LOAD_RESET (target, its deadline and the
       tolerance of the init frame)
     - 150 ns, 60 ns and 40 ns become 15, 6 and 4 periods
     - They were counts of core cycles written in nanoseconds at 10 ns.
     - 330e441
   * - ``tb/pseq_tests.svh``, ``write_between_edges`` and its comment
     - ``spi_cs_n`` rises 2.5 periods after the edge less the deselect delay, in place of 2 ns
       after it
     - At 8 ns the fixed 17 ns put the rise 1 ns after an edge. Half a period after an edge
       keeps the edge counts of a release clear of the crossing's sampling edge at any period.
     - 330e441

Added lines only. The board takes ``+ld_clk_ns`` and refuses a value more than 3% from the
``clk`` period, so that the ``chains`` run drives ``ld_clk`` at the period at which each grade
times it (763b4e2). The refused-writes case of ``test=spi`` fails plainly if the run has ended
before its STOP is written (96ee41b). The model keeps ``hold_fail_before``, the bench keeps the
edge that applies the last RUN_OPTIONS write, and ``test=fail_log`` gains the conflict cases
below (5b07a22).

The failure of test=spi at 8 ns
-------------------------------

Release 2.1's bench at 8 ns failed ``test=spi`` in run trial-8ns, reading STATUS as 0 where 1
was expected and finding no patterns left on either channel after a STOP in mid-run. The cause
was the bench, not the design. The run of the refused-writes case held 40 patterns, 2,440 vectors,
which last 48.8 us at 10 ns but 39.0 us at 8 ns. The twenty SPI frames up to its STOP take about
46 us at any ``clk`` period, because ``spi_sclk`` stays at 40 ns, so at 8 ns the run reached its
HALT before the STOP was written. STATUS.RUNNING then read 0 and the STOP found a stopped
sequencer. The run now holds 80 patterns (78 us at 8 ns) and the bench fails with its own message
if the run ends before the STOP.

New conflict cases
------------------

``test=fail_log`` applies START, a write of HOLD_FAIL = 0 and a write of HOLD_FAIL = 1 in cycle
*C* + 1, *C* + 2 and *C* + 3, where *C* begins at the failing mid strobe of a run's last vector,
and checks ``pass_fail`` cycle by cycle against the rows of the interface's Conflicts table
(*Vostok-PSEQ Interface*, section Conflicts). A write in *C* or earlier cannot be made at the
pins, because the sequencer still runs in *C* and refuses both START and RUN_OPTIONS. The cases
run in both levels' ``fail_log`` run, so at 10 ns and at 8 ns. Their failure on a scratch RTL
that resolves each conflict the other way is recorded with commit 5b07a22 and was not repeated
for this record.

Results at both grades
----------------------

Both levels were run from commit f4edf0d with ``signoff run signoff/pseq_chip.toml --only
lock,design,bench --out /var/cache/pseq/spi30/so100 -j 4`` and the same command for
``signoff/pseq_chip_125.toml``, one after the other. Both ended ``SIGNOFF PARTIAL``, as a run of
three checks does, with design 14 of 14 and bench 17 of 17 items passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pseq_chip`` (10 ns)
     - ``pseq_chip_125`` (8 ns)
   * - Runs passed
     - 12 of 12
     - 12 of 12
   * - Vectors, core cycles of the workload
     - 10,040, 20,080
     - 10,040, 20,080
   * - Core cycles per vector
     - 2.0
     - 2.0
   * - Underruns
     - 0
     - 0
   * - Capture gap (vectors)
     - 0
     - 0
   * - Compare to ``pass_fail`` latency (cycles, limit 5)
     - 3.80
     - 3.75
   * - ``ld_clk`` periods applied (ns)
     - 9.71, 10.0, 10.02
     - 7.77, 8.0, 8.016
   * - Simulation time of the twelve runs
     - 60 s
     - 74 s
   * - Bench check, with its build
     - 139 s
     - 142 s

Both levels note that the runs take longer than the 40 s that the bench should stay under
(``the runs took 74 s in all; over 40 s makes gatesim and mutants slow``). The latency is four
periods less the compare's 2 ns, counted from its earliest arrival, so 3.80 cycles at 10 ns and
3.75 cycles at 8 ns.

The lock check reported itself not applicable in both runs, because the checkout they ran from
has no lock beside it, so the locked limits were not compared in this record.

The late SPI synchronizer
-------------------------

The core applies an SPI write in cycle *W*, which begins at the third ``clk`` edge after
``spi_cs_n`` rises, or at the fourth if the synchronizer of the frame end resolves late
(*Vostok-PSEQ Interface*, section Hold fail). Counted in the RTL, the frame flop is cleared by
``spi_cs_n`` at once, its synchronizer's output falls at edge 2, ``reg_wr`` is high in the cycle
that begins at edge 3, the register holds its new value from edge 4, and a released
``pass_fail`` is low from edge 6. A late synchronizer moves each of these by one edge, to 4, 5
and 7. The testbench's synchronizers always resolve at the first edge and the bench cannot reach
inside the design, so it only ever sees the early counts.

``make spi-late`` runs the core's SPI side alone (``pseq_spi``, ``pseq_regs`` and
``pseq_fail_log``, with ``status_clk`` on ``clk``) from the RTL files of ``design.json``, in
which ``rtl/pseq_sync.sv`` is replaced by a stand-in of the same name and ports
(``tests/spi_late/pseq_sync.sv``). A stand-in instance named by the testbench passes every change
through one more flop, as a first stage that resolved to its old level would. The testbench
drives SPI frames at the unit's pins in mode 0 at 40 ns and runs eight blocks, at ``clk`` 10 ns
and 8 ns, with every synchronizer early, every synchronizer late, only the frame end late and
only ``write_idle`` late. Within a block ``spi_cs_n`` rises 0.5 ns, 9 ns or 18 ns after the last
rising edge of ``spi_sclk``, the range that the interface allows.

Each write is checked from the fall of ``spi_cs_n`` to 14 edges after its rise. ``reg_wr`` must
be high in cycle *W* alone (edge 3, or edge 4 with the frame end late), every register setting
must keep its old value up to *W* and take the new one from *W* + 1, a CONTROL command must give
its pulse in *W* + 1 and no other pulse may occur, and the register must read back over SPI. The
writes are PAD_VALUE, a descriptor field, BIST_CONTROL, FAIL_LOG_ADDR, a PAD_VALUE write refused
while running (ACCESS_ERROR read back), STOP, CLEAR_STATUS, a frame of 47 bits that must write
nothing, two frames at the shortest spacing of 200 ns, and HOLD_FAIL = 1, HOLD_FAIL = 0 and
START with a failing compare in each cycle from 1 to 8 after the rise and with none. For these
``pass_fail`` is checked in every cycle against the rows of the Conflicts table, with *W* taken
from the resolution. Every read must leave the settings alone and write nothing, and each block
ends by matching the count of register writes against the count of write frames.

All 504 cases pass (63 in each block) in 1.6 s. Compares in cycles *W* and later of a HOLD_FAIL
write cannot occur at the chip's pins, since the write is refused while the sequencer runs, but
the unit test makes them and they follow the table. The same testbench with the real
``rtl/pseq_sync.sv`` in place of the stand-in passes the blocks whose frame end resolves early
and fails the other four (``edge 3 after the rise: reg_wr 1, the write belongs to edge 4``), so
the stand-in's early resolution counts as the RTL does.

``make spi-late-fails`` runs the test on scratch copies of the RTL with one fault each and
requires a named case to fail. All four were caught:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - Change
     - First failure
   * - frame end before its synchronizer
     - ``frame_end`` from ``open_sync`` and the unsynchronized ``frame_open``
     - ``10ns_early/pad_value_cs0``, ``reg_wr`` at edge 1
   * - a read or short frame writes again
     - ``~write_idle`` dropped from ``write_take``
     - ``10ns_early/pad_value_cs0``, the read of 0x04 wrote a register
   * - ``write_idle`` through its synchronizer
     - ``~write_idle_sync`` in ``write_take``
     - ``10ns_write_idle_late/pad_value_cs0``, the write lost, with every early block passing
   * - held level survives START
     - ``~start`` dropped from ``held_fail``
     - ``10ns_early/start_held1_compare0``, ``pass_fail`` still high at edge 6

The third fault loses a write only when ``write_idle``'s synchronizer resolves late and no
``clk`` edge falls between the last rising edge of ``spi_sclk`` and the rise of ``spi_cs_n``, so
it fails 777 checks in the two ``write_idle_late`` blocks and none elsewhere. The unit runs were
made at commit b2963a2 with ``make spi-late spi-late-fails``.

Not checked
-----------

The lock was not compared. Coverage and mutants were not run with the bench in this record, and
no gate-level run was made. ``make ci-own-checks`` was not run as a whole, since it needs a
placed layout, and only its two new targets were run. The unit test's late resolution is a model
of a synchronizer that resolves one edge late, and it says nothing of a longer resolution time or
of a stage that resolves to a level it never had. The bench still exceeds its 40 s guideline at
both grades.
