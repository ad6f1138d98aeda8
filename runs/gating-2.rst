gating-2: gated trees built first, chains through the gates, FIFO and SPI mended
================================================================================

Run gating-1 failed the clock windows, the RTL check and the mutant bar. Three commits answer
it:

* b94f98f makes each load-FIFO entry a register of its own generate block, so that its sixteen
  gated write clocks no longer turn the storage array into a memory, and takes the two gates off
  the SPI frame registers. With them the SPI tree was 1.56 ns after the mean of ``clk`` in
  ``shift``, over that mode's 1.5 ns window. It also gives the configuration the core power goal
  and three times the proofs' patience.
* dd2593b builds the trees below the 258 register gates first and the tree above them second,
  so that each gate counts with the delay behind it, and lets the scan stitch pass register
  gates as it passes buffers.
* An intermediate layout with the two-pass tree alone still failed the ``shift`` window on the
  SPI registers (1.5625 ns, at most 1.5), which is what led to the SPI change above.

The layout of those commits (``make layout``, the release flow) was judged by the sign-off
command in two runs like gating-1's, and a third ran the ``power`` check with the BIST run as the
workload (``-D power_workload=test=bist``).

Results
-------

Every check that was run passed: ``size``, ``structure``, ``crossings``, ``equiv``, ``rtl``,
``electrical``, ``slack``, ``clocks``, ``constrained``, ``sdc``, ``exceptions``, ``power`` and
``mutants`` (26 of 30 and 19 of 20).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - fold-1
     - gating-1
     - gating-2
   * - Setup slack, slow corner
     - +0.598 ns
     - +0.135 ns
     - +0.310 ns
   * - Hold slack, fast corner
     - +0.057 ns
     - +0.074 ns
     - +0.077 ns
   * - Mean clock arrival of ``clk``, slow corner (sign-off)
     - 2.457 ns
     - 3.258 ns
     - 2.362 ns
   * - ``clocks`` check
     - pass
     - 18 items failed
     - pass
   * - Logic cells at synthesis
     - 30,722
     - 21,524
     - 21,557
   * - Register gates, flip-flops behind them
     - 0, 0
     - 260, 6,184
     - 258, 6,160
   * - Mean duty of the gates, weighted by flip-flops
     -
     - 1.13%
     - 1.13%
   * - Clock buffers: above the gates, below them
     - 1,324 in one tree
     - 3,331 in all
     - about 540, 1,465
   * - Lock-up latches
     - 46
     - 616
     - 42
   * - Core workload power
     - 34.26 mW
     - 11.33 mW
     - 10.89 mW
   * - Total workload power
     - 62.48 mW
     - 39.55 mW
     - 39.11 mW

The trees below the gates reach their flip-flops 0.25 to 0.82 ns after the gate's CLK pin
(median 0.43 ns, from the tree builder's report), and the flow's timer now finds the status
flip-flops 0.35 ns before the mean arrival of ``clk`` and every other port register within
0.06 ns of its clock's mean (``flow/report_clock_arrival.tcl``).

Power by part, in mW:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Part
     - fold-1
     - gating-2
     - Plan
     - BIST run, gating-2
   * - Flip-flops (``sequential_power_mw``)
     - 21.56
     - 4.07
     - 3.6 with the gates
     - 5.55
   * - Clock trees (``clock_power_mw``)
     - 10.98
     - 5.23
     - 3.9
     - 8.18
   * - Logic (``combinational_power_mw``)
     - 1.48
     - 1.35
     - 1.5
     - 0.29
   * - SRAMs (``macro_power_mw``)
     - 0.24
     - 0.24
     - 0.24
     - 21.31
   * - Core
     - 34.26
     - 10.89
     - about 9.2
     - 35.32
   * - Pads (``pad_power_mw``)
     - 28.22
     - 28.21
     -
     - 0.23
   * - Total
     - 62.48
     - 39.11
     -
     - 35.56

The clock trees take 1.3 mW more than the plan's estimate. The plan scaled release 1.1's power
per buffer, but the tree above the gates still spans the whole core to reach 258 gates and
1,020 flip-flops, so its buffers drive longer wires than the average of release 1.1's tree.

The BIST run draws 35.3 mW from the core against the sustained workload's 10.9 mW, because all
ten SRAMs are accessed in every cycle and the SRAMs' Liberty models count 21.3 mW for it. The
sustained run is still the peak of the whole chip (39.1 mW against 35.6 mW), but no longer of
the core rails, so the supply reports are made from both runs since commit 0912417.

The four mutants that survived were ``data_valid`` stuck at 1 in the LOOP slot fill, the
repeat sweep register never reset, the enable of LOOP slot 7's word gate inverted (all three in
the new gating logic), and bit 5 of a pending credit count inverted (unchanged logic, a count
that never reaches 32 in the bench). The first three are refuted by the gating proof
(``make gating-equiv``), which was added for them and is run in CI. Three others of the draw were
proved equivalent and replaced.
