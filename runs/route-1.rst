route-0 to route-2: from the first routed layout to a clean one
================================================================

route-0 was the first layout taken through the clock tree, global and detailed routing. It was
made from the flow scripts before their commit (3ca8dee) on the RTL of commit 1a9943f. Timing
with extracted wires and the sign-off constraints, one mode and corner per session::

    scene         setup WNS  setup TNS  failing   hold WNS
    func_slow        -7.146    -62.816       16      0.293
    func_fast        -4.750    -53.203       16      0.112
    global route overflow        512 tracks on 357 gcells (adjusted capacity)
    router violations            200

All 16 failing endpoints were scan paths in the functional modes: compare pins into the first
flop of a chain in the ``ld_clk`` domain (``ch_compare[7]`` to ``u_fifo.storage[15][11]/SCD``,
-7.15 ns) and lock-up latch paths between the vector clocks and ``ld_clk``, which no crossing
bound covered. The chains are now stitched to start at the start-phase strobe flop of their own
compare pin, so the scan-in path is that pin's own input path on ``vec_clk``, and the crossing
bounds cover the vector clocks as well as ``clk`` (commits 25e80e3 and 2236b04).

The 200 router markers were supply stubs of the pad ring that landed on the TopMetal1 straps.
route-1 (commit 3ca8dee) moved the VSS stubs clear of the straps and reached 4 markers. The last
four were TopMetal2 shorts where a VDD stub's via met the pad's own TopVia2 under its obstruction,
and a TopMetal1 spacing fault beside an I/O filler, whose LEF obstruction is 80 um wide whatever
the filler's width. route-2 (commit f172edb) starts VDD stubs on the pad's own TopMetal2 pin
without a via and keeps VSS stubs clear of the fillers' obstructions.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-0
     - route-1
     - route-2
   * - Setup WNS, func, slow (ns)
     - -7.146
     - +0.386
     - +0.269
   * - Hold WNS, func, fast (ns)
     - +0.112
     - +0.093
     - +0.098
   * - Setup WNS, shift, slow (ns)
     - +21.185
     - +21.379
     - +21.539
   * - Global-route overflow over the reduced capacity
     - 512 tracks
     - 15 tracks
     - 26 tracks
   * - Router markers
     - 200
     - 4
     - 0
   * - Standard cells
     - 42,963
     - 42,265
     - 43,047

The overflow counts tracks over the capacity left after the layer adjustments; every such
gcell edge still has free tracks, and detailed routing closes without a marker.

Not checked by these runs: the kit's DRC and LVS decks (the sign-off runs take them).
