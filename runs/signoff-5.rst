signoff-5: the whole sign-off of gating-2's layout, with the kit's extra rule decks
===================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working build on commit 7fdf2b4, whose flow
and RTL are those of gating-2 (b94f98f, dd2593b). The layout, hand-off views and the sign-off
command's whole run, without the release bars and so with the kit's extra rule decks, took 75
minutes on this machine's 15 cores, 57 of them in DRC.

The sign-off command ended in SIGNOFF PASS, 29 passed, with ``frozen``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable (the record was written, not compared)::

   PASS  clocks       39 of 39 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 1513 s
   PASS  lvs          26 of 26 items passed, 1649 s
   PASS  drc          3 of 3 items passed, 3408 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... cell_area_um2=7.5862e+05 wire_length_um=2.9211e+06 power_mw=39.106
   period_ns=10 setup_slack_ns=0.31042 hold_slack_ns=0.077173 ... core_power_mw=10.892
   SIGNOFF PASS pseq_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The floorplan check gave 51.6% utilization against the 52% plan, and DRC left out only the 1,006
markers inside the kit's pad cells where a bond pad meets its I/O cell, as for every release.

What failed, and what followed
------------------------------

The project's own checks, which ``make signoff`` runs after the command, found two faults:

* Between the command's run and the own checks, two RTL commits had landed (6c0b1dd and
  1c32a8c), so the own checks' make rebuilt the
  layout from the newer RTL before simulating it. The own checks and the supply reports of this
  run therefore belong to that newer layout, which is release 2.0's, and not to the layout that
  the command signed off.
* The scan shift simulation failed chain 7 at the slow corner (``length 449, measured 450``). The
  bench read the outputs a quarter period after the clock edge, and chain 7 ends on a load FIFO
  entry whose output reaches ``ch_drive[7]`` 13 ns after the edge (sign-off's ``shift`` mode
  meets its 8 ns settle budget with 28.7 ns to spare). Commit f121df1 has the bench read the
  outputs where the budget has them settled, 8 ns before the next edge; all 16 chains then passed
  at both corners, and ``make scan-sims-fails`` still rejected a chain with a flop missing.

The other own checks passed: floorplan, TopMetal2 spacing, current density (both runs), BIST on
the final netlist at both corners with the planted faults seen, both benches' rejections of
their bad inputs, and the four-state reset check. The figures of ``runs/signoff.csv`` were then
renewed on release 2.0's layout by the command's figure checks alone with ``--record`` (commit
1cbbf1a).
