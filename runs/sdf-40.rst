sdf-40: every SDF entry applied in the netlist simulations
==========================================================

The netlist simulations of release 3.0 run the final netlist with the SDF of each corner: scan
shift through the 16 chains at the slow and the fast corner, and BIST of the ten macros at 8 and
10 ns at both corners. In run release-30 each of the six runs reported 74 SDF entries that were
not applied and 10 instances annotated in part, and passed. This record names them, gives the
cause of each group and the fix, and reruns the six runs on release 3.0's final netlist.

In all six runs the simulator warned that 74 entries of the SDF were not applied, counted 74
wires as unresolved, and reported 33,204 of 33,214 instances annotated in full, with 10 partly
annotated and 10 paths left at their models' values. The runs' own account gave (slow corner)::

    delays: slow corner, pseq_chip.slow.sdf, late values
    annotated: cells 33215/33215, cell paths 110351 of 110351, wires 89079 of 89173

The simulator names no entry, so each SDF entry was matched against the logic netlist's
instances and ports and the pins of the models that the runs read. Every cell and timing check
resolved. The wires fall into the groups below, which add up to the 89,173 of the SDF.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Wires
     - Count
     - Outcome before the fix
   * - Between two cells of the logic netlist, or from an input port to its pad
     - 89,079
     - applied
   * - Input port to its bond pad (``ch_compare[7:0]``, ``clk``, ``ld_clk``, ``ld_data[15:0]``,
       ``ld_valid``, ``par_compare[7:0]``, ``rst_n``, ``scan_en``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_sclk``, ``test_mode`` to ``IO_BOND_u_pad_*/pad``)
     - 41
     - unresolved, no such instance
   * - Output pad to its bond pad (``u_pad_busy``, ``u_pad_ch_drive_0`` to ``_7``,
       ``u_pad_ld_credit``, ``u_pad_par_drive_0`` to ``_7``, ``u_pad_pass_fail``,
       ``u_pad_spi_miso``, pin ``pad`` to ``IO_BOND_u_pad_*/pad``)
     - 20
     - unresolved, no such instance
   * - Net to an antenna diode (``ANTENNA_1`` to ``ANTENNA_13``, pin ``A``)
     - 13
     - unresolved, no such instance
   * - Output pad to its output port (the 20 pads of the row above, pin ``pad`` to ``busy``,
       ``ch_drive[7:0]``, ``ld_credit``, ``par_drive[7:0]``, ``pass_fail``, ``spi_miso``)
     - 20
     - dropped without a count, neither applied nor unresolved

Twelve of the 13 diodes sit on the ``p2c`` nets of input pads (``ch_compare`` 0, 1, 2, 4 and 6,
``par_compare`` 1, 3, 4, 5 and 6, ``spi_mosi`` and ``spi_sclk``), and ``ANTENNA_8`` on the output
of ``u_core.u_parallel.mem_wdata[18]$_DFF_PN0_``. The fast corner's SDF has the same entries.

The 10 instances are the ten SRAMs: the eight channel buffers and the parallel sequencer's
buffer (``RM_IHPSG13_1P_1024x64_c2_bm_bist``) and the fail log's
(``RM_IHPSG13_1P_512x32_c2_bm_bist``). Each has one specify path without a value in the SDF,
``A_BIST_CLK`` to ``A_DOUT``.

Causes
------

The SDF is written from the layout, which holds the 61 bond pads (``bondpad_70x70``) and the 13
antenna diodes (``sg13g2_antennanp``). The logic netlist leaves both out, as it leaves out every
cell without logic, so the simulator found no pin for the 74 wires into them. No cell of the
netlist reads these wires, and the load of their pins is already in the delay of each net's
driver and in the net's other wires, which the extraction computed with them.

The 20 wires to the output ports end at a port of the testbench's ``dut``. The simulator applies
such a wire only when an option asks for it, and otherwise drops the wire without counting it.
The values are 1 to 2 ps.

The kit's Liberty of the SRAMs has one read arc, ``A_CLK`` to ``A_DOUT``, so the SDF has no value
for the model's second read path from ``A_BIST_CLK``, which keeps the model's 1.0 ns. This was
not harmless. Both clock pins of every macro take ``clk``, and when two paths to an output start
at inputs that change together the simulator takes the shorter one, so every read, functional
or BIST, set ``A_DOUT`` 1.0 ns after the clock. A probe on ``A_DOUT[0]`` in the 8 ns BIST run
gave:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro, clock pins
     - Before, slow
     - After, slow
     - Before, fast
     - After, fast
   * - channel 0, one leaf
     - 1.000 ns
     - 7.193 to 7.306 ns
     - 1.000 ns
     - 2.648 to 2.683 ns
   * - channel 3, ``A_BIST_CLK`` 0.039 ns (slow) and 0.010 ns (fast) late
     - 1.000 ns
     - 7.196 to 7.309 ns
     - 1.000 ns
     - 2.649 to 2.684 ns
   * - parallel, ``A_BIST_CLK`` 0.004 ns (slow) and 0.002 ns (fast) early
     - 7.196 to 7.308 ns
     - 7.196 to 7.308 ns
     - 2.649 to 2.684 ns
     - 2.649 to 2.684 ns
   * - fail log, ``A_BIST_CLK`` 0.113 ns (slow) and 0.049 ns (fast) late
     - 1.000 ns
     - 6.296 to 6.410 ns
     - 1.000 ns
     - 2.315 to 2.350 ns

