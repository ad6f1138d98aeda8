===========================
Vostok-PSEQ Release Notes
===========================

Release 4.1
===========

Release 4.1 mends six faults that both dies shared, at the SPI port, in the stream and in three
register rules, and lays out both dies again from the mended RTL. The standard die reads REVISION
0x00000301 and the 2K die 0x00000401. Pins, package, pad cells, pad order, pad positions, dies,
modes and board timing are those of releases 3.0 and 4.0. The run record ``release-41b`` gives
the release run from a clean checkout, SIGNOFF PASS at all three levels with both dies' own
checks passing; ``faults-41`` the testbench cases of the faults before and after the mends;
``power-41`` the clock-tree change that brought the standard die's workload power back under its
target; ``reach-41`` the spare-reach stage that brought the 2K die's farthest logic cell within
its spare distance; and ``signoff-41`` the figure runs that renewed ``runs/signoff.csv``.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - The faults, their failing cases, fixes and covering tests
     - *Vostok-PSEQ Design Review*, section Release 4.1
   * - What changes for the board
     - *Vostok-PSEQ Integration Notes*, section Release 4.1
   * - SPI frame gate and write flag, channel readiness
     - *Vostok-PSEQ Specification*, sections Timing budgets (SPI), Stream and capture insertion,
       Stall and underrun
   * - RTL
     - ``rtl/pseq_clkrst.sv``, ``rtl/pseq_spi.sv``, ``rtl/pseq_channel.sv``,
       ``rtl/pseq_parallel.sv``, ``rtl/pseq_core.sv``, ``rtl/pseq_regs.sv``,
       ``rtl/pseq_fail_log.sv``
   * - Testbench cases of the six faults, pin-to-pin pass_fail figure
     - ``tb/pseq_tests.svh``, ``tb/pseq_spi_master.sv``, ``tb/pseq_board.sv``, ``tb/pseq_tb.sv``
   * - SPI unit test with a running clock and frames across a reset release
     - ``tests/spi_late``, ``make spi-late``
   * - Fixes applied to the gating proof's reference
     - ``tests/gating/fixes``, ``make gating-reference``
   * - Gated trees' leaves at drive 8
     - ``flow/cts.tcl``
   * - Spare reach on the routed layout
     - ``flow/spare_reach.tcl``; *Vostok-PSEQ Specification*, section Spare cells and revision

Changes since releases 3.0 and 4.0
----------------------------------

* ``spi_sclk`` passes a latch clock gate enabled while ``spi_cs_n`` is low, so that it may run
  between frames, and the core applies every frame that ends with the write flag low, without
  the arming that lost a frame clocked before a reset release.
* A channel out of its pattern holds up only the vector that starts its next pattern
  (``ready_first``), and is ready for every other.
* A BIST_CONTROL write during BIST is refused with ACCESS_ERROR, CLEAR_STATUS leaves
  UNDERRUN_COUNT, and FAIL_LOG_FULL is set by a dropped entry.
* The testbench's compare-to-``pass_fail`` figure, which sign-off's goal takes, is pin to pin:
  4.54 cycles at 100 MHz and 4.42 at 125 MHz, against 3.80 and 3.75 to the flop's edge before.
* The gated clock trees' drive-16 leaves are set to drive 8, as the every-cycle trees' were.
* After detailed routing, a logic cell beyond the spares' reach moves inside its nets' box and
  its nets are routed again. On the 2K die one inverter moved 29 um, which brought the farthest
  logic cell from 760.6 to 731.3 um of its nearest a21oi_2 against 750 um; the standard die's
  layout is unchanged.
* The scan test constraints' comment gives the output window that the constraint holds.

Known limits
------------

* After power-up ``spi_cs_n`` must be high at least once before the first chip reset ends,
  because the SPI frame logic has no other reset.
* The testbench's synchronizers resolve at a fixed edge, so its SPI cases reach part of the
  windows of the faults. The unit test ``make spi-late`` sweeps the rest at two resolutions.
* The standard die's core power at the workload is 10.53 mW against 11.0 mW. The margin depends
  on the tree builder's count of the core tree's buffers, which moved by 0.4 mW between layouts
  of nearly the same design (run power-41).
* Sign-off's port windows are met narrowly: in ``shift`` the standard die's SPI flip-flops, now
  behind the frame gate, lie 1.453 ns from the mean and the 2K die's vector flip-flops 1.445 ns,
  against 1.5 ns, and at 125 MHz the vector clock's port registers lie within 0.491 ns against
  0.5 ns.
* The 2K die's farthest logic cell lies 731.3 um from a spare of each kind, against 750 um.
* The kit's extra rule decks were not run on release 4.1's layouts.
* The limits of releases 3.0 and 4.0 that the mends do not touch stand, as listed there.

Release 4.0
===========

