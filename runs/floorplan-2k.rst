floorplan-2k: the 2K die's floorplan
====================================

The standard die's rows do not fit the 2048x64 macro: four rows of 626.70 um macros with their
130 um channels take about 3,030 um of the 3,210 um core before the parallel SRAM. The 2K die's
floorplan puts the nine large macros in three columns and three tiers, pin edges down over their
logic channels, with the east column flush with the core's east edge, two 150 um spines between
the columns and a 556.56 um west strip for the keep-out, the fail-log SRAM and the logic by the
west pads (specification, section Floorplan of the 2K die). The parallel SRAM takes the middle of
tier 0, so that its sequencer sits in the south band by its pads and central to the channels.
The channels take the tiers in the order of their pads on the east side.

Each layout below is ``make DIE=2k route-report`` on 8 threads. Figures are the flow's own on its
extraction, unless named as sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 12 11 37 10 10 10 10

   * - Layout
     - Commit
     - Change
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow (tracks, gcells)
     - Cells
   * - fp2k-1
     - d74b83e
     - release 3.0's RTL with the 2048x64 macro wired at ten address bits, first floorplan
     - +0.621
     - +0.116
     - 28, 20
     - 36,388
   * - lay2k-1
     - d74b83e
     - the 2K RTL (commit 3abe7cf)
     - +0.565
     - +0.109
     - 16, 15
     - 35,788
   * - lay2k-2 to lay2k-5
     - not committed
     - spare clusters moved to the spines, the west strip and beside the parallel sequencer
     - +0.559 to +0.624
     - +0.105 to +0.116
     - 9 to 15, 8 to 12
     - 35,226 to 36,729
   * - lay2k-6
     - f62a85c
     - spare clusters at the points of section Spare cells of the 2K die
     - +0.437
     - +0.114
     - 6, 5
     - 35,662

Congestion. Global routing of fp2k-1 first left 122 tracks of overflow on the nets of the middle
tier's channel below column 1, where the register unit, the BIST controller and the vector I/O
gather with the flags of every channel. Incremental rerouting brought it to 28 tracks on 20
gcells, and the router then finished with no violations. No layout overflowed more, so the
channels' 300 um and the spines' 150 um stand.

Sign-off's partial run on lay2k-1 (every check but the testbench's, DRC and LVS) passed 20 of 20:
setup +0.583 ns, hold +0.085 ns, static IR drop 0.140% of VDD at 1.25 times the workload, and the
``clocks`` check's port windows in every mode.

Spare clusters. The review of the derivative (*Vostok-PSEQ Design Review*, release 4.0, R1)
showed the first anchors leaving the parallel sequencer with one cluster within reach. The
spare-cell report on lay2k-1 agreed: the parallel sequencer and the load port were each one
cluster short and 474 logic cells lay beyond 650 um of a spare. Moving the clusters to the spines
and the west strip (lay2k-2 to lay2k-5) met the units' budgets but left 14 to 28 logic cells at
the core's corners and in the spines beyond 650 um, each layout at a new place, because the
repair buffers by the pads move from run to run. A search over the trial layouts for the best
places of the thirteen clusters that do not sit below a macro found none that brings every cell
within 650 um (about 690 um at best). The 2K die's distance is therefore 750 um, with wires
beyond 650 um driven from the cluster's buf_4 (0.46 ns with the buffer, ``make spare-distance``).
On lay2k-6 the report passes, with the farthest logic cell 731 um from a spare.

Cross-die paths. The same-cycle paths of the requirements' known risks, every channel's
end-of-chain flag into the parallel sequencer and the compare pins' way to ``pass_fail``, at the
slow corner in ``func`` (``make die-paths``, flow extraction). Wire is the sum of the RC delays
between pins; the repeaters' delays are in the cells'.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 3.0 at 100 MHz (slack, wire)
     - fp2k-1, first floorplan
     - lay2k-6, settled floorplan
   * - channel flags to the parallel sequencer, worst of eight
     - +4.392, 0.066
     - +3.927, 0.017
     - +4.175, 0.023
   * - channel flags, best of eight
     - +4.486
     - +4.143
     - +4.778
   * - compare pin to its capture flop
     - +5.816, 0.097
     - +4.643, 0.086
     - +5.661, 0.145
   * - into the ``pass_fail`` flop (from ``fail_any``)
     - +5.765, 0.073
     - +4.719, 0.125
     - +3.923, 0.103

The flags' worst path ends at the parallel sequencer's expected-stage register through the AND of
every channel's flag, and keeps about 4 ns on the 10 ns cycle on the wider core. The way into
``pass_fail`` lost 0.8 ns from fp2k-1 to lay2k-6 because the status flop is locked by its west
pad, 1.9 mm from the fail log's logic in the middle of tier 1, and keeps 3.9 ns.

Not checked here: DRC and LVS (run in the first full pass, signoff-40), and the cross-die paths
on sign-off's parasitics (run read-2k).
