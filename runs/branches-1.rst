branches-1: the pad flops' clock branches, before and after
===========================================================

Release 3.0 clocks the status flops (``pass_fail``, ``busy``) through their own mux from the
``clk`` pad, and the load port's capture flops (``data_q``, ``valid_q``) from a short branch of
``ld_clk`` (buffer ``ld_capture_root``) beside the ``ld_clk`` pad, as described in *Vostok-PSEQ
Specification*, section Speed grades. This run times the paths that decided the 125 MHz trial
(run trial-8ns) on release 2.1's layout and on release 3.0's, and reads the new branches in
``func`` and in ``shift``.

Both layouts were timed with ``flow/report_grade_paths.tcl`` of commit a9cf75d, in the router's
Tcl session at four threads, one mode and corner in each session. The layouts are:

* before: release 2.1 (commit 0c3bc48), the routed database of run trial-8ns, timed from a scratch
  folder holding release 2.1's ``flow/`` and ``tools/``, the constraints of commit d56cc47 and the
  script, with ``SPEED_GRADE=125``;
* after: release 3.0's layout in progress, routed from commit d56cc47 with 35,033 standard cells,
  0 router violations and 0 antenna violations, timed from the checkout of that commit with
  ``SPEED_GRADE=125`` and ``SPEED_GRADE=100``.

Every figure here comes from the flow's own extraction of the routed layout with the constraints'
5% derates and 0.3 ns setup and 0.05 ns hold uncertainty, setup at the slow corner (1.08 V,
125 C) and hold at the fast corner (1.32 V, -40 C) unless a table says otherwise. Sign-off
extracts afresh and times with its own sessions, so these are the flow's figures and not
sign-off's.

The 8 ns paths
--------------

On release 2.1's layout the script gives the trial's figures with release 3.0's constraints at
125 MHz. The worst slack is -1.677 ns over 21 failing endpoints, the three core paths are the
same, and the capture flops fail by 1.32 to 1.41 ns. The vector pins differ from the trial's,
because the constraints of commit d56cc47 time them against virtual clocks at the ``clk`` pin
(*Vostok-PSEQ Design Review*, section Release 3.0, finding R1). ``ch_drive[4]`` still reaches
its pin 10.998 ns after the edge, and now meets its 11.7 ns by +0.702 ns where the trial read
+1.137 ns. ``ch_compare[3]`` moves from +1.434 to +1.813 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setup at the slow corner (ns)
     - Before, 125 MHz
     - After, 125 MHz
     - After, 100 MHz
   * - Whole design, failing endpoints
     - -1.677, 21
     - +0.146, 0
     - +1.473, 0
   * - Fail count
     - -0.184 (``fail_count[31]`` from ``clear_status``)
     - +2.751 (``fail_low[9]`` from ``fail_half[0]``)
     - +4.751
   * - Channel 0's ``compare_position[1]`` from ``load_clear``
     - +0.091
     - +2.008
     - +4.008
   * - Parallel sequencer's ``u_collar.rdata``
     - +0.281 (``rdata[49]``, SRAM read)
     - +0.384 (``rdata[14]``, SRAM read)
     - +2.310 (``rdata[10]/SCD`` from a lock-up latch)
   * - Worst capture flop
     - -1.407 (``data_q[1]``)
     - +0.366 (``data_q[10]``)
     - +2.306 (``data_q[10]``)
   * - Worst drive pin, time after the edge
     - +0.702, 10.998 (``ch_drive[4]``)
     - +1.498, 10.202 (``ch_drive[2]``)
     - +1.498, 10.202
   * - Worst compare pin (``ch_compare[3]``)
     - +1.813
     - +2.285
     - +6.285
   * - ``pass_fail``, time after the ``clk`` pin's edge
     - -1.592, 6.692
     - +0.150, 4.950
     - +2.150, 4.950
   * - ``busy``, time after the ``clk`` pin's edge
     - -1.677, 6.777
     - +0.146, 4.954
     - +2.146, 4.954

