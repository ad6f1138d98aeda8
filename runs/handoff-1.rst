handoff-1: hand-off views, netlist simulations and supply reports on f172edb's layout
=====================================================================================

The hand-off targets ran on route-2 (commit f172edb), the layout that signoff-2 signed off, and
the supply reports read signoff-2's ir results. ``make handoff`` wrote every view and its check
passed::

    pass liberty: every delay arc of the fast model under the slow model's, closest clk to
         par_drive[3]: 5.058 ns fast, 11.715 ns slow
    pass spef: wire capacitance 662.6 pF slow, 520.6 pF fast
    pass readback: drivers without parasitics after reading the slow SPEF: 0 unannotated,
         0 partially unannotated
    HANDOFF CHECK PASS: 41 passed, 0 failed

The simulator takes SDF, so the scan shift and the BIST ran on the final netlist with the
extracted delays of the slow corner (late values) and of the fast corner (early values). Lines
from ``build/reports/netlist_sims.log``::

    scan shift, final netlist, slow corner
    annotated: cells 41847/41847, cell paths 161093 of 161093, wires 111544 of 111638
    timing-check violations: 0 on 0 instances
    chain  0: length 454, measured 454, 1 lock-up latches, 65 bits and 454 flop states match: pass
    chain 15: length 453, measured 453, 1 lock-up latches, 66 bits and 453 flop states match: pass
    16 passed, 0 failed
    BIST, final netlist, fast corner
    timing-check violations judged: 0 (from 1000 ns, not on [.]stage1[$]|[.]u_load_port[.])
    bist run 1: fault planted in channel 3 SRAM, BIST_RESULT 000103f7 after 107.9 us,
         pass flags 3f7, expected 3f7: pass
    bist run 2: fault planted in fail-log SRAM, BIST_RESULT 000101ff after 107.9 us,
         pass flags 1ff, expected 1ff: pass
    BIST PASS

The fast corner and the slow corner gave the same chain lines. The system testbench's ``bist``
test was first run with the slow corner's delays and failed after the first BIST, at the
run that follows it: its monitor expects every drive pin to change exactly at a ``clk`` edge
("drive pin 0 changed 0.32 ns after a clk edge") and took the first vector for an odd edge. The
bench is written for zero delay, so BIST with delays got a bench of its own that reads only
over SPI (``tests/bist``), and the system bench's test stays at zero delay, where it passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Delays
     - Result
   * - scan shift, 16 chains
     - slow SDF, fast SDF
     - 16 of 16 at each, no timing-check violation
   * - BIST bench, three runs
     - slow SDF, fast SDF
     - pass at each, both planted faults seen
   * - system testbench, ``bist``
     - zero
     - BENCH PASS
   * - system testbench, ``bist``
     - slow SDF
     - fails in the bench's pin monitor, not run further

The supply reports on signoff-2's ir run give a worst static drop at 1.25 times the workload's
power of 1.886 mV (0.175%) on VDD and 1.771 mV (0.164%) on VSS, both at
``clkbuf_3_6__f_clk_tree10198``, fed nearest from ``u_pad_vdd_s1`` and ``u_pad_vss_e0``. The
worst current-density item is a flop's VSS pin on Metal1 at 28.6% of its limit. The 18.0% that
the README gave before came from the ir run of an earlier layout, not from signoff-2's.

Not checked: the path inside the pad cells and bond pads, the bond wires and the package; the
physical netlist's supply connections; the values of the Liberty arcs against a path-by-path
timing of the layout; and the fast-corner timing of the process monitor, which has a
slow-corner view only.
