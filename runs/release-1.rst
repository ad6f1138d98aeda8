release-1: release 1.0 from a clean checkout
============================================

A fresh clone of commit 5b5f5de, with ``build`` an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt every result from committed files, ran the sign-off command's whole run with the
release bars, then the project's own checks and the supply reports, and ended with exit status 0
after 3,238 s (54 minutes) of wall time on 8 threads. The commit differs from signoff-4's
d2a6a2f only in documents, run records, CI and the two script fixes of signoff-4, so the layout
inputs hash the same and the routed DEF is the same byte for byte. The GDS has the same size and
differs in 2,064 bytes, beginning with the library header's time stamp. The release run's DRC
and LVS ran on its own stream.

The sign-off command's verdict, with nothing in ``signoff/pending``::

    PASS  drc          3 of 3 items passed, 2050 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 1006 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          26 of 26 items passed, 2286 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pseq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars leave out the kit's extra rule decks for a design of this size. signoff-4 ran
them on the same layout with 0 markers. ``record`` compared the run's figures with those of
signoff-4 in ``runs/signoff.csv`` and found them within 2%.

The project's own checks (``scripts/own_signoff.sh``)::

    floorplan          utilization 51.7% (target 52%), no cell in the keep-out, 0 macro faults
    tm2_spacing        TM2 SPACING PASS
    current_density    CURRENT DENSITY PASS: worst item of every class against 70% of the limit
    scan_shift         16 passed, 0 failed at the slow and at the fast corner
    bist_final_netlist 3 passed, 0 failed at each corner; the system testbench's bist at zero delay
    scan and BIST benches reject a chain with a flop missing and a fault not planted
    reset_xcheck       XCHECK PASS
    9 passed, 0 failed

Lines of ``build/reports/netlist_sims.log``, the final netlist with each corner's SDF::

    scan shift, final netlist, slow corner
    delays: slow corner, pseq_chip.slow.sdf, late values
    annotated: cells 41051/41051, cell paths 157945 of 157945, wires 109725 of 109818
    timing-check violations: 0 on 0 instances
    chain  0: length 448, measured 448, 1 lock-up latches, 65 bits and 448 flop states match: pass
    chain 15: length 447, measured 447, 1 lock-up latches, 66 bits and 447 flop states match: pass
    16 passed, 0 failed
    BIST, final netlist, slow corner
    timing-check violations: 457 on 450 instances
    timing-check violations judged: 0 (from 1000 ns, not on [.]stage1[$]|[.]u_load_port[.])
    bist run 1: fault planted in channel 3 SRAM, BIST_RESULT 000103f7 after 107.9 us,
        pass flags 3f7, expected 3f7: pass
    bist run 2: fault planted in fail-log SRAM, BIST_RESULT 000101ff after 107.9 us,
        pass flags 1ff, expected 1ff: pass
    BIST PASS

The fast corner gives the same chain lines and BIST results with no timing-check violation. The
slow corner's 457 violations of the BIST run lie at the first stages of the load port's
synchronizers, on load-port flops whose reset BIST asserts, or in the first 1,000 ns, where the
bench does not judge them. The 93 wires without a delay are the bond pads' connections, which
the netlist leaves out.

The supply reports repeat signoff-4's figures: at 1.25 times the workload's power the worst
static drop is 0.208% on VDD and 0.178% on VSS, and the worst current-density item is a Metal1
cell pin at 21.5% of its limit.

Not checked: the kit's extra rule decks in this run (signoff-4 ran them), the path inside the pad
cells and bond pads, and the system testbench's BIST test with delays.