Release 4.0 adds the 2K die, a second die from the same RTL with the kit's 2048x64 macro in place
of every 1024x64 one: eight 2,048-word ring buffers and a 2,048-word program SRAM, with the 512x32
fail log as before. It runs at 100 MHz with the standard die's pins, pad cells, pad order and
sides, modes, clocks and board timing, cycle for cycle, except where the deeper memories change
what a board sees: 256 blocks per buffer in the initialization frame, a leading-pad limit of
41,504, a program space of 2,048 words, a BIST run of 20,488 cycles, ID 0x5053324B and REVISION
0x00000400. Its die is 3,933 um square, on its own floorplan of three macro columns and three
tiers, and it is signed off at the level ``pseq_chip_2k``. The standard die stays release 3.0's,
its netlist and routed DEF byte for byte, and stays signed off at ``pseq_chip`` and
``pseq_chip_125``. The run record ``release-40`` gives the release run from a clean checkout
(SIGNOFF PASS at all three levels); ``synth-2k``, ``outline-2k``, ``floorplan-2k`` and ``read-2k``
the 2K die's synthesis, outline, floorplan and read timing; ``bench-40`` the testbench at both
dies; ``standin-40`` the testbench's SRAM stand-in; ``sdf-40`` the netlist simulations' SDF; and
``signoff-40`` the 2K die's first whole sign-off at RTL freeze, with the kit's extra rule decks,
which renewed its rows of ``runs/signoff.csv``.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - The 2K die: macros, rings and blocks, pad limit, program space, address widths, BIST, read
       timing, outline, floorplan regions, spare clusters, supplies
     - *Vostok-PSEQ Specification*, section 2K derivative
   * - Every difference between the dies, with the widened fields and what the standard die reads
       in the new bit
     - *Vostok-PSEQ Interface*, section Differences between the dies
   * - Both dies at the board: what differs, supplies, the 2K die's pinout, hand-off of both
     - *Vostok-PSEQ Integration Notes*, section Release 4.0: the 2K die
   * - Review of the derivative, its faults and the plan's
     - *Vostok-PSEQ Design Review*, section Release 4.0
   * - Per-die settings from the design file's defines (depth, ID, REVISION), widened fields
     - ``rtl/pseq_pkg.sv``, ``rtl/pseq_channel.sv``, ``rtl/pseq_parallel.sv``,
       ``rtl/pseq_regs.sv``, ``rtl/pseq_bist.sv``, ``rtl/pseq_credit_return.sv``,
       ``rtl/pseq_sram_2048x64.sv``
   * - The die's design files
     - ``design.json``, ``design_125.json``, ``design_2k.json``
   * - Floorplan, pads and spare clusters of the 2K die
     - ``flow/die_2k.tcl``, ``flow/macros.tcl``, ``flow/spares.tcl``
   * - Sign-off level of the 2K die
     - ``signoff/pseq_chip_2k.toml``
   * - Both dies in one ``make signoff``, each die by ``DIE``
     - ``Makefile``, ``signoff.mk``, ``scripts/own_signoff.sh``
   * - Testbench and model at both depths, with the 2K cases and the SRAM stand-in
     - ``tb/``, ``model/``, ``tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.sv``,
       ``make sram-standin``
   * - Floorplan check against the 2K die's committed pad figures
     - ``scripts/pads_2k.txt``, ``scripts/pad_figures.py``, ``make DIE=2k pad-figures``
   * - Reads, macro inputs and cross-die paths on sign-off's parasitics
     - ``make die-paths``, ``flow/report_die_paths.tcl``
   * - CI in three lanes with each step's time
     - ``scripts/ci.sh``, ``ci.mk``

Changes since release 3.0
-------------------------

* One RTL builds both dies. ``pseq_pkg`` takes the buffer's address bits, the ID and the REVISION
  numbers from the design file's defines, with the standard die's values when none is given, and
  every register that holds a word address or a word count of a buffer has one more bit on the
  2K die: ring and fetch pointers, word counts, the program word's LOOP target ([42:32]), the
  loop table, the program and fetch addresses, the BIST address, the pending credit counts and
  CH_STATUS words held ([27:16]). The pad limit is derived from the ring's blocks.
* The standard die's synthesized netlist and routed DEF are release 3.0's byte for byte, so the
  standard die is not laid out or signed off anew beyond the release run's check of it.
* The 2K die's floorplan has three columns and three tiers of 2048x64 macros over their logic
  channels, two spines for the load bus and the end-of-chain flags, and a west strip for the
  keep-out, the fail log and the logic by the west pads. Its pads keep the standard die's order
  and sides, spread over the longer edges, and their positions are the floorplan check's figures
  for that die.
* The 2K die keeps the standard die's one-cycle reads and 0.9 ns macro clock advance.
* The 2K die's spare clusters keep their kinds and counts. Thirteen sit at points of their own,
  and the units' budgets and the distance to every logic cell are counted within 750 um.