The fail count is split in halves on release 3.0, so its row is the worst path into either half
or their carry flops. The drive pin's budget leaves the same required time at both grades (11.7
ns after the edge), so that row does not change with the grade. The worst hold slack at the fast
corner is +0.111 ns before and +0.114 ns after, the same at both grades.

Capture branch
--------------

The capture flops take ``ld_clk`` 1.14 to 1.15 ns after its pin at the slow corner, against 1.54
to 1.67 ns on release 2.1. The hold repair has put three ``sg13g2_dlygate4sd3_1`` cells in front
of each ``D`` in place of 12 to 15 buffers and delay cells, and the 4.5 ns input window now fits
in 7.77 ns with 0.37 ns to spare for setup and 0.28 ns for hold.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Capture flops, 17 inputs
     - Before
     - After
   * - ``ld_clk`` pin to ``CLK``, slow, late (early), ns
     - 1.544 to 1.671 (1.375 to 1.484)
     - 1.139 to 1.152 (1.002 to 1.013)
   * - ``ld_clk`` pin to ``CLK``, fast, late (early), ns
     - 0.667 to 0.733 (0.590 to 0.647)
     - 0.524 to 0.528 (0.455 to 0.459)
   * - Cells between pad and ``D``
     - 12 to 15
     - 3
   * - Their delay, slow (fast), ns
     - 4.057 to 4.187 (1.702 to 1.754)
     - 1.943 to 1.958 (0.812 to 0.817)
   * - Setup slack, slow, 125 MHz (100 MHz), ns
     - -1.407 to -1.323
     - +0.366 to +0.393 (+2.306 to +2.333)
   * - Hold slack, fast, ns
     - +0.868 to +0.914
     - +0.278 to +0.287

Status flops
------------

The status flops take ``clk`` 0.541 ns after its pin at the slow corner, 1.55 ns earlier than on
release 2.1, so ``pass_fail`` and ``busy`` reach their pins within the 5.1 ns that the 125 MHz
grade leaves (5.4 ns less the setup uncertainty). Paths into the flops lose about as much, and
the ``D`` path from ``fail_any`` has 1.51 ns less slack than before. Their worst is now the
recovery of the reset from the core's reset synchronizer, at +1.807 ns into ``busy``, and their
worst ``D`` path has +2.738 ns. The scan input of ``pass_fail``, which was worst on release 2.1
through a lock-up latch, is no longer fed by one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Status flops
     - Before
     - After
   * - Clock arrival, slow (fast), ns
     - 2.088 to 2.089 (0.972 to 0.973)
     - 0.541 (0.234)
   * - Worst path into ``pass_fail``, slow
     - +1.197 at ``SCD`` from ``scan_lockup_8_1``
     - +2.076 recovery from ``rst_n_sync``
   * - Worst ``D`` path into ``pass_fail``
     - +5.511 from ``fail_any``
     - +3.997 from ``fail_any``
   * - Worst path into ``busy``, slow
     - +3.056 recovery from ``rst_n_sync``
     - +1.807 recovery from ``rst_n_sync``
   * - Worst ``D`` path into ``busy``
     - +3.440 from ``running``
     - +2.738 from ``vec_phase``
   * - Pin after the ``clk`` pin's edge, slow, ``pass_fail``, ``busy``, ns
     - 6.692, 6.777
     - 4.950, 4.954
   * - Output hold at fast against 0 ns, ``pass_fail``, ``busy``, ns
     - +2.260, +2.300
     - +1.519, +1.518
   * - Clock arrival in ``shift`` from the mean, slow (fast), ns
     - -0.417 to -0.416 (-0.158 to -0.157)
     - -0.285 (-0.132)

``ld_clk`` flops in shift
-------------------------

