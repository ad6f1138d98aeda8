spare-2: 23 clusters within 650 um of wire, and routed slews
============================================================

After run spare-1 and its review, the clusters were designed again (commit 2fe165f): 23 smaller
clusters of 14 logic cells and 5 ties, 437 cells in all, placed where the trial layouts had
logic, with the distance taken as wire length and timed at 650 um. Two layouts were judged by
the sign-off command for slack, electrical, clocks, constraints, structure and power. The
second (commit ab2c0a1, on the RTL whose gated registers have one ``always_ff`` each) is the
first that the spare-cell report judged.

Slews. The first layout failed ``electrical``: a ``sg13g2_nand4_1`` drove a net that the router
had taken round a congested area, 0.13 pF over 192 um between its pins, and sign-off read
2.63 ns of slew against the kit's 2.507 ns. The flow read 2.45 ns, under the limit, and its
routed repair mends only nets past a limit. The routed repair now holds slews to 2.0 ns, and the
second layout passed ``electrical``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - first layout
     - second layout
   * - Setup slack, slow corner
     - +0.407 ns
     - +0.660 ns
   * - Hold slack, fast corner
     - +0.069 ns
     - +0.078 ns
   * - ``electrical``
     - 4 pins over the slew limit
     - pass
   * - Core power
     - not run
     - 11.45 mW (clock trees 5.67 mW)
   * - Spare-cell report
     - not run
     - pass, worst distance 623 um

The spare gates still took the core clock, and their 23 sinks added 0.7 mW of clock power over
release 2.0's 4.97 mW, over the release's 11.0 mW goal. Run spare-3 takes them off the tree.
