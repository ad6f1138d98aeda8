read-2k: the 2048x64 read and the macro inputs
==============================================

The 2K die keeps one-cycle SRAM reads with the standard die's 0.9 ns macro clock advance
(specification, section Read timing of the 2K die). The plan scaled run trial-8ns to about
+0.50 ns for the 2048x64 read at 10 ns with that advance, and put the floor of the advance at
about 0.6 ns for the setup goal of +0.174 ns. This run times every macro's read and inputs on the
2K die's layout at the RTL freeze (commit e759a27, DEF SHA-256 3c48f598...), with
``make DIE=2k die-paths`` on sign-off's parasitics of run signoff-40 and its 5% derate, one mode
and corner a session. The ``bist`` mode gives the same figures as ``func`` for every macro, since
a BIST read takes the same path from the macro's output into its collar's capture register, and
the inputs' worst pins there are the BIST port's.

.. list-table::
   :header-rows: 1

   * - Macro
     - Read setup, slow (ns)
     - Inputs' setup, slow (ns)
     - Inputs' hold, slow (ns)
     - Inputs' hold, fast (ns)
   * - channel 0 (tier 0, east)
     - +0.625
     - +5.527
     - +0.415
     - +0.162
   * - channel 1 (tier 1, east)
     - +0.536
     - +5.957
     - +0.434
     - +0.163
   * - channel 2 (tier 1, west)
     - +0.437
     - +7.365
     - +0.432
     - +0.140
   * - channel 3 (tier 2, east)
     - +0.774
     - +5.093
     - +0.412
     - +0.161
   * - channel 4 (tier 0, west)
     - +0.785
     - +6.806
     - +0.384
     - +0.152
   * - channel 5 (tier 1, middle)
     - +0.608
     - +6.820
     - +0.407
     - +0.129
   * - channel 6 (tier 2, west)
     - +0.710
     - +5.073
     - +0.383
     - +0.154
   * - channel 7 (tier 2, middle)
     - +0.738
     - +6.626
     - +0.377
     - +0.152
   * - parallel SRAM (tier 0, middle)
     - +0.606
     - +7.106
     - +0.386
     - +0.165
   * - fail log, 512x32 (west strip)
     - +2.754
     - +6.671
     - +0.447
     - +0.162

The worst read, channel 2's at +0.437 ns, holds the setup goal by 0.26 ns, and the parallel
SRAM's read comes to +0.606 ns against the plan's +0.49 ns. The reads spread over 0.35 ns with
the depth of the capture flops' clock tree at each macro. The macros' inputs lose the advance
and keep over 5 ns of setup. Their hold binds at the slow corner, where the kit asks about 1 ns of
the data and address pins, and is met by +0.38 ns there and by +0.13 ns at the fast corner with
no delay cells on those pins. A lower advance would move each read and each slow-corner hold by
the same amount the other way, so 0.9 ns stays.

On the flow's own extraction, the same layout gave the worst read +0.437 ns and the inputs' hold
+0.325 to +0.394 ns at the slow corner (run floorplan-2k's lay2k-6). The cross-die paths on
sign-off's parasitics at the slow corner: the channels' flags into the parallel sequencer
+3.889 to +4.560 ns with 0.06 ns of wire, the compare pins to their capture flops +5.591 ns, and
the way into ``pass_fail`` +3.393 ns with 0.19 ns of wire.

Not checked here: a minimum cycle time of the 2048x64 macro, which its Liberty does not give.
BIST of the ten macros on the final netlist at 10 ns, at both corners, is the evidence that 10 ns
is a legal cycle with a 9.05 ns access.