* ``make signoff`` lays out both dies side by side and runs the three levels two at a time, each
  die's own checks and reports after its levels, with a table of the steps' times.
* The testbench and model take the depth, ID and REVISION from the design file. The 2K level's
  runs fill every ring through its 256 blocks and wrap it, play a pad of 41,504 bits and refuse
  41,505, play a program over 1,024 words with a LOOP into the upper half, read 2,048 words held,
  and plant a BIST fault above word 1,023 through the SRAM stand-in.
* The netlist simulations apply every entry of the hand-off SDF, which is fitted to the logic
  netlist; the SRAMs' reads had come out 1 ns after the clock (run sdf-40). BIST on the final
  netlist adds a fourth run with a stuck cell in the vector SRAM's upper quarter.
* CI runs both dies' flows, the benches of all three levels and the early checks of every level
  in three lanes side by side.

Known limits
------------

* The 2K die's setup margin is +0.469 ns at the slow corner (channel 2's 2048x64 read into its
  collar), against +1.215 ns on the standard die, which is laid out at 125 MHz. Its reads spread
  from +0.44 to +0.79 ns with the depth of the capture flops' clock tree at each macro (run
  read-2k).
* The 2K die's BIST run draws 66.4 mW in the core, 1.7 times the standard die's, and its worst
  Metal1 rail carries 57.1% of the LEF limit at 1.25 times that power, against the 70% bar (run
  signoff-40).
* The 2K die's spare clusters bring every logic cell within 750 um of a spare of each kind, not
  650 um, and a change beyond 650 um drives its wire from the cluster's buf_4 (run floorplan-2k).
* The 2K die's outline leaves about 8,000 um\ :sup:`2` of cells to the 52% bar (run outline-2k).
* The testbench simulates the 2K die's 2048x64 macro with a stand-in of the kit model's function
  that can hold one bit stuck, held equal to the kit's model by ``make sram-standin`` (run
  standin-40). It takes 107 s for the 2K level's twelve runs, 67 s and 78 s for the standard
  die's, against the 40 s guideline (run bench-40).
* A program of 1,024 words that relies on the standard die's wrap from word 1,023 to 0 must be
  loaded twice over on the 2K die (*Vostok-PSEQ Interface*, section Differences between the dies).
* The 2048x64 macro's Liberty gives no minimum cycle time, so BIST at 10 ns on the final netlist is
  the only evidence that 10 ns is a legal cycle with its 9.05 ns access at the slow corner. The
  synchronizers' MTBF was not computed, because the kit's Liberty gives no resolution constant.
* The standard die's limits of release 3.0 stand: the shift window of its port registers is met
  by 0.12 ns, its status pins change 4.72 ns after the ``clk`` pin's edge at 125 MHz, and its
  core power goals are met by 0.67 mW and 1.20 mW.
* The kit's extra rule decks are outside the release bars. The 2K die's layout passed them in run
  signoff-40, the standard die's in run record30.

Release 3.0
===========

Release 3.0 is one new die, laid out afresh from the RTL, for two speed grades. At 100 MHz a board
sees release 2.2 cycle for cycle, apart from REVISION, and at 125 MHz the core clock, the vector
clocks and the load clock run 25% faster with the same cycle counts. Release 2.2's HOLD_FAIL is
ordinary logic in the RTL, REVISION reads 0x00000300, and all 23 spare clusters are free again. The
package, pad cells, pad order, pad positions and die are release 2.2's. The routed layout is signed
off at the level ``pseq_chip`` against the requirements' limits at 100 MHz and at the level
``pseq_chip_125`` against the 125 MHz grade's limits. The run record ``release-30`` gives the
release run from a clean checkout (SIGNOFF PASS at both levels), ``trial-8ns`` the 8 ns paths of
release 2.1's layout, ``grade-1`` and ``grade-2`` the layouts that chose the pad flops' clocking,
``branches-1`` the 8 ns paths before and after, ``bench-30`` the testbench, ``signoff-30`` the first
whole sign-off at both grades (RTL freeze) and ``record30`` the figure run with the extra rule
decks.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - Rates, each interface's timing at both grades, resets in nanoseconds, exceptions at
       8 ns, the status and capture flops' clock branches
     - *Vostok-PSEQ Specification*, section Speed grades
   * - Pin timing at both grades, REVISION 0x00000300, START and HOLD_FAIL writes in the cycle
       of a failing compare
     - *Vostok-PSEQ Interface*, sections Timing, Registers and Conflicts
   * - Both grades' board timing, and what a board changes to run at 125 MHz
     - *Vostok-PSEQ Integration Notes*, section Release 3.0
   * - Review at 125 MHz, its faults and the plan's cases
     - *Vostok-PSEQ Design Review*, section Release 3.0
   * - HOLD_FAIL as a RUN_OPTIONS bit and a held fail flop, fail count in halves
     - ``rtl/pseq_regs.sv``, ``rtl/pseq_fail_log.sv``
   * - Vector and underrun counts in halves
     - ``rtl/pseq_parallel.sv``
   * - Clock muxes of the load port's capture flops and the status flops
     - ``rtl/pseq_clkrst.sv``
   * - Pad flops locked by their pads, their clock branches
     - ``flow/pad_flops.tcl``, ``flow/cts.tcl``
   * - Constraints by grade (``SPEED_GRADE``), vector pins against the ``clk`` pin's edges
     - ``constraints/``, ``constraints/pin_frame.sdc``, ``make pin-frame``
   * - Sign-off levels of both grades on one layout
     - ``signoff/pseq_chip.toml``, ``signoff/pseq_chip_125.toml``,
       ``signoff/pseq_chip_common.toml``
   * - Testbench at each grade's period
     - ``design.json`` (100 MHz), ``design_125.json`` (125 MHz)
   * - Floorplan check against release 2.2's die and pads, failing on a moved pad
     - ``scripts/release22_pads.txt``, ``make check-floorplan-fails``
   * - BIST on the final netlist at both corners at 8 and 10 ns
     - ``make bist-sims``, ``tests/bist/``
   * - Own sign-off checks of the layout
     - ``scripts/own_signoff.sh``
   * - The paths that decide a grade on a routed layout
     - ``flow/report_grade_paths.tcl``
   * - The late SPI synchronizer case, outside the testbench
     - ``make spi-late``, ``tests/spi_late/``
   * - Hand-off with each mode's constraints at both grades
     - ``make handoff``

