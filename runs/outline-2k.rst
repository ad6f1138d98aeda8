outline-2k: the 2K die's outline
================================

The specification's section Outline of the 2K die sets the core from 52% utilization of the core
less the 350 x 350 um keep-out, with the area of cells and macros without fill, at the RTL freeze.
The macro area is fixed: nine 2048x64 macros of 491,633.6 um\ :sup:`2` and the 512x32 fail log of
79,719.9 um\ :sup:`2`, 4,504,422 um\ :sup:`2` in all. The plan took 790,000 um\ :sup:`2` of cells,
which gives a core of 3,210 um square, and the floorplan settings start from it.

The cell area was then read on the first layouts of the 2K die with ``scripts/check_floorplan.py``,
which counts it as the plan does.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Stage
     - Cell area (um2)
     - Utilization, plan
   * - fp2k-1 (release 3.0's RTL with the 2048x64 macro)
     - d74b83e
     - detailed placement
     - 668,641
     - 50.8%
   * - fp2k-1
     - d74b83e
     - routed
     - 786,914
     - 51.9%
   * - lay2k-1 (the 2K RTL, commit 3abe7cf)
     - d74b83e
     - detailed placement
     - 676,936
     - 50.8%
   * - lay2k-1
     - d74b83e
     - routed
     - 787,310
     - 51.9%

The tree, the hold buffers and the routed repairs add 110,000 um\ :sup:`2` (16%) from placement
to the routed layout, as on the standard die (667,053 to 770,309 um\ :sup:`2`, run record30). A
core set from the placed area alone, (4,504,422 + 676,936) / 0.52 + 122,500 = 10,086,804
um\ :sup:`2` (3,176 um square), would end at 53.1% once routed and fail the floorplan check, which
reads the routed layout. The outline is therefore sized on the routed cell area, which is within
0.4% of the plan's figure, and the 3,210 um core stands:

   (4,504,422 + 787,310) / (3,210.24 x 3,213.00 - 350 x 350) = 51.9%

The core is 3,210.24 x 3,213.00 um on the site and row grid (6,688 sites, 850 rows), and with the
standard die's 360.5 um of pad ring, seal-ring space and bond pad on each side the die is 3,933 um
square, 15,468,489 um\ :sup:`2`, against the locked ceiling of 15,600,000 um\ :sup:`2`. The core is
27% wider than the standard die's 2,520 um, and the die 21% wider than its 3,241 um.

The margin to the 52% bar is about 8,000 um\ :sup:`2` of cells. A change that adds more needs a
wider core, which the ceiling allows up to 3,228.7 um.
