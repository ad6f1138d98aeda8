eco-2: release 2.2's hold-fail change and its whole sign-off
============================================================

``make signoff`` ran in the working build at commit f52c0c8, without the release bars, so that
the sign-off command ran the kit's extra rule decks. It rebuilt nothing of release 2.1 (the build
held its layout from run release-21's flow), checked the base's routed DEF against release-21's
SHA-256, patched a copy of the RTL, testbench and model, synthesized the copy, applied the change
list to the routed database and signed off the level ``pseq_chip_eco2`` with every own check and
report, the change's path reports and the mask comparison, in 99 minutes on 8 threads (DRC with
the extra decks 65 of them, and the change's density deck twice). It ended with exit status 2:
the sign-off command passed, but two project steps failed on the change itself and were mended
(section Project checks and reports).

The change
----------

``eco/hold_fail/changes.txt`` has 39 steps (36 moves, 3 redrives) on 15 spare cells of two
clusters and the two tie cells of each of revision bits 0 and 1:

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 12 12 34

   * - Cluster
     - INV2
     - NAND2
     - NOR2
     - flop, gate
     - Use
   * - ``spare_regs``
     - 1
     - 1
     - 2
     - 1, 1
     - HOLD_FAIL and its read term
   * - ``spare_spi``
     - 2
     - 2
     - 3
     - 1, 1
     - held fail, its enable and data, the OR into the ``pass_fail`` path

The layout step (``flow/eco_metal.tcl``) changed the connections of 42 nets and released the
dont_touch mark of the cells and tie nets they touch (38 names). It held the other 34,916 signal
nets, gave 39 changed nets the range Metal2 to Metal3, two (the address decode and revision bit
1) Metal2 to Metal4 and the ``pass_fail`` path Metal2 to Metal5, the ranges of their old wire,
and routed in under a minute with 0 violations. From ``make eco-wire``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Wire added (um)
     - Wire removed (um)
     - Vias added
     - Vias removed
   * - Metal2, Via1
     - 2,620.5
     - 122.2
     - 53
     - 44
   * - Metal3, Via2
     - 2,374.1
     - 245.7
     - 154
     - 48
   * - Metal4, Via3
     - 38.4
     - 0
     - 4
     - 1

The router moved five nets whose connections did not change, each to make way for a new branch
beside it: four by the ``spare_spi`` cluster (``_01761_`` and ``u_core.u_fail_log.mem_addr[6]`` on
Metal2, the unused tie net ``u_core.spare_spi.tie_low[2]`` on Metal2 and Metal3, and ``_02109_``,
which now jumps 4.2 um on Metal4 with two Via3), and ``u_core.u_regs.drive_format_par[1]`` on
Metal2 beside the moved revision bit 0. Metal4 grows by 34 um on the ``pass_fail`` path, whose
new driver lies south of the old one, and by 4.2 um on ``_02109_``.

Scan insertion. HOLD_FAIL (``u_core.spare_regs.spare_flop_0``) takes its scan input from
``u_core.u_regs.prog_load`` and drives ``u_core.u_parallel.ending``'s, both on leaf 97 with its
gate, in chain 11; the held fail (``u_core.spare_spi.spare_flop_0``) follows
``u_core.u_spi.read_seen`` on leaf 101 and drives ``u_core.u_parallel.repeat_max[11]``'s, on the
gated branch that release 2.1's chain 9 already joined to leaf 101 without a lock-up latch. Each
flop's scan enable taps a net of the scan-enable tree and each gate's ``SCE`` a ``test_mode`` net.
``scripts/eco_chains.py`` writes the chain description from release 2.1's and the change list
(chains 9 and 11 now 450 flip-flops), and no lock-up latch or hold cell was added: the closest hold,
at the new flops' scan inputs, is +0.15 ns at the fast corner on sign-off's parasitics (table
below).

