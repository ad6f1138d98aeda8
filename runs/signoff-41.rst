signoff-41: figure runs of the mended RTL at the three levels
=============================================================

Both dies were laid out from the mended RTL with the clock-tree change of run power-41 (commit
4ecd3b7) in the working build, at 7 threads (the flow's results do not depend on the count), and
each level was run with ``--record`` on the checks that give the recorded figures:

.. code-block:: text

   signoff run signoff/LEVEL.toml -D build=BUILD --record --only bench,size,placement,routing,
     power,ir,slack,exceptions,constrained,electrical,clocks,goals --out BUILD/so_fig -j 4

Each ended SIGNOFF PARTIAL with the twelve checks passed and renewed its level's rows of
``runs/signoff.csv`` (commit 182d417), read back equal to each run's figures. The netlists and
routed DEFs were:

.. code-block:: text

   9cfac68058d5cb89ccb0ad9af3c193b4e6fe4607a0bdc66f46ce1a180b4cbf89  build/synth/pseq_chip.v
   3ca11278d36604acbd351ef30fcf40b800ff1110e00c1496cf9a39a3c8da9738  build/pnr/final.def
   8e5a406cb259627a8a8536cd542e7af704f0e717626ff9c865e668772961edb3  build/2k/synth/pseq_chip.v
   a959bee09673e3190b4c5e69d3e390dc1ad0232d56600f8cc9f69eda35a4c7f3  build/2k/pnr/final.def

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``pseq_chip``
     - ``pseq_chip_125``
     - ``pseq_chip_2k``
   * - Setup, slow corner
     - +0.991 ns (release 4.0: +1.215)
     - +0.231 ns (+0.215)
     - +0.519 ns (+0.469)
   * - Hold, fast corner
     - +0.096 ns (+0.106)
     - +0.096 ns (+0.106)
     - +0.112 ns (+0.112)
   * - Core power, workload
     - 10.53 mW (10.33)
     - 12.80 mW (12.55)
     - 10.74 mW (10.76)
   * - Compare to ``pass_fail``, pin to pin
     - 4.54 cycles
     - 4.42 cycles
     - 4.54 cycles
   * - Synthesis cells, cell area
     - 22,862, 750,341 um\ :sup:`2`
     - the same layout
     - 23,166, 757,229 um\ :sup:`2`
   * - Shift window of the port registers (worst from the mean, bar 1.5 ns)
     - 1.453 ns, ``u_spi.tx_shift[22]``
     - the same layout
     - 1.445 ns, a vector flop

The worst setup paths are the parallel SRAM's read into its collar at 125 MHz, a vector pin's
output at 100 MHz and channel 5's 2048x64 read on the 2K die. In the first layout of the mended
RTL the worst at 125 MHz had been a lock-up latch's half cycle into a vector flop's scan input, at
+0.049 ns. In ``shift`` the SPI flip-flops now take ``clk`` through the test mux, the frame gate and
its tree, and the latest of them lies 1.453 ns after the mean, the standard die's narrowest port
window. At 125 MHz the vector clock's port registers lie within 0.491 ns of their mean against
0.5 ns (``u_vector_io.cmp_start[3]``).

Not run here: lock, design, coverage, mutants, gatesim, equivalence, rtl, structure, crossings,
frozen, macros, grid, antenna, DRC, LVS, corners, parasitics, sdc, rebuilt and the own checks,
which the release run makes on the same layouts. The kit's extra rule decks were not run on these
layouts.