Changes since release 2.2
-------------------------

* HOLD_FAIL is RUN_OPTIONS bit 1 in ``pseq_regs`` beside STOP_ON_FAIL, behind the same register
  clock gate, and the held fail bit is a flop of ``pseq_fail_log`` beside ``pass_fail``. The
  spare-form modules of release 2.2 are gone, and ``spare_regs`` and ``spare_spi`` are free
  spare clusters again.
* The fail count, the vector count and the underrun count are kept in two 16-bit halves, with
  flags set one count ahead for a lower half of all ones, so that no path runs through a 32-bit
  increment. Each is proved equal in every cycle to release 1.1's register.
* The status flops (``pass_fail``, ``busy``) have a clock mux of their own, fed from the ``clk``
  pad in function and from the tree in test, so that the status pins change within 5.1 ns of the
  ``clk`` pin's edge at 125 MHz and keep the tester's hold in ``shift``.
* The load port's capture flops sit by their pads on a short branch of ``ld_clk`` taken behind
  the test clock mux, which is placed at the ``ld_clk`` pad. The hold repair puts three delay
  cells in front of each input in place of 12 to 15 (run branches-1).
* The pad flops keep their places through the scan swap, and the scan chains pass the status mux
  as a buffer, with no lock-up latch ahead of the status flops.
* The constraints take their periods and crossing bounds from ``SPEED_GRADE``. ``ld_clk`` is
  timed at its shortest legal period, 9.71 ns at 100 MHz and 7.77 ns at 125 MHz, where release
  2.x timed it at 10 ns, and the crossings are bounded at one core period.
* The flow implements the layout at 125 MHz. ``make signoff`` signs off both levels side by side,
  with the workload's and the BIST run's supply reports at each grade.
* The testbench runs at each grade's period (``design.json`` at 100 MHz, ``design_125.json`` at
  125 MHz) with ``ld_clk`` at its shortest legal period. Its latency constants follow the period,
  and it checks a START, a write of HOLD_FAIL = 0 and a write of HOLD_FAIL = 1 in the cycle of a
  failing compare at both periods. The refused-writes case of ``test=spi`` holds 80 patterns, so
  that its run has not ended when the STOP is written at 8 ns.
* The floorplan check holds the die, the pad cells, their order and their positions to release
  2.2's figures. BIST on the final netlist runs at 8 and 10 ns, and the own checks add the
  vector pins' windows against the ``clk`` pin's edges at both grades.
* The hand-off carries the constraints of each mode at both grades.
* Release 2.2's metal-only flow and its level are gone from the head. Release 2.2 rebuilds from
  commit 95b26ce.

Known limits
------------

* In ``shift`` sign-off's 1.5 ns window of the port registers is met by 0.12 ns at the slow
  corner (a vector flop, 1.379 ns before the mean). The load port's flops lie 0.61 ns before the
  mean on the flow's extraction (run grade-2).
* The core power goals are met by 0.67 mW at 100 MHz (10.33 mW) and 1.20 mW at 125 MHz
  (12.55 mW), run record30.
* The status pins reach their pins 4.72 ns after the ``clk`` pin's edge at the slow corner on
  sign-off's parasitics (+0.38 ns against 5.1 ns at 125 MHz), and 5.03 ns on the flow's own
  extraction (run grade-2).
