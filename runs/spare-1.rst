spare-1: the first layouts with spare cells
===========================================

The first layout with spare cells (commit c428593) held 18 clusters of 25 cells, 450 in all, and
the 32 revision tie cells. Each cluster was three ``sg13g2_inv_2``, one ``sg13g2_buf_4``, four
``sg13g2_nand2_2``, four ``sg13g2_nor2_2``, two ``sg13g2_a21oi_2``, two ``sg13g2_mux2_2``, two
``sg13g2_sdfrbpq_1`` behind one ``sg13g2_slgcp_1`` on the core clock, five tie-low and one
tie-high cells. ``make layout`` built it with release 2.0's flow and the new floorplan step, and
the sign-off command judged it in a partial run (``--only`` structure, equiv, rtl, crossings,
electrical, constrained, clocks, slack, sdc, exceptions, placement). A second layout (commit
d97aea2) moved the west and north clusters and raised the routed repair's setup margin. It was
judged for slack, electrical, clocks, structure and power.

What it showed
--------------

Synthesis kept every spare and revision cell, 482 in all, and each revision bit's net reached a
pin of the read logic. The scan stitch left the 36 spare flip-flops off the chains. Structure,
equivalence, the RTL check, crossings, electrical, constraints and clocks passed, so sign-off
takes unloaded outputs and tied inputs as they are.

Setup slack fell to +0.013 ns, from release 2.0's +0.224 ns. The path runs from
``u_parallel.cur_played`` across the core to the gate enable of ``u_fail_log.u_half_gate``,
through drive-1 cells on long wires (an inverter into 235 fF). The flow's own report gave the
same path +0.600 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - On the worst path
     - Flow (router's extraction)
     - Sign-off
   * - Wire on the first inverter's output
     - 216 fF
     - 235 fF
   * - Data path, clock to gate enable
     - 7.69 ns
     - 8.27 ns
   * - Slack
     - +0.600 ns
     - +0.013 ns

The router's extraction reads long nets 8 to 10% lighter than sign-off's, and the flow's worst
slack was the ``pass_fail`` port (+0.433 ns), so its repair left this path alone. The routed
repair now aims at 0.8 ns, which in the second layout brought setup to +0.615 ns and hold to
+0.077 ns. On this design the flow's report and sign-off agree within 0.6 ns on long paths and
differ in sign on short port paths: the flow gave the ``pass_fail`` port +0.433 ns against
sign-off's +0.518 ns.

Coverage. 810 logic cells of the first layout lay more than 550 um from every cluster, in the
west column above the fail-log SRAM and at both ends of the north band, where the register unit
and pad buffers had been placed. The second layout moved clusters there, and an independent
review then found the distance measured as a straight line where an ECO wire runs as wire
length (section Spare cells and revision of the specification, review rows V3 and V4). Run
spare-2 redesigns the clusters for that.

Power. The second layout's core power was 11.42 mW against release 2.0's 10.67 mW. Clock power
rose from 4.97 to 5.46 mW, with the 18 spare gates as sinks of the core clock and a drive-16
root buffer below each.

Not checked: the first layout's power, and the bench, gate-level, coverage and mutant checks,
which waited for the testbench's REVISION tests.