The masks, by layer, against release 2.1's GDS (``make eco-masks``):

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 14 16 14

   * - Layer
     - GDS
     - Shapes, 2.1 to 2.2
     - XOR shapes
     - XOR um2
     - Result
   * - Metal2.drawing
     - 10/0
     - 14,030,551 to 14,030,806
     - 820
     - 530.6
     - changed
   * - Metal2.filler
     - 10/22
     - 285,495 to 285,206
     - 5,159
     - 3,441.9
     - changed
   * - Via1.drawing
     - 19/0
     - 12,508,502 to 12,508,511
     - 29
     - 1.0
     - changed
   * - Via2.drawing
     - 29/0
     - 6,148,942 to 6,149,048
     - 176
     - 6.4
     - changed
   * - Metal3.drawing
     - 30/0
     - 5,268,928 to 5,269,156
     - 338
     - 491.4
     - changed
   * - Metal3.filler
     - 30/22
     - 259,635 to 259,428
     - 2,277
     - 2,264.6
     - changed
   * - Via3.drawing
     - 49/0
     - 3,355,872 to 3,355,875
     - 5
     - 0.2
     - changed
   * - Metal4.drawing
     - 50/0
     - 546,637 to 546,642
     - 5
     - 7.7
     - changed
   * - Metal4.filler
     - 50/22
     - 288,659 to 288,637
     - 22
     - 71.5
     - changed

Every other layer is the same, Metal1 among them: the change's Via1 land inside the cells' pin
shapes. ``masks that differ: Metal2 Metal3 Metal4 Via1 Via2 Via3``, and ``PASS: every layer
outside the change's masks is the same``.

Sign-off
--------

::

    PASS  frozen       14 of 14 items passed, 218 s
          note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  rtl          6 of 6 items passed, 216 s
    PASS  bench        17 of 17 items passed, 227 s
    PASS  mutants      2 of 2 items passed, 1930 s
    PASS  lvs          26 of 26 items passed, 2026 s
    PASS  drc          3 of 3 items passed, 3874 s
    PASS  goals        13 of 13 items passed, 0 s
          note: nets_rerouted = 45, with no bound
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pseq_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults

The DRC ran 863 KLayout rules with density, the extra decks among them, and found nothing outside
the kit's black boxes (1,006 markers where a bond pad meets its I/O cell are not counted, as in
every release). The frozen figures: cells added, removed, resized and moved 0 each, 45 nets rerouted
by the sign-off command's count, against 42 nets with changed connections and 5 moved ones by ``make
eco-wire``, which compares each net's shapes as drawn. The figures: setup +0.466 ns (``busy``
output, as in release 2.1), hold +0.117 ns, core power 10.73 mW (38.95 mW less 28.22 mW of pads;
10.72 mW in release 2.1), static drop 0.070% on VDD and 0.077% on VSS, mutants 26 of 30 (4 proved
equivalent) and 19 of 20, line coverage 99.3% and branch coverage 99.1%.