* The late resolution of the SPI synchronizer cannot be placed by the testbench, whose
  synchronizers resolve at the first edge. It is covered outside the bench, as *Vostok-PSEQ
  Design Review*, section Release 3.0, records for finding S4.
* The SRAM macros' Liberty gives no minimum cycle time, so BIST at 8 ns on the final netlist is
  the only evidence that 8 ns is a legal cycle for them at the slow corner. The synchronizers'
  MTBF was not computed, because the kit's Liberty gives no resolution constant.
* The spare clusters are placed again, so their places are those of release 3.0's spare-cell
  report and not release 2.1's table. The scan chains are stitched afresh, and test patterns must
  be generated from release 3.0's chain description and netlist.
* The division of the core current among the supply pads in the Integration Notes is release
  2.0's. Release 3.0's rail currents are given beside it.
* The testbench's twelve runs take 60 s at 10 ns and 74 s at 8 ns in sign-off's bench check
  (run bench-30), against the 40 s guideline.
* The kit's extra rule decks are outside the release bars. Release 3.0's layout passed them in
  run record30, at the level ``pseq_chip_125``.

Release 2.2
===========

Release 2.2 is release 2.1's routed layout with a board option made by metal and vias alone:
RUN_OPTIONS bit 1, HOLD_FAIL, keeps ``pass_fail`` high from the first failing compare of a run
until the next START, so that a board monitor that samples the pin slowly cannot miss a fail.
REVISION reads 0x00000202. Release 2.1's RTL, testbench, model, flow and settings are unchanged,
and make rebuilds release 2.1's routed database, checks its DEF against release-21's, and applies
the change to it. The run record ``release-22`` gives the release run from a clean checkout,
``eco-2`` the whole sign-off with the kit's extra rule decks, and ``eco-taps-1`` the trials that
chose the taps and layers.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - HOLD_FAIL, its outcomes and release timing, REVISION 0x00000202
     - *Vostok-PSEQ Interface*, sections Registers and Hold fail
   * - Function by register, spares used, taps, clocking, scan, the patched RTL's naming, masks
     - *Vostok-PSEQ Specification*, section Hold fail, a metal-only change
   * - RTL, testbench and model patches, applied by make to a copy
     - ``eco/hold_fail/rtl.patch``, ``eco/hold_fail/bench.patch``
   * - Change list (each pin taken off and made, by instance and pin, spares by cluster)
     - ``eco/hold_fail/changes.txt``
   * - Release 2.1's routed DEF, checked byte for byte
     - ``eco/hold_fail/base.sha256``, ``make eco-base``
   * - The change on the routed database, every other net held
     - ``flow/eco_metal.tcl``, ``flow/eco_settings.tcl``, ``make eco-route``
   * - Sign-off level with its frozen table and release 2.1's goals
     - ``signoff/pseq_chip_eco2.toml``
   * - Paths of the change on the flow's and sign-off's parasitics, wire by layer, picture
     - ``make eco-paths``, ``make eco-wire``, ``make eco-picture``
   * - Masks against release 2.1, by layer, failing on a bad input
     - ``make eco-masks``, ``tests/cases/masks_bad/``
   * - Spare-cell report of the changed layout against the change list
     - ``make spare-report`` in the change's build, ``tests/cases/spare_bad/``
   * - Proofs of the surviving mutants of releases 2.1 and 2.2
     - ``make mutant-proofs``, ``make mutant-proofs-fails``, ``tests/mutants/``
   * - Masks, free spares and the board's view
     - *Vostok-PSEQ Integration Notes*, section Release 2.2

Changes since release 2.1
-------------------------

* HOLD_FAIL is the spare flip-flop of ``spare_regs``, loaded through its own clock gate on the
  accepted write of 0x12, and read back at 0x12 through four of that cluster's gates. A held-fail
  bit on the spare flip-flop of ``spare_spi`` keeps the pin high through an OR ahead of the
  ``pass_fail`` flop's input. The change uses 15 spare cells and moves two revision bits.
* No cell is added, removed, moved or resized. 42 nets change connections and are routed again
  with their sound wire kept, and the router moved five other nets to make way (sign-off counts
  45 nets rerouted). The change draws 2,620 um of Metal2, 2,374 um of Metal3 and 38 um of
  Metal4, and changes the masks of Metal2 to Metal4 and Via1 to Via3 only. Metal1, Metal5, Via4,
  the top layers and the base layers are release 2.1's (``make eco-masks``, run eco-2).
* Both new flip-flops are on scan chains (chains 9 and 11, now 450 flip-flops each), on the
  branches of their neighbours, with no lock-up latch.
* The testbench knows the held level, and its RUN_OPTIONS writes of all ones now set HOLD_FAIL;
  the stop-on-fail cases write STOP_ON_FAIL alone.
