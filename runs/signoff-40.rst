signoff-40: first whole sign-off of the 2K die at RTL freeze, the figure run
============================================================================

The RTL has not changed since commit 27d8f79, which brought the 2K RTL and the testbench of both
dies onto main once the testbench passed at every level, and the layout of the frozen RTL is
lay2k-6 of run floorplan-2k (DEF SHA-256 3c48f598...). The 2K die was laid out in the working build by
``make DIE=2k layout`` (commit e759a27) and signed off there at ``pseq_chip_2k`` with ``--record``
and without the release bars, so with the kit's extra rule decks:

.. code-block:: text

   signoff run signoff/pseq_chip_2k.toml -D build=build/2k --record -j 8

It ended SIGNOFF PASS with 29 checks passed after 116 minutes, and renewed the 2K level's rows of
``runs/signoff.csv`` (commit eb17c03). The extra decks took most of the time: DRC ran 115 minutes
from the layout's reading to the last deck, clean, with the 1,006 markers of the recommended pad
exit rules (Pad.fR) inside the pad and bond pad black boxes, where each bond pad meets its I/O
cell, as on the standard die. LVS matched after 48 minutes. No closure step was needed, so this
layout is the 2K die's release layout.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``pseq_chip_2k`` (this run)
     - ``pseq_chip`` (release 3.0, run record30)
   * - Setup at the slow corner, ``func`` and ``bist``
     - +0.469 ns (goal +0.174)
     - +1.215 ns
   * - Hold at the fast corner, every mode
     - +0.112 ns (goal +0.045)
     - +0.106 ns
   * - Core power, workload
     - 10.76 mW (no goal)
     - 10.33 mW
   * - Core power, BIST run
     - 66.43 mW
     - 38.16 mW
   * - Cycles per vector, underruns, capture gap, compare to ``pass_fail``
     - 2.0, 0, 0, 3.80 cycles
     - 2.0, 0, 0, 3.80 cycles
   * - Die, utilization (sign-off's count, whole core)
     - 15,468,489 um\ :sup:`2`, 51.3%
     - 10,504,081 um\ :sup:`2`, 50.8%
   * - Cells: synthesis, placed
     - 23,161, 35,662
     - 22,823, 34,577
   * - Mutants, all and control logic
     - 27 of 30 (90%), 19 of 20 (95%)
     - 27 of 30, 19 of 20
   * - Shift window of the port registers (sign-off's worst from the mean)
     - 1.125 ns against 1.5 ns
     - 1.379 ns

The core draws 0.43 mW more than the standard die's in the workload: 0.12 mW in the 2048x64
macros at the workload's access rate, 0.05 mW of leakage in the larger macros and the extra
cells, 0.13 mW in the longer clock tree and 0.18 mW in the repeaters of the wider core. In the
BIST run, with every macro accessed each cycle, the macros draw 50.16 mW against 24.27 mW, which
is most of the 28.3 mW more.

The project's own checks, run by ``make DIE=2k own-signoff`` on this layout, passed 12 of 12:
the floorplan with the 2K die's committed pads and die, TopMetal2 spacing, current density of the
workload and the BIST run, scan shift of all 16 chains at both corners, BIST of the ten macros at
both corners at 10 ns with the faults planted (the stuck cell of the fourth run in word 1,541 of
the vector SRAM), the two benches' rejections, the pin frame at 100 MHz and its rejection of
windows 5 ns tighter, the four-state reset check (ID 0x5053324B) and the spare-cell report
(REVISION 0x0400, every spare free, the farthest logic cell 731 um from a spare). Every SDF entry
was applied in the netlist runs at both corners, and no instance kept a model delay. The first
attempt of the BIST run's supply reports failed: the 2K level's run named ``test=bist`` carries
the planted stuck bit, so the reports now take that test by its plusargs (commit d163138
).

``make DIE=2k reports`` then gave, at 1.25 times each run's power:

.. list-table::
   :header-rows: 1

   * - Run
     - Core power
     - IR drop, VDD
     - IR drop, VSS
     - Current density, worst share of the limit (bar 70%)
   * - workload
     - 10.80 mW, 10.0 mA
     - 0.125%
     - 0.088%
     - 13.2% (a Metal1 rail)
   * - BIST run
     - 66.40 mW, 61.5 mA
     - 0.380%
     - 0.342%
     - 57.1% (a Metal1 rail at a capture flop of channel 3's collar)

The BIST run's worst Metal1 rail comes to 57.1% of the limit, against 21.8% on the standard die
at 125 MHz, because nine 2048x64 macros and their capture flops switch every cycle. It passes the
70% bar with 13 points to spare.

Port figures on the flow's extraction at 100 MHz (``flow/report_grade_paths.tcl``): the load
port's capture flops keep +2.276 ns of setup and +0.758 ns of hold behind five delay cells, the
status pins change 5.35 ns (``pass_fail``) and 5.52 ns (``busy``) after the ``clk`` pin's edge,
within the 7.4 ns that the board's 2.6 ns leaves of the period, and in ``shift`` the ``ld_clk``
flops lie 0.62 ns before the mean, 0.88 ns inside the window. The vector pins against the ``clk``
pin's edges on sign-off's parasitics (``make pin-frame``): drive +1.105 ns of setup and +1.374 ns
of hold at the slow and fast corners.

Not checked here: the release bars, and the standard die's levels, which ran in run release-40.