In ``shift`` the test mux ``u_ld_clk_mux`` passes ``clk`` from a leaf of its tree, and every
flop behind it (340 before, 341 after, with the lock-up latches) is timed on ``clk``. Sign-off
holds the port registers of a design with macros within 3% of the period or 0.5 ns of their
clock's mean arrival, whichever is larger, so the window in ``shift`` at 50 ns is 1.5 ns, the
bound that release 2.2's sign-off report gives. The capture and status flops are listed apart
from the mean in the sign-off configuration, and the other ``ld_clk`` flops are not. The mean is
taken over the ``clk`` port registers, which in ``shift`` are nearly all registers because
``scan_en`` reaches every scan flop (7,180 before, 7,187 after).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Distance from the mean (ns)
     - Before, slow
     - After, slow
     - Before, fast
     - After, fast
   * - Mean arrival of the port registers
     - 2.505
     - 2.526
     - 1.130
     - 1.163
   * - Capture flops (17)
     - +1.306 to +1.433
     - +1.012 to +1.026
     - +0.550 to +0.615
     - +0.459 to +0.462
   * - FIFO storage (272)
     - +1.352 to +1.479
     - +1.529 to +1.601
     - +0.568 to +0.614
     - +0.657 to +0.696
   * - FIFO write pointer and read pointer synchronizers (20)
     - +1.395 to +1.416
     - +1.549 to +1.562
     - +0.576 to +0.584
     - +0.664 to +0.672
   * - Credit frame (22)
     - +1.353 to +1.423
     - +1.556 to +1.575
     - +0.563 to +0.594
     - +0.668 to +0.681
   * - Reset synchronizer, ``valid_prev``, ``pushed_prev`` (4)
     - +1.339 to +1.395
     - +1.558 to +1.570
     - +0.567 to +0.576
     - +0.670 to +0.673
   * - Lock-up latches (5 before, 6 after)
     - +1.345 to +1.406
     - +1.548 to +1.602
     - +0.565 to +0.589
     - +0.668 to +0.698
   * - Worst against the 1.5 ns window
     - +1.479, 0.021 inside
     - +1.602, 0.102 outside
     - +0.615, 0.885 inside
     - +0.698, 0.802 inside

At the slow corner the worst ``ld_clk`` register on release 3.0 is
``u_fifo.g_entry[13].storage[16]`` at +1.601 ns (``scan_lockup_7_1`` at +1.602 ns), 0.10 ns
outside the window, where release 2.1's worst (``g_entry[9].storage[8]``) was 0.021 ns inside.
Release 2.2's sign-off run read that same flop at +1.463 ns, 0.037 ns inside.

The cause is the buffer ``ld_root`` between the mux and the tree of the other ``ld_clk`` flops.
At the slow corner it takes 0.17 ns (mux output at 2.792 ns, ``ld_root`` output at 2.965 ns), and
the mux's test input is reached 0.06 ns later than on release 2.1 (2.509 against 2.449 ns). A
tree about 0.1 ns shorter below ``ld_root`` makes up part of this. The other flops' clocks arrive
4.056 to 4.128 ns after the pin's edge, against 3.844 to 3.984 ns on release 2.1, while the mean
moves by only 0.021 ns. The capture flops gain 0.3 to 0.4 ns from their short branch, which
leaves them +1.03 ns at most. No change was tried in this run, and sign-off was not run on this
layout, so whether sign-off's clocks check fails in ``shift`` is open.

Not checked
-----------

The script reads only the flow's extraction, in ``func`` and ``shift``. ``bist``, the typical
corner and sign-off's timing were not run on either layout, and release 2.1's layout was not
timed at 100 MHz. The script's new checks were seen to stop the run once each on a bad input: a
renamed load clock mux ended with ``no instance u_core.u_clkrst.u_load_clk_mux.u_cell``, a status
pattern that matches nothing with ``get_cells u_core.u_parallel.busy_q* matches nothing`` and the
scene ``bist_slow`` with ``SCENE bist_slow is not func or shift at slow or fast``, each with exit
status 1. The reports themselves are not kept in the repository.