* The mutants that survived release 2.1's testbench, and the two that release 2.2's new cells
  add, have committed proofs that run in CI, each shown failing without the hold it needs.

Known limits
------------

* Release 2.1's limits below hold for release 2.2 too, but for the one about a metal-only change,
  which release 2.2 is.
* The register unit's clusters keep 5 of their 6 NOR2 gates, below the unit's budget, and one
  logic cell in the west column now lies 723 um of wire from the nearest free flip-flop and
  clock gate (spare-cell report of run release-22).
* A START or a write of HOLD_FAIL = 0 in the same core cycle as a failing compare, and a write of
  HOLD_FAIL = 1 in the cycle of a fail, cannot be placed over SPI and were not simulated.
* The ``test_mode`` net of the ``spare_spi`` gate is 578 um long on a drive-1 buffer, with a slew
  of 0.81 ns at the gate on sign-off's slow-corner parasitics (run eco-2), within the kit's limit
  and static in every mode.
* The testbench's twelve runs take 57 to 83 s by the machine's load: 67 s in run release-22
  beside a CI run, and 60 s alone against 59 s for release 2.1's bench right after. Release 2.1's
  65 s is met alone and missed under load, and both are over the 40 s guideline.
* The BIST run of the testbench holds one more BIST run than release 2.1's, so its average power
  is higher (38.67 mW against 35.30 mW, run release-22); the supply reports take it.

Release 2.1
===========

Release 2.1 is release 2.0's chip with 437 spare cells for metal-only changes and a read-only
REVISION register at 0x13 made of tie cells, laid out afresh on the same outline, pins and pin
order, with the same limits. The next change of this chip can then be made on release 2.1's
routed database by metal and vias alone, and software tells the releases apart by REVISION.
The run record ``release-21`` gives the release run from a clean checkout, and ``spare-1`` to
``spare-3`` the layouts that led to it.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - Spare cell kinds, ties, flip-flop clocking, distance, places and unit budgets, the worked
       example and the revision pairs
     - *Vostok-PSEQ Specification*, section Spare cells and revision
   * - REVISION register
     - *Vostok-PSEQ Interface*, section Registers
   * - Spare clusters and revision cells, behind wrappers
     - ``rtl/pseq_spare_cluster.sv``, ``rtl/pseq_revision.sv``, instances in ``rtl/pseq_core.sv``
   * - Clusters placed by query and fixed in the floorplan
     - ``flow/spares.tcl``
   * - Spare-cell report: places, ties, unit budgets and distances, failing on a bad input
     - ``make spare-report`` (in ``make reports``), ``tests/cases/spare_bad/``
   * - The distance's derivation at the slow corner
     - ``make spare-distance``
   * - Table of spare clusters for a change
     - *Vostok-PSEQ Integration Notes*, section Spare cells

Changes since release 2.0
-------------------------

* 23 clusters of 19 cells: two ``sg13g2_inv_2``, one ``sg13g2_buf_4``, three ``sg13g2_nand2_2``,
  three ``sg13g2_nor2_2``, two ``sg13g2_a21oi_2``, one ``sg13g2_mux2_2``, one scan flip-flop
  with reset behind a clock gate of its own, and five tie cells. Every input is tied and every
  output open. Every logic cell lies within 650 um of wire of a spare of each kind, at most
  586 um in the spare-cell report on the layout of run release-21.
* REVISION reads 0x00000201. Each of its 16 bits has a tie-high and a tie-low cell side by side.
* Registers whose slices sit behind different gates now have one variable for each gate, so
  each variable has one ``always_ff``. The simulators' multiple-driver warnings are gone. The
  same split was needed in the parallel sequencer's slot and queue registers and the prefetch
  queue's slots, which had the same pattern.
* The clock tree's drive-16 leaves on the trees that switch every cycle are set to drive 8, the
  status flip-flops take ``clk`` 0.2 ns early instead of 0.3 ns, and a lock-up latch follows
  them on their chain. The chains hold 49 lock-up latches (run release-21).
* The routed repair aims at 0.8 ns of setup and holds slews to 2.0 ns, and the hold margin is
  0.07 ns, because sign-off's extraction reads long nets heavier than the router's.
* The testbench checks REVISION and answers release 2.0's surviving mutants.

Known limits
------------

* Release 2.0's limits below hold for release 2.1 too, but for the multiple-driver warnings,
  which are gone, and the ID register, which REVISION now complements.
* No metal-only change was made in this release. The worked example of the specification was
  worked out on release 1.0's netlist only and was not laid out, simulated or timed.
* A change of a revision bit may have to move another net's wire that crosses the unused tie
  cell's output (4 of 16 bits on the second layout of run spare-1).
* In run release-21 the ``shift`` window of ``clk`` is met by 0.04 ns (1.46 ns against 1.5 ns),
  and the core power goal by 0.28 mW (10.72 mW against 11.0 mW). The clock trees' power moved
  by up to 0.7 mW between layouts of the same design (run spare-3).

