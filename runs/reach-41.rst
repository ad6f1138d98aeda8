reach-41: the 2K die's spare reach on the routed layout
=======================================================

Release 4.1's 2K layout (run release-41, commit 182d417) failed the spare-cell report by one cell:
``rebuffer9287``, an ``sg13g2_inv_8`` that the repair put on ``scan_en`` between the pad
``u_pad_scan_en`` (its core pin at (314.4, 3488.0), die coordinates in um) and the delay cell
``hold9568`` at (656.6, 3031.6). The inverter sat at (659.5, 3487.1), the north-east corner of the
box of the pins that its two nets reach, 760.6 um of wire from the nearest a21oi_2 spare (in
``spare_regs_1``) against the 2K die's 750 um.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Attempt
     - Why
     - Outcome
   * - ``spare_regs_1`` 80 um further north, from the floorplan on (run release-41)
     - the nearest cluster to the north-west corner
     - spare-cell report passed (729.6 um), but the whole core was placed again and sign-off's
       shift port window failed (1.524 ns against 1.5 ns); not kept
   * - a stage after detailed routing that moves only the cells beyond reach (commit e5d90dd,
       this run)
     - the miss is one cell at the edge of its nets' box, so a move inside that box cures it
       without changing the wire it needs or any other cell, the clock trees included
     - spare-cell report passes (731.3 um); kept

The stage (``flow/spare_reach.tcl``) runs between detailed routing and fill on both dies. It
takes every logic cell more than ``spare_distance`` less 20 um from a spare of some kind, moves
it to the nearest point inside its nets' box from which every kind lies within that target,
legalizes it with every other cell locked, removes the wires of its nets and routes them again
with ``global_route -end_incremental`` and ``detailed_route``.

Result
------

``make DIE=2k route`` and ``make route`` on the working build (the layouts of release-41 up to
detailed routing, byte for byte), then ``make DIE=2k spare-report`` and ``make DIE=2k
route-report``. From ``build/2k/spare_reach/moves.rpt``:

.. code-block:: text

   logic cells 34380, spare_distance 750.0 um, target 730.0 um
   cells beyond the target: 1
   moved rebuffer9287 (sg13g2_inv_8) from (659.5, 3487.1), 760.6 um, to (630.2, 3487.1), 731.3 um
   routed again: _00973_
   routed again: net9287

The cell moved 29.3 um west along its row. The two nets' routed length went from 340.0 and
456.2 um to 310.7 and 480.0 um (796.2 to 790.7 um in all). The global route of the two nets found
one antenna violation and put one jumper on it, the detailed route ended with 0 violations, and
the finish stage's checks read 0 router violations, 0 antenna violations and 0 wiring faults.
The route report (the flow's timing on extracted wires at each mode and corner) came out line
for line as release-41's:

.. code-block:: text

   scene         setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   func_slow         0.506      0.000        0      0.281      0.000        0
   func_fast         2.648      0.000        0      0.115      0.000        0
   shift_slow       20.209      0.000        0      0.281      0.000        0
   shift_fast       22.312      0.000        0      0.115      0.000        0

The spare-cell report now passes, its nearest spare of each kind from the worst cell:

.. code-block:: text

   kind       release-41       now
   inv_2         751.9       722.6
   buf_4         756.7       727.4
   nand2_2       738.5       709.2
   nor2_2        732.7       703.4
   a21oi_2       760.6       731.3
   mux2_2        748.3       719.0
   sdfrbpq_1     751.3       722.0
   slgcp_1       738.8       709.5
   tielo         728.0       698.7
   tiehi         733.7       705.6   (hold9779 at (1110.5, 3558.9))
   spare cells: PASS

On the standard die no logic cell lies beyond its target of 630 um (its worst is 597.8 um), the
stage moves nothing, and its DEF and the final DEF are byte for byte release-41's:

.. code-block:: text

   logic cells 34222, spare_distance 650.0 um, target 630.0 um
   cells beyond the target: 0
   3ca11278d36604acbd351ef30fcf40b800ff1110e00c1496cf9a39a3c8da9738  build/pnr/final.def
   f2f08d44cc6e38980f33646f910b2f1cfb591d235fd411d056989f4970221dee  build/2k/pnr/final.def

The stage fails on a bad input: run with the margin at 200 um (target 550 um) on the same 2K
layout, it found 2,113 cells beyond the target and stopped, exit 1, at the first one that no
point of its nets' box brings in reach:

.. code-block:: text

   Error: spare_reach_bad.tcl, 194 _16418_ at (1779.8, 943.1), 682.7 um from a spare, has no point
   within 550.0 um inside its nets' box (1777.8, 882.4) (1800.0, 962.5)

Its other failure, a legalized cell left beyond ``spare_distance``, was not provoked.

Sign-off of the new layout is run release-41b.
