release-21: release 2.1 from a clean checkout
=============================================

A clean clone of commit 0c3bc48 with an empty ``build`` folder ran ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt the layout, the hand-off views, the sign-off command's whole
run with the release bars, the project's own checks, and the reports: supply reports of the
sustained workload and of the BIST run, port registers' clock arrival, the gate duty and the
spare-cell report. It ended with exit 0 after 53 minutes on this machine's 15 cores, for
its first half beside a full sign-off of the same layout in the working build.

The sign-off command's lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  placement    3 of 3 items passed, 94 s
   PASS  antenna      1 of 1 items passed, 121 s
   PASS  crossings    16 of 16 items passed, 131 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  electrical   28 of 28 items passed, 144 s
   PASS  grid         11 of 11 items passed, 147 s
   PASS  slack        63 of 63 items passed, 149 s
   PASS  corners      15 of 15 items passed, 151 s
   PASS  rtl          6 of 6 items passed, 281 s
   PASS  bench        17 of 17 items passed, 283 s
   PASS  clocks       39 of 39 items passed, 397 s
   PASS  constrained  26 of 26 items passed, 398 s
   PASS  exceptions   3 of 3 items passed, 398 s
   PASS  sdc          34 of 34 items passed, 404 s
   PASS  macros       11 of 11 items passed, 534 s
   PASS  power        5 of 5 items passed, 770 s
   PASS  gatesim      24 of 24 items passed, 832 s
   PASS  coverage     3 of 3 items passed, 862 s
   PASS  routing      4 of 4 items passed, 866 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  mutants      2 of 2 items passed, 1344 s
   PASS  lvs          26 of 26 items passed, 1898 s
   PASS  drc          3 of 3 items passed, 1945 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS pseq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults


The record check found every main figure within 2% of ``runs/signoff.csv``, which the figure run
record21 had renewed on the same layout: the release run's ``build/pnr/final.def`` is the same,
byte for byte, as that of the working build in which the figure run and run spare-3's layout 9
were made. The own checks ended ``9 passed, 0 failed``: floorplan (51.8% against the 52%
plan, spare and tie cells counted), TopMetal2 spacing, current density of both runs, scan shift of
all 16 chains at both corners with no timing-check violation, BIST of all ten macros at both
corners with the planted faults seen, the system testbench's BIST run on the netlist, both
benches' rejections of their bad inputs, and the four-state reset check. The reports passed,
the spare-cell report and the gate duty report (23 spare gates shut) among them.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - release-2 (release 2.0)
     - release-21
   * - Setup slack, slow corner, ``func`` and ``bist``
     - +0.224 ns (``pass_fail``)
     - +0.466 ns (``busy``)
   * - Hold slack, fast corner
     - +0.095 ns
     - +0.117 ns
   * - Core power at the sustained workload
     - 10.67 mW
     - 10.72 mW
   * - Clock trees, flip-flops and gates, logic, SRAMs
     - 4.97, 4.07, 1.40, 0.24 mW
     - 4.99, 4.10, 1.40, 0.24 mW
   * - Whole workload power (pads)
     - 38.89 mW (28.21)
     - 38.94 mW (28.22)
   * - BIST run, whole and core
     - 35.18, 34.95 mW
     - 35.30, 35.06 mW
   * - IR drop at 1.25 times the BIST run's power, VDD and VSS
     - 0.211%, 0.164%
     - 0.209%, 0.193%
   * - Worst Metal1 rail current, BIST run
     - 24.0%
     - 22.3%
   * - Logic cells at synthesis, all cells
     - 21,632, 22,222
     - 21,894, 22,694
   * - Placed cells, cell area
     - 32,643, 753,306 um2
     - 34,724, 775,563 um2
   * - Utilization (sign-off's, whole core)
     - 50.5%
     - 50.9%
   * - Wire length
     - 2,845,447 um
     - 3,019,972 um
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Line and branch coverage
     - 99.3%, 99.1%
     - 99.3%, 99.1%
   * - Testbench run time
     - 45.8 s
     - 54.9 s
   * - Lock-up latches
     - 41
     - 49

Spare-cell report (``make spare-report``) on this layout: 469 fixed cells (437 spare, 32 revision),
none moved, changed, missing or added, no connection fault, every revision bit on its own cell
and beside its pair, every unit's budget met within 650 um of wire, and the worst distance from a
logic cell to a spare 586 um (``sg13g2_a21oi_2``, a hold buffer at the east edge).

Not run or not checked: the kit's extra rule decks, which the release bars leave out (release 2.0's
layout passed them in run signoff-5). The BIST netlist simulation at the slow corner shows 369
timing-check violations on 363 instances, none in a judged window or class, and none at the fast
corner. These were not classed one by one.

CI ran ``.ci/run`` on the same commit in another clean clone with an empty HOME, beside the
release run: 6 passed, 0 failed, in 10 minutes.