Release 2.0
===========

Release 2.0 is release 1.1's chip at lower power: the same function, stop on fail included, the
same pins, pin order and outline, and the same limits. Registers that hold most of the time
take their clock through clock gates, and the clock tree is built through the gates. The core's
power at the sustained workload falls from 34.0 mW (run eco-1) to 10.67 mW (run release-2),
against a target of 23.8 mW.
The run record ``release-2`` gives the release run from a clean checkout, and ``signoff-5`` the
run that recorded the figures with the kit's extra rule decks.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - The gated groups, their enables and duties, the gates in each mode and reset, the clock
       tree's plan and the port registers' arrival budget
     - *Vostok-PSEQ Specification*, section Clock gating
   * - RTL with 258 register clock gates (``pseq_clock_gate``), stop on fail folded in
     - ``rtl/``
   * - Clock tree built in two passes, trees below the gates first
     - ``flow/cts.tcl``
   * - Proof of every gated unit against release 1.1's RTL, register by register from reset
     - ``make gating-equiv``, with release 1.1's unit files in ``tests/gating/release_1_1/``
   * - Unit test of the two stop-on-fail orders that SPI frames cannot place
     - ``make orders``, ``tests/orders/``
   * - Supply reports of the sustained workload and of the BIST run
     - ``make reports``
   * - Hand-off views, the same set as release 1.0's
     - ``make handoff``, into ``build/handoff/``

Changes since release 1.1
-------------------------

* 6,160 of the 7,180 flip-flops sit behind 258 register clock gates, which pass 1.1% of the
  clock's edges on average in the sustained workload (run gating-2). Each gate is the kit's
  ``sg13g2_slgcp_1`` with its test enable on ``test_mode``, so every gate is open in test mode.
* 19 flip-flops more than release 1.1: a read flag in each collar, a pointer-step flag in each
  channel and a staging flag in the parallel sequencer, which make three enables exact.
* Synthesis gives 21,632 logic cells (run release-2) against 30,722 (run fold-1), since the
  gated flip-flops lose their hold multiplexers. The outline is unchanged, so the core is less
  full.
* The clock tree holds 440 buffers above the gates, with the vector, load and SPI trees, and
  1,416 below them. The scan chains pass register gates as they pass buffers and hold 41
  lock-up latches. These counts are run release-2's.
