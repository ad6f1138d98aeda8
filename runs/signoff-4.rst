signoff-4: the whole sign-off of the new fetch at depth 4, from a clean checkout
==================================================================================

A fresh clone of commit d2a6a2f, with ``build`` an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record``. It rebuilt every result from committed files (synthesis,
layout, fill, seal ring, hand-off views) in about 14 minutes and then ran the sign-off command's
whole run in about 80. The run ended::

    SIGNOFF PASS pseq_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the run's 20 main figures to ``runs/signoff.csv`` (commit 8b49052), since
signoff-3 had moved them. The layout is route-4's, as the stages' input hashes and the flow's
timing report show. Lines of the report::

    slack      setup/func/slow_1p08V_125C  1.3013 ns, scan_lockup_10_1/Q to ...start_flop[14]/SCD
    slack      output_setup/func/slow_1p08V_125C  0.35275 ns, pass_fail$_DFF_PN0_/Q to pass_fail
    drc        ran 863 KLayout rules, density; 0 markers
    lvs        26 of 26 items passed
    ir         drop/VDD 0.16639 % (at most 1.6), 1.8 mV at clkbuf_6_14_0_clk_tree10286
    ir         drop/VSS 0.14204 % (at most 1.6), 1.53 mV at clkbuf_5_5_0_clk_tree10286
    goals      die_area_um2 1.0504e+07 (at most 1.0504e+07)
    mutants    29 of 30 and 19 of 20 caught

Setup and hold slack of each mode, from the run's timing (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - func
     - +0.353
     - +0.275
     - +0.059
   * - bist
     - +0.353
     - +0.275
     - +0.059
   * - shift
     - +21.301
     - +0.275
     - +0.059

The worst endpoints of each mode and what limits them are in paths-1.

Own checks and reports. In the same ``make signoff`` the project's checks failed three of nine.
The scan shift and BIST simulations of the final netlist wrote their logs into a folder that an
empty build had not made yet (``cannot create build/scan_sim/slow.log: Directory
nonexistent``), and their excerpt failed with them. ``make reports`` then stopped on the IR
report's own consistency check, which allowed the drop in the voltage file to differ from the
log's by less than the log's three significant digits can show::

    ERROR VSS: worst drop 1.5340 mV in the voltage file, 1.5300 mV in the log

Both are faults of the project's scripts, not of the layout. The simulations now make their own
folders (commit 5b5f5de) and the IR report allows half a unit of the log's last digit (commit
4bdf32e). With those two files, ``make own-signoff`` and ``make reports`` on the same build
passed: nine of nine checks, utilization 51.7%, scan shift 16 of 16 at both corners, BIST pass
at both corners with both planted faults seen, current density under its bar in every class.
The run release-1 repeats the whole ``make signoff`` from a clean checkout with both fixes.

Supply reports, at 1.25 times the workload's power unless stated (``build/reports/ir.rpt``)::

    rail  supply V power mW current mA  worst mV  worst %  x1.25 mV  x1.25 % limit % average mV
    VDD      1.080    34.00      31.48     1.797    0.166     2.246    0.208     2.0      0.982
    VSS      1.080    34.00      31.48     1.534    0.142     1.917    0.178     2.0      0.869

    Worst point and the pad that feeds it, the one nearest by the resistance of the grid
    VDD   clkbuf_6_14_0_clk_tree10286 pin VDD on Metal1 at (1153.68, 1958.55), 1.797 mV; pad u_pad_vdd_w0 (west), over a path of 26.41 ohm
    VSS   clkbuf_5_5_0_clk_tree10286 pin VSS on Metal1 at (2079.12, 1175.19), 1.534 mV; pad u_pad_vss_s1 (south), over a path of 20.35 ohm

The drop maps show the worst pin in each pixel, from dark blue (no drop) to red (the worst),
with the pads as squares and the worst point ringed.

.. image:: images/ir_VDD.png
   :width: 320

.. image:: images/ir_VSS.png
   :width: 320

Current density at 1.25 times the workload's power, worst item of each class as a share of the
technology LEF's limit, against a bar of 70% (``build/reports/current_density.rpt``):

.. list-table::
   :header-rows: 1

   * - Class
     - VDD
     - VSS
   * - Metal1 rails
     - 21.5%
     - 18.4%
   * - Metal2 to Metal4
     - 2.0%
     - 1.5%
   * - Metal5 straps over the SRAMs
     - 2.8%
     - 2.6%
   * - Metal5 via stacks
     - 0.4%
     - 0.4%
   * - TopMetal1 straps
     - 0.9%
     - 0.8%
   * - TopMetal2 straps
     - 1.3%
     - 1.4%
   * - core ring
     - 1.1%
     - 0.8%
   * - TopVia1 vias
     - 1.7%
     - 1.2%
   * - TopVia2 vias
     - 1.0%
     - 1.1%
   * - Via1 vias
     - 1.2%
     - 1.1%
   * - Via2 vias
     - 1.2%
     - 1.1%
   * - Via3 vias
     - 1.2%
     - 1.1%
   * - Via4 vias
     - 1.2%
     - 1.1%
   * - pad connections
     - 2.2%
     - 1.9%

The densest items are single Metal1 cell pins near the SRAM columns.

Burn-down against signoff-3, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-3 (depth 5, 998a818)
     - signoff-4 (depth 4, d2a6a2f)
   * - Setup
     - 0 failing endpoints, +0.704 ns
     - 0, +0.353 ns
   * - Hold
     - 0, +0.084 ns
     - 0, +0.059 ns
   * - Slew, capacitance and fanout
     - 0 pins over
     - 0 pins over
   * - DRC (density included)
     - 0 markers
     - 0 markers
   * - Antenna
     - 0 nets
     - 0 nets
   * - LVS
     - match
     - match
   * - IR drop, worst rail at workload power
     - 0.186%
     - 0.166%
   * - Record
     - 7 figures moved
     - renewed
   * - Utilization (own floorplan check)
     - 52.7%, over 52%
     - 51.7%

Not checked in this run: the path inside the pad cells and bond pads in the supply reports, and
the system testbench's BIST test with delays (it runs at zero delay).
