signoff-2: whole sign-off run on the routed, filled GDS
=======================================================

The sign-off command ran in full, with ``--record``, on route-2 (commit f172edb): the RTL frozen
at a34388a, the pad-stub fix, chains starting at the strobe flops. Every mode (``func``, ``bist``,
``shift``) was timed at the slow and fast corners. Lines from the run::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    16 of 16 items passed
    PASS  slack        63 of 63 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed

The static drop was 0.14% on VDD at the workload's power (limit 1.6%, which is 2% at 1.25
times that power). The bench figures were 10,040 vectors in 20,080 core cycles, no underrun, a
capture gap of 0 vectors and a compare-to-pass/fail latency of 3.8 core cycles.

DRC with the density rules found no counted marker in any deck; the back-end deck reported
1,006 ``Pad.fR`` markers, all of the kit's bond pad against its I/O cell, which sign-off notes and
does not count. The run ended::

    SIGNOFF PASS pseq_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures (setup slack +0.478 ns, hold +0.080 ns, 62.3 mW) are in ``runs/signoff.csv``.

The project's own checks on the same layout: the floorplan check passed, the scan shift passed
on all 16 chains of the final netlist, BIST passed on the final netlist, the four-state reset
check passed, and the current-density check gave 18.0% of the limit at 1.25 times the
workload's power as its worst item. The path inside the pad and bond-pad cells has no segment in
sign-off's network and was not checked.
