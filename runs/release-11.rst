release-11: release 1.1 from a clean checkout
=============================================

A fresh clone of commit 776090a, with ``build`` an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt release 1.0's layout and hand-off views, then the ECO of release 1.1 on that routed
database with its own views, and ran both levels side by side: the sign-off command's whole run
with the release bars, the project's own checks and the supply reports, each level on 8
threads. It ended with exit status 0 after 3,881 s (65 minutes) of wall time: 27 minutes for both
layouts and all hand-off views, and 38 for both sign-offs with their checks and reports.

Release 1.0's routed DEF is the same byte for byte as release-1's, and the ECO's is the same as
eco-1's. Release 1.0 therefore still rebuilds from this checkout, and its level's ``record``
check found its figures within 2% of the ones recorded for release 1.0.

The sign-off command's verdicts, with nothing in any pending list::

    SIGNOFF PASS pseq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pseq_chip_eco1: 32 passed; not applicable: rebuilt, levels

Lines of the ECO's report::

    PASS  frozen       6 of 6 items passed
          note: placement: frozen.except allows 58 changes
          note: clock_tree: frozen.except allows 1 changes
    PASS  drc          3 of 3 items passed, 1852 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          26 of 26 items passed, 1997 s
    PASS  goals        10 of 10 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       22 of 22 items passed
    figures: setup_slack_ns=0.3498 hold_slack_ns=0.058515 power_mw=62.196 cell_area_um2=7.7026e+05

The release bars leave out the kit's extra rule decks at this size. eco-1 ran them on the same
ECO layout with 0 markers, and signoff-4 on release 1.0's.

The project's own checks passed nine of nine at each level. On the ECO's layout::

    floorplan          utilization 51.8% (target 52%), no cell in the keep-out, 0 macro faults
    tm2_spacing        TM2 SPACING PASS
    current_density    CURRENT DENSITY PASS: worst item of every class against 70% of the limit
    scan_shift         16 passed, 0 failed at the slow and at the fast corner
    bist_final_netlist 3 passed, 0 failed at each corner, and the system testbench's bist
    scan and BIST benches reject a chain with a flop missing and a fault not planted
    reset_xcheck       XCHECK PASS on the patched RTL
    9 passed, 0 failed

At 1.25 times the workload's power the worst static drop is 0.208% on VDD and 0.178% on VSS at
both levels, and the worst current-density item is a Metal1 rail at 21.5% of its limit. The BIST
run of the final netlist at the slow corner reports 457 timing-check violations on release 1.0's
netlist and 212 on the ECO's, every one where the bench does not judge them (first stages of the
load port's synchronizers, load-port flops under BIST's reset, the first 1,000 ns). Why the
count differs between the two netlists was not analysed.

Not checked: the kit's extra rule decks in this run, the path inside the pad cells and bond pads,
and the system testbench's BIST test with delays.
