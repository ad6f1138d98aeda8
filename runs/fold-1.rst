fold-1: release 1.1's function laid out again, the baseline of release 2.0
===========================================================================

Commit 76ced70 folds the stop-on-fail patches into ``rtl/``, ``tb/`` and ``model/``, so that
``rtl/`` is release 1.0's RTL with release 1.1's change, and 5a0f52c only updates
``tools/README.rst``. ``make layout`` of 5a0f52c in a separate checkout with an empty build
folder ran the release flow unchanged, in 10 minutes on 8 threads. The sign-off command then ran
its ``power`` check and, separately, ``slack`` and ``clocks`` on that layout. This layout is the
before column of every comparison of release 2.0. Release 1.1's own figures (runs eco-1 and
release-11) come from release 1.0's routed database with the ECO, not from this layout.

Results
-------

Synthesis gave 30,722 logic cells (32,612 standard cells, 7,161 registers, two clock gates).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - fold-1
     - Release 1.1 (eco-1)
   * - Setup slack, slow corner (``func``)
     - +0.598 ns
     - +0.350 ns
   * - Hold slack, fast corner
     - +0.057 ns
     - +0.059 ns
   * - Status pins' setup slack (``pass_fail``, ``busy``)
     - +0.649, +0.598 ns
     - +0.350 ns
   * - Worst vector pin's setup slack
     - +1.106 ns (``ch_drive``)
     - +1.25 ns
   * - Mean clock arrival of ``clk``'s registers, slow corner
     - 2.457 ns
     -
   * - Workload power
     - 62.48 mW
     - 62.2 mW
   * - of which pads (``pad_power_mw``)
     - 28.22 mW
     - 28.2 mW
   * - Core (the rest)
     - 34.26 mW
     - 34.0 mW
   * - Flip-flops (``sequential_power_mw``)
     - 21.56 mW
     - 21.5 mW (release 1.0's layout)
   * - Clock trees (``clock_power_mw``)
     - 10.98 mW
     - 10.8 mW (release 1.0's layout)
   * - Logic (``combinational_power_mw``)
     - 1.48 mW
     - 1.4 mW (release 1.0's layout)
   * - SRAMs (``macro_power_mw``)
     - 0.24 mW
     - 0.24 mW

The clock tree held 1,324 buffers over 7,161 flip-flops, with 46 lock-up latches in the scan
chains. The power check's note says that glitch power is left out, since the activity comes from
a run without cell delays.

The BIST simulation on this layout's netlist with the slow corner's delays (``make bist-sims``)
found the planted faults but failed its own timing-check rule: two violations after 1,000 ns lie
outside the synchronizers' first stages, both setup checks on
``u_core.u_clkrst.u_ld_rst_sync.rst_n_sync`` at 229.8 us. The total was 81 violations on 76
instances, against 457 and 212 on releases 1.0 and 1.1. Release 2.0's are sorted in its own run
record.