The survivors are 23 and 24 (the tie at ``SCD`` of each new flip-flop inverted or stuck at 1,
which ``SCE`` tied low hides in the RTL), 29 and 30 (release 2.1's 27 and 28) and 91. Each has a
proof in ``tests/mutants`` (runs proofs-1 and proofs-2).

Paths of the change
-------------------

Worst slack of each path end through or at the change's spare cells, on the flow's extraction and
on sign-off's parasitics of this run (``make eco-paths``):

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - Scene
     - Path end
     - Flow (ns)
     - Sign-off (ns)
     - Difference
   * - func_slow
     - ``u_core.u_regs.reg_rdata[1]$_DFF_PN0_/D``
     - +2.67
     - +2.20
     - -0.47
   * - func_slow
     - ``u_core.spare_spi.spare_flop_0/RESET_B``
     - +4.32
     - +4.23
     - -0.09
   * - func_slow
     - ``u_core.spare_regs.spare_clock_gate/GATE``
     - +6.40
     - +6.26
     - -0.14
   * - func_slow
     - ``u_core.u_fail_log.pass_fail$_DFF_PN0_/D``
     - +7.24
     - +7.08
     - -0.16
   * - func_slow
     - ``u_core.spare_regs.spare_flop_0/D``
     - +7.21
     - +7.11
     - -0.10
   * - func_slow
     - ``u_core.spare_spi.spare_flop_0/D``
     - +8.22
     - +8.16
     - -0.06
   * - func_slow
     - ``u_core.spare_spi.spare_clock_gate/GATE``
     - +8.34
     - +8.28
     - -0.06
   * - shift_fast
     - ``u_core.spare_regs.spare_flop_0/SCD``
     - +0.16
     - +0.15
     - -0.01
   * - shift_fast
     - ``u_core.spare_spi.spare_flop_0/SCD``
     - +0.20
     - +0.19
     - -0.01
   * - shift_fast
     - ``u_core.spare_spi.spare_flop_0/D``
     - +0.28
     - +0.26
     - -0.02
   * - shift_fast
     - ``u_core.spare_regs.spare_clock_gate/GATE``
     - +0.27
     - +0.26
     - -0.01
   * - shift_fast
     - ``u_core.spare_spi.spare_clock_gate/GATE``
     - +0.30
     - +0.28
     - -0.02
   * - shift_fast
     - ``u_core.u_parallel.repeat_max[11]$_DFF_PN0_/SCD``
     - +0.36
     - +0.34
     - -0.02
   * - shift_fast
     - ``u_core.u_regs.reg_rdata[1]$_DFF_PN0_/D``
     - +0.39
     - +0.37
     - -0.02
   * - shift_fast
     - ``u_core.u_parallel.ending$_DFFE_PN0P_/SCD``
     - +0.40
     - +0.38
     - -0.02
   * - shift_fast
     - ``u_core.u_fail_log.pass_fail$_DFF_PN0_/D``
     - +0.64
     - +0.61
     - -0.03

Setup at the slow corner in ``func`` and hold at the fast corner in ``shift``; ``func`` at the fast
corner gives the same hold figures, and ``shift`` at the slow corner the setup figures plus 40 ns
of the slower shift clock. ``make eco-paths`` lists all 52 path ends and ends with ``PASS: every
path of the change meets its checks on sign-off's parasitics``.

The closest are the scan inputs of the two new flip-flops at the fast corner, whose clocks come
through their gates after their neighbours'. The read data bit 1 at the slow corner is the
longest new path, 0.47 ns later on sign-off's parasitics than on the flow's.

Project checks and reports
--------------------------

The sign-off command's verdict stood, and the project's steps after it gave:

* Own checks 8 of 9 at first: the floorplan check (51.8%), the TopMetal2 spacing check, current
  density, the scan shift of all 16 chains at both corners (chains 9 and 11 at 450 flip-flops,
  the two new ones among them, no timing-check violation), BIST of all ten macros at both
  corners with the planted faults seen, the system testbench's BIST test on the final netlist,
  and both benches' rejections passed. The four-state reset check failed to compile: its script
  read the source list of the repository's ``design.json``, not the patched copy's, and missed the
  two new cluster modules. The script now reads the copy's list, and the check passed on the
  patched RTL (``XCHECK PASS: control outputs known and at their reset values``).
* The reports stopped at the gate duty report, which failed ``spare gate
  u_core.spare_spi.spare_clock_gate passed edges``: the report took every spare gate as unused.
  It now reads the change list, lists the change's two gates with their duty (HOLD_FAIL's 0.00%,
  held fail's 0.21% in the workload) and keeps the rule for the other 21. With both mended, ``make
  reports`` in the change's build passed: IR drop at 1.25 times the power 0.087% (VDD) and
  0.097% (VSS) in the workload and 0.244% and 0.219% in the BIST run, current density of every
  class under 70% of its limit (worst, Metal1 rails in the BIST run, 26.7%), the spare-cell report
  (``spare cells: PASS``, 15 spares used, REVISION 0x0202 read from the layout), and the classes of
  the BIST simulations' timing-check violations.
* The BIST run's power is 42.0 mW (41.8 mW in the core) against 35.3 mW in release 2.1's run,
  because release 2.2's BIST test holds one more BIST run, the held-pin case, so BIST takes a
  larger share of its time. The supply reports take this run.
* The worst clock slew at the typical corner rose from 58 ps to 85 ps (limit 150 ps), at a sink of
  leaf 101, which now also drives the ``spare_spi`` gate over about 330 um of wire.

BIST simulations' timing checks, classed by ``make reports`` (``scripts/bist_violation_classes.py``)
as run release-2 did for release 2.0: 370 violations on 364 instances at the slow corner and none
at the fast, none judged (all before 7.8 ns; the bench judges from 1,000 ns on).

.. list-table::
   :header-rows: 1
   :widths: 16 10 34 40

   * - Class
     - Slow / fast
     - Where and when
     - Cause, and why no result can change
   * - Power-up data
     - 368 / 0
     - setup on D (82) or SCD (286) of core flip-flops in the ``clk`` domain, at the first
       ``clk`` edge (7.22 to 7.70 ns): channels 256, parallel sequencer 44, registers 44, fail log
       12, SPI 10, BIST 1, and the held-fail flip-flop on D
     - The chip reset reaches these flops at 5.0 to 8.7 ns, and their inputs fall from unknown
       just before the edge as the reset clears the registers that feed them; 317 of the edges
       come as unknown pulses from gates whose latches have not settled. Every one of them stays
       in reset until after the release at 208 ns (a rerun's waves show it), so nothing taken at
       that edge survives.
   * - Power-up gate enables
     - 2 / 0
     - setup on GATE of slot gates 2 and 3 of channel 0's drive queue, at the first edge
       (6.965 ns)
     - The enables fall from unknown to 0 at 6.84 ns as the reset clears their registers. The
       latches hold 0, the 42 flops behind them are in reset by 8.0 ns, and each latch takes its
       enable again in every low phase.

No class is open. Release 2.0's other classes (scan enable and the load domain at the first edge,
the load-port reset at a BIST start) did not occur. Against release 2.1's 369, the class gained
the held-fail flip-flop and ``u_parallel.ending`` (whose scan input now comes from HOLD_FAIL), lost
``u_parallel.repeat_max[11]`` (whose scan input now comes from the held fail), and differs in four
other flops. The report reads no waves in ``make reports``, so four violations whose D and SCD
limits are equal stay ``D/SCD`` there, and the reset is checked only in the rerun.

Testbench patch
---------------

The patch of ``tb/`` and ``model/`` against e413c8d is 4 files, 291 lines added and 14 removed
(``git diff --stat`` on a patched copy). It adds the hold cases to the ``fail_log`` and ``bist``
runs and changes these existing lines only:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Line of release 2.1
     - Change and reason
   * - ``model/pseq_model.sv`` 43, 44
     - REVISION constant 0x00000202 and its comment: the revision
   * - ``model/pseq_model.sv`` 467
     - a write of 0x12 also sets HOLD_FAIL and schedules the pin's drop: RUN_OPTIONS bit 1
   * - ``model/pseq_model.sv`` 796
     - a read of 0x12 returns bits 0 and 1: RUN_OPTIONS bit 1
   * - ``model/pseq_model_check.sv`` 252, 260
     - expect 3 after writing all ones to 0x12: all ones now sets HOLD_FAIL
   * - ``model/pseq_model_check.sv`` 282, 285, 290
     - 0x00000202: the revision
   * - ``tb/pseq_tb.sv`` 361, 362, 369, 370
     - the ``pass_fail`` checker takes the model's held level: high with no pulse due is no
       failure while held, and a pulse is taken from the queue only when one is due
   * - ``tb/pseq_tests.svh`` 1608
     - the stop-on-fail cases write STOP_ON_FAIL alone, so that they run with HOLD_FAIL at 0 as
       in release 2.1

On release 2.1's RTL the patched testbench fails in the ``spi``, ``resets_min``, ``bist`` and
``fail_log`` runs, 36 checks in all, for example::

    BENCH FAIL at 356956.0 ns: fail in the capture vector: pass_fail 0 and the model's held level 1, expected 1
    BENCH FAIL at 372956.0 ns: START: pass_fail 0 before clk edge 6 after spi_cs_n rose, expected still high
    BENCH FAIL at 4892.5 ns: register 13 REVISION in the first frame read 00000201, expected 00000202 (care ffffffff)

With the expected release moved one cycle either way it fails on the patched RTL in ``spi``,
``bist`` and ``fail_log``, so the release timing is checked to the cycle. The twelve runs took 62
s in this run, against 52 to 65 s for release 2.1's.

Not run or not checked
----------------------

* A START or a write of HOLD_FAIL = 0 in the cycle of a failing compare, and a write of
  HOLD_FAIL = 1 in the cycle of a fail: SPI cannot place them, and they were not simulated.
* The late case of the SPI synchronizer (the pin falls at the seventh ``clk`` edge after
  ``spi_cs_n``) is not simulated, since the simulator's synchronizers resolve at once.
* The register unit falls one NOR2 gate below its budget and one logic cell lies 723 um from a
  free flip-flop and gate (spare-cell report), both by the change's own use of spares.
