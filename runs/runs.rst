Runs
====

One row for each run that decided something. Slack is at the slow corner (1.08 V, 125 C) with
5% derates and 300 ps setup uncertainty. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - b56c066
     - synthesis, depth 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `synth-1 <synth-1.rst>`_
   * - synth-2
     - 1a9943f
     - synthesis, depth 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `synth-1 <synth-1.rst>`_
   * - place-0
     - 3ce76bf
     - detailed placement
     - -6.567
     - -2,220
     - not run
     - not run
     - not run
     - 681,685
     - `place-1 <place-1.rst>`_
   * - place-1
     - 1a9943f
     - detailed placement
     - +0.914
     - 0
     - not run
     - not run
     - not run
     - 736,621
     - `place-1 <place-1.rst>`_
   * - route-0
     - 1a9943f
     - detailed route
     - -7.146
     - -62.8
     - +0.112
     - 512
     - 200
     - n/a
     - `route-1 <route-1.rst>`_
   * - route-1
     - 3ca8dee
     - detailed route, GDS
     - +0.386
     - 0
     - +0.093
     - 15
     - 4
     - n/a
     - `route-1 <route-1.rst>`_
   * - signoff-1
     - 3ca8dee
     - sign-off without decks
     - +0.552
     - 0
     - +0.086
     - n/a
     - n/a
     - 781,330
     - `signoff-1 <signoff-1.rst>`_
   * - route-2
     - f172edb
     - detailed route, GDS
     - +0.269
     - 0
     - +0.098
     - 26
     - 0
     - n/a
     - `route-1 <route-1.rst>`_
   * - signoff-2
     - f172edb
     - whole sign-off, SIGNOFF PASS
     - +0.478
     - 0
     - +0.080
     - 26
     - 0
     - n/a
     - `signoff-2 <signoff-2.rst>`_
   * - handoff-1
     - f172edb
     - hand-off views, netlist simulations with delays, supply reports
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `handoff-1 <handoff-1.rst>`_
   * - mutants-1
     - b06e191
     - mutant check on the new RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants-1 <mutants-1.rst>`_
   * - synth-3
     - 8e6fe8c
     - synthesis, new fetch, depth 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `fetch-1 <fetch-1.rst>`_
   * - route-3
     - 8e6fe8c
     - detailed route, GDS, depth 5
     - +0.634
     - 0
     - +0.080
     - 47
     - 0
     - 827,216
     - `fetch-1 <fetch-1.rst>`_
   * - signoff-3
     - 998a818
     - whole sign-off of route-3, record failed
     - +0.704
     - 0
     - +0.084
     - 47
     - 0
     - 827,216
     - `fetch-1 <fetch-1.rst>`_
   * - synth-4
     - d2a6a2f
     - synthesis, depth 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `fetch-1 <fetch-1.rst>`_
   * - route-4
     - d2a6a2f
     - detailed route, depth 4
     - +0.188
     - 0
     - +0.081
     - 57
     - 0
     - 769,160
     - `fetch-1 <fetch-1.rst>`_
   * - signoff-4
     - d2a6a2f
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +0.353
     - 0
     - +0.059
     - 57
     - 0
     - 769,160
     - `signoff-4 <signoff-4.rst>`_
   * - paths-1
     - d2a6a2f
     - worst endpoints of signoff-4
     - +0.353
     - 0
     - +0.059
     - n/a
     - n/a
     - n/a
     - `paths-1 <paths-1.rst>`_
   * - release-1
     - 5b5f5de
     - release 1.0: make signoff with the release bars from a clean checkout, SIGNOFF PASS
     - +0.353
     - 0
     - +0.059
     - 57
     - 0
     - 769,160
     - `release-1 <release-1.rst>`_
   * - eco-1
     - 228720d
     - release 1.1: the stop-on-fail ECO on release 1.0's routed database, whole sign-off of
       ``pseq_chip_eco1`` with ``--record``, own checks nine of nine
     - +0.350
     - 0
     - +0.059
     - 2
     - 0
     - 770,256
     - `eco-1 <eco-1.rst>`_
   * - release-11
     - 776090a
     - release 1.1: make signoff with the release bars from a clean checkout, SIGNOFF PASS at
       ``pseq_chip`` and ``pseq_chip_eco1``
     - +0.350
     - 0
     - +0.059
     - 2
     - 0
     - 770,256
     - `release-11 <release-11.rst>`_
   * - fold-1
     - 5a0f52c
     - release 2.0's baseline: release 1.1's RTL laid out again with the release flow, sign-off's power, slack and clocks
     - +0.598
     - 0
     - +0.057
     - 0
     - not run
     - not recorded
     - `fold-1 <fold-1.rst>`_
   * - gating-1
     - e2b891f
     - first layout with register clock gates, sign-off's checks without GDS: clocks, rtl and mutants fail
     - +0.135
     - 0
     - +0.074
     - 0
     - not run
     - 799,610
     - `gating-1 <gating-1.rst>`_
   * - gating-2
     - dd2593b
     - trees below the gates built first, chains through the gates, FIFO entries and SPI frame registers mended: every check run passes
     - +0.310
     - 0
     - +0.077
     - 0
     - not run
     - 758,620
     - `gating-2 <gating-2.rst>`_
   * - signoff-5
     - 7fdf2b4
     - whole sign-off of gating-2's layout with the extra rule decks and ``--record``: SIGNOFF PASS; own checks failed the scan bench, mended in f121df1
     - +0.310
     - 0
     - +0.077
     - 0
     - 0
     - 758,620
     - `signoff-5 <signoff-5.rst>`_
   * - release-2
     - 1cbbf1a
     - release 2.0: make signoff with the release bars from a clean checkout, SIGNOFF PASS (30
       passed), own checks nine of nine
     - +0.224
     - 0
     - +0.095
     - 0
     - 0
     - 753,306
     - `release-2 <release-2.rst>`_
   * - spare-1
     - c428593
     - first layouts with 18 spare clusters, partial sign-off
     - +0.013
     - 0
     - +0.092
     - 1,188
     - 0
     - n/a
     - `spare-1 <spare-1.rst>`_
   * - spare-2
     - ab2c0a1
     - 23 clusters, routed slews held to 2.0 ns, partial sign-off and spare-cell report
     - +0.660
     - 0
     - +0.078
     - n/a
     - 0
     - n/a
     - `spare-2 <spare-2.rst>`_
   * - spare-3
     - 11c19fe
     - spare gates off the tree, drive-8 clock leaves, partial sign-off and spare-cell report
     - +0.466
     - 0
     - +0.117
     - n/a
     - 0
     - n/a
     - `spare-3 <spare-3.rst>`_
   * - mutants-2
     - 9c37026
     - testbench's REVISION checks and answers to the survivors: mutants 27 of 30, 19 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants-2 <mutants-2.rst>`_
   * - release-21
     - 0c3bc48
     - release 2.1: make signoff with the release bars from a clean checkout, SIGNOFF PASS (30
       passed), own checks nine of nine, spare-cell report passes
     - +0.466
     - 0
     - +0.117
     - n/a
     - 0
     - 775,563
     - `release-21 <release-21.rst>`_
   * - proofs-1
     - 7ebb70f
     - proofs of release 2.1's four surviving mutants committed: every proof passes and fails
       without its hold, 18.7 s at four jobs, in CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `proofs-1 <proofs-1.rst>`_
   * - proofs-2
     - bb8198e
     - release 2.2's survivors 23 and 24 (SCD of the spare flip-flops in spare_spi and spare_regs)
       proved invisible on the patched RTL and failing with SCE free; both proof targets 25.9 s
       at two jobs, in CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `proofs-2 <proofs-2.rst>`_
   * - eco-taps-1
     - before 3447a45
     - release 2.2's change on release 2.1's routed database, five trials of taps, chain links
       and layer limits; the first frozen check
     - n/a
     - n/a
     - +0.15 (the change's paths)
     - 0
     - 0
     - 775,563
     - `eco-taps-1 <eco-taps-1.rst>`_
   * - eco-2
     - f52c0c8
     - release 2.2: make signoff without the release bars, SIGNOFF PASS (31 passed, extra rule
       decks run); two project steps failed on the change and were mended
     - +0.466
     - 0
     - +0.117
     - 0
     - 0
     - 775,563
     - `eco-2 <eco-2.rst>`_
   * - release-22
     - c29dcaf
     - release 2.2: make signoff with the release bars from a clean checkout, SIGNOFF PASS (31
       passed, frozen among them), own checks nine of nine, reports, path report and mask
       comparison pass, 65 minutes
     - +0.466
     - 0
     - +0.117
     - 0
     - 0
     - 775,563
     - `release-22 <release-22.rst>`_
   * - trial-8ns
     - 0c3bc48, script 9cede6e
     - release 2.1's routed layout timed with clk and ld_clk at 8 ns (flow's extraction, slow
       corner), 37 failing endpoints. Release 2.1's bench at 8 ns, 11 of 12 runs pass
     - -2.863
     - -64.056
     - not run
     - n/a
     - 0 (router)
     - n/a
     - `trial-8ns <trial-8ns.rst>`_
   * - grade-1
     - e08c667, d56cc47
     - five layouts at 125 MHz: status flops on their own clock mux, pad flops kept by their pads,
       vector pins on virtual clocks at the clk pin, release 2.2's function folded (route-5)
     - +0.146
     - 0
     - +0.114
     - 52
     - 0 (router)
     - n/a
     - `grade-1 <grade-1.rst>`_
   * - branches-1
     - 0c3bc48 and d56cc47, script a9cf75d
     - release 2.1's and release 3.0's routed layouts timed in func at 125 MHz (3.0 also at
       100 MHz) and in shift (flow's extraction). 3.0 meets func at both grades, and its ld_clk
       flops sit 0.10 ns outside the 1.5 ns shift window at the slow corner
     - +0.146 (3.0), -1.677 (2.1)
     - 0 (3.0), -26.905 (2.1)
     - +0.114 (3.0), +0.111 (2.1)
     - n/a
     - 0 (router)
     - n/a
     - `branches-1 <branches-1.rst>`_
   * - grade-2
     - 6d0fc7d, 8a4b50d, 79f7dfc
     - five layouts at 125 MHz: vector pins back on the vector clocks with the clk pin's frame
       added, the load clock mux's test input fed from the pad, load flops 0.61 ns early in
       shift (route-10)
     - +0.067
     - 0
     - +0.113
     - 37
     - 0 (router)
     - n/a
     - `grade-2 <grade-2.rst>`_
   * - signoff-30
     - 79f7dfc, e0cda83
     - whole sign-off with the release bars at both levels on route-10: 29 passed each, record
       open (no renewed figures); RTL frozen at d56cc47
     - +0.215 (125), +1.215 (100)
     - 0
     - +0.106
     - 37
     - 0
     - 770,309
     - `signoff-30 <signoff-30.rst>`_
   * - bench-30
     - f4edf0d, b2963a2
     - release 3.0's testbench at both grades, 12 of 12 runs pass at 10 ns and at 8 ns (2.0
       cycles per vector, latency 3.80 and 3.75 cycles, runs 60 s and 74 s). The late SPI unit
       test passes 504 cases and fails on four faulty copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-30 <bench-30.rst>`_
   * - record30
     - f4edf0d
     - figure run: both levels with --record and the kit's extra rule decks (125 MHz: SIGNOFF
       PASS, 29 passed; 100 MHz rerun alone after running out of memory, 28 passed without
       drc), own checks 12 of 12, runs/signoff.csv renewed
     - +0.215 (125), +1.215 (100)
     - 0
     - +0.106
     - 37
     - 0
     - 770,309
     - `record30 <record30.rst>`_
   * - rebuild-22
     - 95b26ce
     - release 2.2 rebuilt from its commit with make eco-route: both routed DEFs byte for byte
       release-22's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rebuild-22 <rebuild-22.rst>`_
   * - release-30
     - de0bc64
     - release 3.0: make signoff with the release bars from a clean checkout, SIGNOFF PASS at
       pseq_chip and pseq_chip_125 (30 passed each), own checks 12 of 12, reports pass, 74
       minutes
     - +0.215 (125), +1.215 (100)
     - 0
     - +0.106
     - 37
     - 0
     - 770,309
     - `release-30 <release-30.rst>`_
   * - sdf-40
     - d9c19c8, 40d182a
     - release 3.0's final netlist with its SDF fitted at hand-off: every entry applied (74 wires
       into bond pads and antenna diodes left out, 608 SRAM read paths added, 20 port wires
       applied), SRAM reads at 6.3 to 7.3 ns (slow) in place of 1 ns, scan and BIST pass at both
       corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `sdf-40 <sdf-40.rst>`_
   * - synth-2k
     - 3abe7cf
     - 2K die: synthesis with its defines, 23,100 standard cells (22,357 logic cells), 7,297
       registers; the standard die's netlist byte for byte release 3.0's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 516,783
     - `synth-2k <synth-2k.rst>`_
   * - fp2k-1
     - d74b83e
     - 2K floorplan trial on release 3.0's RTL with the 2048x64 macro, routed
     - +0.621 (flow)
     - 0
     - +0.116 (flow)
     - 28
     - n/a
     - 786,914
     - `floorplan-2k <floorplan-2k.rst>`_
   * - lay2k-1
     - d74b83e
     - 2K die routed, 51.9% utilization on the 3,210 um core; sign-off without testbench, DRC
       and LVS passed 20 of 20
     - +0.583
     - 0
     - +0.085
     - 16
     - n/a
     - 787,310
     - `outline-2k <outline-2k.rst>`_, `floorplan-2k <floorplan-2k.rst>`_
   * - lay2k-6
     - f62a85c
     - 2K die routed with the spare clusters at their 2K points, spare-cell report passes at
       750 um
     - +0.437 (flow)
     - 0
     - +0.114 (flow)
     - 6
     - n/a
     - n/a
     - `floorplan-2k <floorplan-2k.rst>`_
   * - bench-40
     - b1bd221
     - the testbench at both dies: 12 of 12 runs pass at pseq_chip, pseq_chip_125 and
       pseq_chip_2k (2.0 cycles per vector, latency 3.80, 3.75 and 3.80 cycles, runs 67 s, 78 s
       and 105 s), the 2K cases each fail on a scratch RTL with one fault; at pseq_chip_2k
       coverage 98.9% of lines, mutants 27 of 30 and 19 of 20 with release 3.0's four survivors
       proved on both dies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-40 <bench-40.rst>`_
   * - standin-40
     - 439934b, 96b3fe9
     - 2K die's SRAM stand-in against the kit's model: 6 of 6 cases pass, 222,644 cycles and
       256 million bits compared each, over all 2,048 words of both ports, with and without a
       planted bit, and five faulty copies of the stand-in each fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `standin-40 <standin-40.rst>`_
   * - read-2k
     - e759a27
     - 2K die at RTL freeze: every macro's read and inputs on sign-off's parasitics at both
       corners, in ``func`` and ``bist``
     - +0.437 (worst read)
     - 0
     - +0.129 (macro inputs)
     - n/a
     - n/a
     - n/a
     - `read-2k <read-2k.rst>`_
   * - signoff-40
     - e759a27
     - 2K die's first whole sign-off at RTL freeze with ``--record`` and the extra rule decks:
       SIGNOFF PASS at pseq_chip_2k, 29 passed, 116 minutes; own checks 12 of 12
     - +0.469
     - 0
     - +0.112
     - 6
     - 0
     - 787,310
     - `signoff-40 <signoff-40.rst>`_
   * - release-40
     - 3ba8469
     - release 4.0: make signoff with the release bars from a clean checkout, SIGNOFF PASS at
       pseq_chip_2k, pseq_chip and pseq_chip_125 (30 passed each), own checks 12 of 12 on each
       die, reports pass, 130 minutes
     - +0.469 (2K), +0.215 (125), +1.215 (100)
     - 0
     - +0.106
     - 6 (2K), 37
     - 0
     - 787,310 (2K), 770,309
     - `release-40 <release-40.rst>`_
   * - faults-41
     - a139040
     - testbench cases of six faults on release 4.0's and the mended RTL, at the three levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `faults-41 <faults-41.rst>`_
   * - power-41
     - 4ecd3b7
     - standard die from the clock tree on: power recovery, gated trees' leaves at drive 8 after
       and before the core tree, core power 11.04 to 10.53 mW
     - +0.083 (8 ns, the flow's)
     - 0
     - +0.098
     - 20
     - n/a
     - n/a
     - `power-41 <power-41.rst>`_
   * - signoff-41
     - 4ecd3b7
     - figure runs at the three levels with --record, twelve checks each
     - +0.231 (125), +0.991 (100), +0.519 (2K)
     - 0
     - +0.096
     - 20, 8 (2K)
     - n/a
     - 750,341, 757,229 (2K)
     - `signoff-41 <signoff-41.rst>`_
   * - release-41
     - 182d417
     - release 4.1: make signoff with the release bars from a clean checkout, SIGNOFF PASS at
       the three levels (30 passed each), own checks 12 of 12 on the standard die and 11 of 12 on
       the 2K die (spare-cell report 760.6 um against 750 um), exit 1, 139 minutes
     - +0.231 (125), +0.991 (100), +0.519 (2K)
     - 0
     - +0.096
     - 20, 8 (2K)
     - 0
     - 750,341, 757,229 (2K)
     - `release-41 <release-41.rst>`_
   * - reach-41
     - e5d90dd
     - spare-reach stage on the routed layouts of release-41: one inverter of the 2K die moved
       29 um, spare-cell report 760.6 to 731.3 um against 750 um; standard die unchanged
     - +0.506 (2K, the flow's)
     - 0
     - +0.115 (2K, the flow's)
     - 8 (2K)
     - 0
     - n/a
     - `reach-41 <reach-41.rst>`_
   * - release-41b
     - 049dded
     - release 4.1: make signoff with the release bars from a clean checkout, SIGNOFF PASS at
       the three levels (30 passed each), own checks 12 of 12 on each die, 119 minutes
     - +0.231 (125), +0.991 (100), +0.519 (2K)
     - 0
     - +0.096
     - 20, 8 (2K)
     - 0
     - 750,341, 757,229 (2K)
     - `release-41b <release-41b.rst>`_
