release-2: release 2.0 from a clean checkout
============================================

A clean clone of commit 1cbbf1a with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt the layout, the hand-off views (41 of 41 checked), the
sign-off command's whole run with the release bars, the project's own checks, and the supply
reports of the sustained workload and of the BIST run. It ended with exit 0 after 51 minutes on
this machine's 15 cores, beside a CI run of the same commit for its first ten minutes (``make ci``
in another clean clone, empty HOME: 6 passed, 0 failed, in 9 minutes).

The sign-off command's lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  placement    3 of 3 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  crossings    16 of 16 items passed, 113 s
   PASS  grid         11 of 11 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   28 of 28 items passed, 146 s
   PASS  corners      15 of 15 items passed, 153 s
   PASS  slack        63 of 63 items passed, 155 s
   PASS  bench        17 of 17 items passed, 330 s
   PASS  clocks       39 of 39 items passed, 370 s
   PASS  constrained  26 of 26 items passed, 370 s
   PASS  exceptions   3 of 3 items passed, 370 s
   PASS  sdc          34 of 34 items passed, 370 s
   PASS  power        5 of 5 items passed, 696 s
   PASS  macros       11 of 11 items passed, 733 s
   PASS  gatesim      24 of 24 items passed, 793 s
   PASS  coverage     3 of 3 items passed, 797 s
   PASS  routing      4 of 4 items passed, 803 s
   PASS  rtl          6 of 6 items passed, 819 s
   PASS  ir           2 of 2 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 1760 s
   PASS  lvs          26 of 26 items passed, 1833 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS pseq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every main figure within 2% of ``runs/signoff.csv`` (a slack within 2%
of the period), which the figure run on release 2.0's layout had renewed. The own checks ended
``9 passed, 0 failed``: floorplan (51.5% against the 52% plan), TopMetal2 spacing, current
density of both runs, scan shift of all 16 chains at both corners with no timing-check
violation, BIST of all ten macros at both corners with the planted faults seen, the system
testbench's BIST run on the netlist, both benches' rejections of their bad inputs, and the
four-state reset check.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - fold-1
     - Release 1.1 (eco-1)
     - release-2
   * - Setup slack, slow corner, ``func`` and ``bist``
     - +0.598 ns
     - +0.350 ns
     - +0.224 ns
   * - Setup slack, slow corner, ``shift``
     - +20.904 ns
     - +21.295 ns
     - +21.129 ns
   * - Hold slack, fast corner
     - +0.057 ns
     - +0.059 ns
     - +0.095 ns
   * - Status pins' setup slack (``pass_fail``, ``busy``)
     - +0.649, +0.598 ns
     - +0.350 ns
     - +0.224, +0.506 ns
   * - Logic cells at synthesis
     - 30,722
     - 30,722 (ECO on release 1.0's 30,676)
     - 21,632
   * - Cell area
     - not recorded
     - 770,256 um2
     - 753,306 um2
   * - Wire length
     - not recorded
     -
     - 2.85 m
   * - Core power, sustained workload
     - 34.26 mW
     - 34.0 mW
     - 10.67 mW
   * - Flip-flops and gates, clock trees, logic, SRAMs
     - 21.56, 10.98, 1.48, 0.24 mW
     -
     - 4.07, 4.97, 1.40, 0.24 mW
   * - Pads
     - 28.22 mW
     - 28.2 mW
     - 28.21 mW
   * - Total, sustained workload
     - 62.48 mW
     - 62.2 mW
     - 38.89 mW
   * - BIST run: core, total
     - not run
     - not run
     - 34.95 mW, 35.18 mW
   * - Worst drop at 1.25 times the peak, VDD / VSS
     -
     - 0.208% / 0.178%
     - 0.211% / 0.164% (BIST run)
   * - Worst Metal1 rail current density at 1.25 times the peak
     -
     - 21.5%
     - 24.0% (BIST run)
   * - Mutants
     -
     - 29 of 30, 19 of 20
     - 26 of 30, 19 of 20

The core's workload power is 69% below release 1.1's, against the goal of 30% (23.8 mW).
Setup slack is 0.13 ns below release 1.1's, on the ``pass_fail`` output, whose flip-flop keeps
its early clock 0.37 ns before the new mean arrival of ``clk``.

BIST simulation's timing checks
-------------------------------

The BIST simulation on the final netlist (``make bist-sims``) passed at both corners with the
planted faults seen. It judges timing checks only from 1,000 ns on and not on synchronizers'
first stages or the load port, and reported 130 unjudged violations at the slow corner and 3 at
the fast (releases 1.0 and 1.1 reported 457 and 212 at the slow corner, fold-1 81). They were
sorted by instance and check, and each class traced to its cause with the netlist, the slow
corner's delays and the bench's times (reset released at 208 ns, BIST runs started at 5.455,
117.595 and 229.735 us):

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - Class
     - Slow / fast
     - Where and when
     - Cause, and why no result can change
   * - Power-up data
     - 110 / 0
     - setup on D or scan inputs of core flip-flops in the channels, the parallel sequencer,
       the fail log and the registers, at the first ``clk`` edge (7.3 to 7.5 ns)
     - The chip reset reaches the flops from 3.2 to 10.4 ns, and their cones settle from
       unknown just before the edge. Every flop is held in reset until 208 ns.
   * - Power-up scan enable
     - 15 / 0
     - setup on scan enable inputs at the first edge
     - ``scan_en`` is 0 from time zero, but its tree of buffers and hold delay cells settles
       from unknown only by 7.3 ns. Same reason as above, and scan enable is static in BIST.
   * - Power-up gate enables
     - 5 / 0
     - setup on GATE of two compare queue slot gates and three LOOP slot gates, 6.8 ns
     - The enables fall as reset clears the registers that feed them. The gate's latch takes
       its enable again in every low phase, and its flops are in reset.
   * - Power-up load domain
     - 1 / 0
     - setup on a credit frame flop's scan input at the first ``ld_clk`` edge (9.6 ns)
     - The load domain's reset comes through the core reset, and reaches this flop just after
       the edge. It is held in reset until release.
   * - Load-port reset at BIST start
     - 0 / 3
     - setup on D of ``quiet`` and ``window_open`` in the credit frame, at 229,787 ns
     - The second BIST run asserts the load-port reset asynchronously; each flop's own reset
       falls before its data input moves, and holds it for the whole run.

None of them can change a result, and no design change was made for them. Fold-1's two judged
violations were of the last kind, on the second stage of the load clock's reset synchronizer
(``u_ld_rst_sync.rst_n_sync``): its data input falls because its first stage is reset by the
same net, which reaches its own reset pin 0.25 ns earlier. Release 2.0's layout has 0.73 ns of
margin there in the second run, and another layout can bring the class back; ``make bist-sims``
would then fail on a harmless violation, and the bench's unjudged list would need that stage
with its reason. Starting ``clk`` and ``ld_clk`` after the reset has reached every flop would
remove the four power-up classes from the bench; it was not done.
