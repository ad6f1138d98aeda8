spare-3: spare gates off the clock tree, and the clock tree's leaves
====================================================================

Five layouts closed the release's power and timing goals. Each was judged by the sign-off
command for slack, electrical, clocks, constraints, structure and power, and by the spare-cell
report.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 14 14

   * - Layout
     - Change (commit)
     - Core power
     - Setup
     - Hold
     - Clocks
   * - 5
     - spare gates tied off at the clock (f6ce7a0), west clusters at the macro rows
     - 10.72 mW
     - +0.048 ns
     - +0.079 ns
     - pass
   * - 6
     - latch after the status flops, ``spare_regs`` by the register logic (462e3d6)
     - 11.39 mW
     - +0.488 ns
     - +0.043 ns
     - pass
   * - 7
     - clock trees of drive 2 to 8 only, hold margin 0.07 ns (86089dd)
     - 10.76 mW
     - +0.548 ns
     - +0.099 ns
     - ``shift`` window 1.68 ns
   * - 8
     - drive 16 back, core clock leaves set to drive 8
     - 11.07 mW
     - +0.615 ns
     - +0.090 ns
     - status flops 0.54 ns early
   * - 9
     - leaves of every switching tree set to drive 8, status advance 0.2 ns (11c19fe)
     - 10.72 mW
     - +0.466 ns
     - +0.117 ns
     - pass

Layout 5. With the spare gates off the tree, clock power came back to 4.94 mW. Setup fell to
+0.048 ns on the ``busy`` pin: the hold repair had put a ``sg13g2_dlygate4sd3_1`` (0.66 ns) on
the net from the ``busy`` flop to its pad, which it shares with the scan path to the next flop
of the chain. That flop takes ``clk`` 0.3 ns later than the status flops, which are advanced for
their pins. The status flops now form a clock branch of their own for the stitch, so a lock-up
latch after them takes the shift hold.

Layouts 6 to 8. The clock trees' power moved by up to 0.7 mW between layouts with the same
spares. In layout 6 the core tree held 318 buffers against 281, and the vector clock's tree 78
against 39, and its 45 drive-16 leaves with one to seven sinks and slews of 0.03 to 0.13 ns took
1.2 mW. A tree of drive 2 to 8 alone (layout 7) was deeper and brought the load port's FIFO
1.68 ns after the mean of ``clk`` in ``shift``, past the 1.5 ns window. Setting the core tree's
drive-16 leaves to drive 8 after the build (layout 8) kept the window but moved the mean later,
and the status flops came 0.54 ns early, past the 0.5 ns window.

Layout 9 sets the drive-16 leaves of every tree that switches in every cycle (core, vector, load
and SPI clocks) to drive 8, 75 leaves, and advances the status flops by 0.2 ns. It met every goal
that was run:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - release 2.0
     - layout 9
   * - Core power (clock trees)
     - 10.67 mW (4.97)
     - 10.72 mW (4.99)
   * - Setup slack, slow corner
     - +0.224 ns
     - +0.466 ns (``busy`` pin)
   * - Hold slack, fast corner
     - +0.095 ns
     - +0.117 ns
   * - Status flops before their clock's mean
     - 0.37, 0.39 ns
     - 0.32 ns (``pass_fail``)
   * - ``shift`` window of ``clk``
     - within 1.5 ns
     - 1.46 ns
   * - Spare-cell report
     -
     - pass, worst distance 586 um

The flow's own report and sign-off. On layout 9 the flow's report gave setup +0.323 ns and hold
+0.111 ns at ``func``, against sign-off's +0.466 and +0.117 ns. Hold agrees within 0.01 ns. Setup
differs on the status ports, which the flow reads 0.14 ns lower, while on long paths between
registers the router's extraction reads less wire capacitance than sign-off's (run spare-1, up
to 0.59 ns earlier on an 8 ns path). The routed repair's 0.8 ns margin covers that.

The ``shift`` window of ``clk`` is met by 0.04 ns, and the layout is the release's, so the
release run repeats it.