Times are from the later of the two clock pins. Only the parallel sequencer's buffer, whose
``A_BIST_CLK`` edge comes first, took its annotated ``A_CLK`` path. The other nine returned read
data 5.3 to 6.3 ns early at the slow corner and 1.3 to 1.7 ns early at the fast corner, so the
runs checked their read paths with a delay far below the macros' own.

Fix
---

Commit d9c19c8 fits each corner's SDF to the logic netlist as part of the hand-off
(``flow/handoff_sdf.py``, run after the corner's session in ``make handoff``). Wires into cells
that are in the physical netlist but not in the logic netlist are left out. Each macro whose
netlist instance connects both ``A_CLK`` and ``A_BIST_CLK`` gets an ``A_BIST_CLK`` row beside
each ``A_CLK`` row, with the same values, since both ports read through the same circuit. The
rule follows the pin names, so the 2K die's ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` is covered
without a change. The step fails on a cell of the SDF that is not in the netlist or has another
type there, a wire pin in neither netlist, and a macro without an ``A_CLK`` arc. It was seen to
fail on each of these in a small netlist with a 2048x64 macro.

Commit 40d182a sets the simulator's option for the port wires in ``tools/sim/gate.sh`` and makes
a run with delays fail unless every cell, cell path, wire and timing check of the SDF is applied
and no instance keeps a path at its model's value. Run on release-30's own SDF, all six runs now
fail, each with these lines and the simulator's warning (slow corner scan shown)::

    GATE SIM FAIL: the SDF was not applied whole: 89099 of 89173
    GATE SIM FAIL: the SDF was not applied whole: 33204 of 33214
    GATE SIM FAIL: 10 paths of cells kept their model's delay

Neither commit changes the layout or the netlist.

Results
-------

The two corner targets of ``make handoff`` were rerun from release-30's ``final.odb`` (DEF sha256
e503224b...) with ``THREADS=4`` in ``/var/cache/pseq/sdf_work/after``. The Liberty models and the
SPEF files came out byte for byte as release-30's, and each SDF is release-30's with the fit
applied (slow 9e3b7665..., fast 394a8389...). The six runs were then made with commit 8c860d6's
scripts on release-30's hand-off netlist, one at a time, 7 to 20 s each, followed by the BIST
violation classes.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, each of the six runs
     - Before (release-30)
     - After
   * - Cells matched
     - 33,215 of 33,215
     - 33,215 of 33,215
   * - Cell paths applied
     - 110,351 of 110,351
     - 110,959 of 110,959
   * - Wires applied
     - 89,079 of 89,173
     - 89,099 of 89,099
   * - Wires unresolved, dropped uncounted
     - 74, 20
     - 0, 0
   * - Timing checks applied
     - 136,630 of 136,630
     - 136,630 of 136,630
   * - Instances annotated in full
     - 33,204 of 33,214
     - all
   * - Paths at the model's value
     - 10
     - 0
   * - Scan chains passed, slow and fast
     - 16 and 16 of 16
     - 16 and 16 of 16
   * - BIST runs passed, each corner and period
     - 3 of 3
     - 3 of 3
   * - Timing-check violations, slow 8 / fast 8 / slow 10 / fast 10 ns
     - 318 / 0 / 439 / 0
     - 318 / 0 / 439 / 0
   * - Violations judged
     - 0
     - 0

Every chain line and BIST result line is the same before and after, and the violation lists of
the slow runs are identical, so every class of the BIST violation report keeps its count.
With the SRAMs now read at 6.3 to 7.3 ns at the slow corner, BIST at 8 ns still passes and no
timing check fails at the capture of the read data.

Not checked
-----------

The ``A_BIST_CLK`` read delays are copies of the ``A_CLK`` arc and were not characterised by the
kit. Where the two clock pins sit on different leaves, a functional read is timed from the later
pin, at most 0.113 ns (slow) and 0.049 ns (fast) after the ``A_CLK`` arc that timing analysis
uses, on the fail log's macro.

At the slow corner the simulator reports the negative timing checks of the ten SRAMs as having
no solution. On most bits of ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_BIST_ADDR`` and ``A_BIST_BM`` the
Liberty's rise and fall windows do not overlap, so no single delayed copy of the pin meets both.
The simulator then sets the negative limits to 0, which widens the checked window, as a one-macro
test showed. This can only add violations, and none occurred on an SRAM. The fast corner has none.

Two kinds of entries are applied but not as written. At the fast corner four fall delays of
``B1`` to ``Y`` in two ``sg13g2_a22oi_1`` cells are negative (at most -0.006 ns) and are
clamped to 0. In 7,320 ``RESET_B`` to ``Q`` rows of the flops the rise value is empty, since
that input only clears ``Q``.

The zero-delay runs (the system testbench's BIST test, ``scan-sims-fails`` and
``bist-sims-fails``) were not rerun, since they read no SDF. The netlist excerpt
``netlist_sims.log`` was not written and the sign-off command was not run. The 2K die's runs were
not made here, so the fit of its 2048x64 macros was seen only in the small netlist above.
