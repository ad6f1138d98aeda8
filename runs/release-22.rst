release-22: release 2.2 from a clean checkout
=============================================

A clean clone of commit c29dcaf with an empty ``build`` folder ran ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 2.1's layout and found its routed DEF the same as
release-21's (``the base's routed DEF is release 2.1's (sha256 d7655b64...)``), patched a copy of
the RTL, testbench and model, synthesized it, made the change on the routed database, and ran the
change's layout, hand-off views, the sign-off command's whole run of ``pseq_chip_eco2`` with the
release bars, the project's own checks, the reports, the change's paths on sign-off's parasitics,
the mask comparison, the change's picture and its wire report. It ended with exit 0 after 65
minutes on this machine's 15 cores, beside two CI runs in other clean clones for its first 40.

The sign-off command's lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 107 s
   PASS  placement    3 of 3 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  crossings    16 of 16 items passed, 133 s
   PASS  grid         11 of 11 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  electrical   28 of 28 items passed, 146 s
   PASS  slack        63 of 63 items passed, 152 s
   PASS  corners      15 of 15 items passed, 153 s
   PASS  frozen       14 of 14 items passed, 222 s
   PASS  rtl          6 of 6 items passed, 340 s
   PASS  bench        17 of 17 items passed, 399 s
   PASS  exceptions   3 of 3 items passed, 460 s
   PASS  constrained  26 of 26 items passed, 460 s
   PASS  clocks       39 of 39 items passed, 460 s
   PASS  sdc          34 of 34 items passed, 461 s
   PASS  power        5 of 5 items passed, 844 s
   PASS  macros       11 of 11 items passed, 890 s
   PASS  gatesim      24 of 24 items passed, 932 s
   PASS  coverage     3 of 3 items passed, 938 s
   PASS  routing      4 of 4 items passed, 941 s
   PASS  ir           2 of 2 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1556 s
   PASS  drc          3 of 3 items passed, 2030 s
   PASS  lvs          26 of 26 items passed, 2104 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS pseq_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults
   PASS: every path of the change meets its checks on sign-off's parasitics
   PASS: every layer outside the change's masks is the same

Nothing was pending, and the DRC ran the kit's deck without its extra rules, which the release
bars leave out (``note: the kit's extra rules were not run: this is a release of over 10,000
cells``); run eco-2 ran them on the same layout. The record check found every main figure within
2% of ``runs/signoff.csv``, which the figure run record22 had renewed on the same layout: the
release run's ``build/eco2/pnr/final.def`` is the same, byte for byte, as run eco-2's (sha256
3f998691...), and so are its routed picture, its path report and its mask comparison.

The own checks ended ``9 passed, 0 failed``: floorplan (51.8%), TopMetal2 spacing, current
density of both runs, scan shift of all 16 chains at both corners (chains 9 and 11 at 450
flip-flops, with the two new ones, no timing-check violation), BIST of all ten macros at both
corners with the planted faults seen, the system testbench's BIST run on the netlist, both benches'
rejections of their bad inputs, and the four-state reset check on the patched RTL. The reports
passed: supply reports of both runs, clock arrival, the gate duty (the change's two gates at
0.00% and 0.21%, the other 21 spare gates shut), the spare-cell report (``spare cells: PASS``,
REVISION 0x0202 read from the layout) and the BIST violation classes (370 and 0, two classes, none
open). ``make eco-paths`` ended ``PASS: every path of the change meets its checks on sign-off's
parasitics`` and ``make eco-masks`` ``PASS: every layer outside the change's masks is the same``,
with ``masks that differ: Metal2 Metal3 Metal4 Via1 Via2 Via3``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 2.2 (release-22)
     - Release 2.1 (release-21)
   * - Setup slack, ``func`` and ``bist``, slow corner
     - +0.466 ns
     - +0.466 ns
   * - Hold slack, fast corner
     - +0.117 ns
     - +0.117 ns
   * - Core power at the sustained workload
     - 10.73 mW
     - 10.72 mW
   * - BIST run: whole, core (release 2.2's BIST test has one more BIST run)
     - 38.67 mW, 38.48 mW
     - 35.30 mW, 35.06 mW
   * - Static drop at 1.25 times the BIST run's power, VDD and VSS
     - 0.226%, 0.206%
     - 0.209%, 0.193%
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 45
     - n/a
   * - Synthesis of the RTL: logic cells, all cells
     - 21,896, 22,676 (the change's used spares written as logic)
     - 21,894, 22,694
   * - Mutants caught, all and control
     - 26 of 30 (4 equivalent), 19 of 20
     - 27 of 30, 19 of 20
   * - Line and branch coverage
     - 99.3%, 99.1%
     - 99.3%, 99.1%
   * - Testbench's twelve runs
     - 67 s
     - 52 to 65 s

The testbench's time moves with the machine's load. Right after the release run, on the idle
machine, release 2.2's twelve runs took 60 s and release 2.1's 59 s, one after the other with 8
jobs each, and an earlier pair took 83 s and 67 s. The 65 s of release 2.1 is met alone and
missed under load.

CI ran ``.ci/run`` on commit c9bfe06 in another clean clone with an empty HOME and 4 threads: 7
passed, 0 failed, in 21 minutes, and again on 3de6c10, with this record, at the default 8 threads: 7
passed, 0 failed, in 13 minutes. A first run on c29dcaf had failed its check of the changed netlist,
whose path came out empty; run by hand, the equivalence checker then gave no answer on the stitched
netlist, and CI now checks it with the sign-off command's ``equiv`` and ``rtl``. Release 2.1's
routed DEF was also rebuilt from a clean clone of 0c3bc48 (``make route``, 73 s), the same byte for
byte.

Not run or not checked: the kit's extra rule decks in this run (run eco-2 passed them on the same
layout), and what run eco-2 lists.