* The SPI frame registers stay ungated, to keep the SPI clock's tree short.
* Workload power in the core: 10.67 mW (run release-2; release 1.1: 34.0 mW, run eco-1). The
  BIST run now draws more from the core rails, 34.95 mW (run release-2's BIST power run), than
  the sustained workload. The Integration Notes give the supply currents of both.

Known limits
------------

* Release 1.0's and 1.1's limits below hold for release 2.0 too.
* The ID register is unchanged, and software cannot tell release 2.0 from release 1.1.
* The gating proof compares the collars' BIST registers with BIST idle only. During BIST they
  rest on the testbench's BIST run, the netlist BIST simulations and reasoning about the
  broadcast's timing.
* The gating proofs of the SPI unit and the load port run with the checker's crossing and
  control rules relaxed, and the load port's FIFO entries take their power-up values as the
  checker chooses, since they have no reset.
* The mutant draw keeps one survivor outside the gating logic, a pending credit count's bit 5,
  which the testbench never reaches (run release-2).
* Registers whose slices sit behind different gates (the descriptor, format and strobe
  registers, the load decoder's partial word and the pending credits) are written from several
  ``always_ff`` blocks, and the testbench's simulator warns that they have several drivers with
  different clocks. Each slice has one driver, and synthesis and the checks read them as
  intended.

Release 1.1
===========

Release 1.1 adds the stop on the first failing compare to release 1.0 as an ECO on release 1.0's
routed database. The frozen RTL, testbench and model stay as they were, and the change is a patch
in ``eco/stop_on_fail/`` that make applies to a copy. It is signed off at its own level,
``pseq_chip_eco1``, with release 1.0's limits, a frozen table against release 1.0's routed
layout and bounds on the change. The run record ``release-11`` gives the release run from a
clean checkout of commit 776090a, SIGNOFF PASS at both levels with the release bars, and
``eco-1`` the ECO's figures. The files named below are those of commit 6880fa8: since then the
patch is folded into ``rtl/``, ``tb/`` and ``model/``, and the ECO's scripts, level and make
targets have left the head. Releases 1.0 and 1.1 are rebuilt and signed off by ``make signoff``
from a clean checkout of commit 6880fa8 with nothing beside it.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RUN_OPTIONS.STOP_ON_FAIL, its specification and its interface
     - *Vostok-PSEQ Specification*, section Stop on fail, and *Vostok-PSEQ Interface*,
       sections Stop on fail and Conflicts
   * - Patch of the RTL, the reference model and the testbench, and the registers it changes
     - ``eco/stop_on_fail/``
   * - ECO scripts: cones of the changed registers, the change on the routed database, chains
     - ``eco.mk``, ``scripts/eco_cones.py``, ``flow/eco.tcl``, ``scripts/eco_chains.py``
   * - Sign-off configuration with the frozen table and the bounds of the change
     - ``signoff/pseq_chip_eco1.toml``
   * - Hand-off views of the ECO's layout, the same set as release 1.0's
     - built by ``make handoff`` into ``build/eco1/handoff/``

Changes since release 1.0
-------------------------

* RUN_OPTIONS at 0x12, bit 0 STOP_ON_FAIL, reset 0. With it set, a run ends in the second slot
  after a failing start strobe and the third after a failing mid strobe.
* The Interface now states the stop timing of STOP by slot, and that ``busy`` falls at the end
  of a run's last slot, played or stalled. Both hold for release 1.0 too, whose text was looser.
* No cell of release 1.0 moved or changed size. The ECO added the register, 183 gates of the
  new cones and 7 buffers, and removed 58 gates of the old cones (run eco-1).

Known limits
------------

* Release 1.0's limits below hold for release 1.1 too.
* The ID register is unchanged. Software tells release 1.1 from release 1.0 by writing
  RUN_OPTIONS while the sequencer is stopped and reading it back.
* The exact cycle of a host STOP cannot be placed from SPI, so the testbench checks the stop
  timing through stop on fail, whose pulse comes at a fixed point.

Release 1.0
===========

Release 1.0 is the first hand-off of ``pseq_chip`` to chip integration. It is signed off flat, as
one level, in every mode (``func``, ``bist``, ``shift``) at the slow and fast corners, with DRC
including density, LVS and the outline goal. The run record ``release-1`` gives the commit, the
sign-off command's report lines and the wall time of the build from a clean checkout.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file, with ``PREFETCH_DEPTH`` 4
     - ``rtl/``
   * - Reference model and self-checking testbench, twelve runs
     - ``model/``, ``tb/``
   * - Constraints by mode and interface
     - ``constraints/``
   * - Flow scripts from synthesis to GDS, with the tool-specific parts apart
     - ``Makefile``, ``flow/``, ``tools/``
   * - Sign-off configuration and the specification's locked limits
     - ``signoff/``
   * - Specification, interface, integration notes, review table
     - ``doc/``
   * - Run records
     - ``runs/``
   * - Hand-off views: GDS with seal ring and fill, netlists with and without physical cells,
       SDC of each mode, SPEF, SDF and Liberty at the slow and fast corners, LEF abstract,
       process monitor views
     - built by ``make handoff`` into ``build/handoff/``, listed in *Vostok-PSEQ Integration
       Notes*, section Hand-off
   * - IR-drop and current-density reports at the workload's power and 1.25 times it
     - built by ``make reports`` into ``build/reports/``
   * - Scan shift and BIST simulations of the final netlist with extracted delays
     - built by ``make netlist-sims``

Changes since the signed-off layout of commit f172edb
-----------------------------------------------------

* The parallel sequencer's program fetch was rebuilt. Every program word now plays exactly its
  vectors, with no gap and no extra vector, through taken LOOPs, chains of LOOPs, one-vector
  SHIFTs and SHIFT after SHIFT (*Vostok-PSEQ Specification*, section Program fetch).
* A program holds at most eight LOOP words, and a run may reach only words of the last program
  load. A ninth LOOP word sets STATUS.LOAD_ERROR (*Vostok-PSEQ Interface*, section Program
  word).
* A program word that reaches the core in the START cycle is dropped with LOAD_ERROR.
* ``PREFETCH_DEPTH`` is 4, the plan's value, so that the routed layout keeps to the plan's 52%
  utilization on the fixed outline.

Known limits
------------

* Programs with more than eight LOOP words are outside the fetch's guarantee: a jump whose
  target is not in the loop table can lose one vector, which UNDERRUN_COUNT counts.
* The current-density report has no segment for the path inside the pad cells and bond pads, nor
  for the bond wires and the package.
* The hand-off SPEF at each corner is one extraction with the kit's nominal pattern rules, its
  capacitance scaled by 1.12 (slow) and 0.88 (fast) as the sign-off command's own corners do.
  Resistance is not scaled.
* The fast corner pairs the standard cells at -40 C with the SRAM model at -55 C, the nearest
  that the kit ships. The process monitor has a slow-corner view only.
* Equivalence is proved with ``scan_en`` and ``test_mode`` at 0. Scan is checked by the shift
  simulation of all 16 chains on the final netlist, not by a proof.
* Two mutants of the sign-off command's mutant check survive and are recorded as equivalent by
  reasoning, not by proof (run record ``mutants-1``).
* The workload's power comes from an activity run without cell delays, so glitch power is left
  out.
