eco-1: the stop-on-fail ECO on release 1.0's routed database
=============================================================

The ECO of release 1.1 ran in the working build, with the flow scripts of commit ee65200 and the
patches of commit 228720d (the files that the layout stages read are the same in fbbfe26).
``make eco-route`` copied the frozen RTL, model and testbench to ``build/eco1/src``, applied
``eco/stop_on_fail/``, synthesized the copy with the release's script and constraints, and ran
``flow/eco.tcl`` on release 1.0's ``build/pnr/final.odb``. The ECO's own sign-off level
``pseq_chip_eco1`` then ran whole with ``--record`` (the ECO's ``signoff-level`` target), followed
by the project's checks and reports on the ECO's build, in 76 minutes.

What the ECO did
----------------

Synthesis of the patched RTL gave 30,722 logic cells against release 1.0's 30,676. Its gate
names differ from the release's throughout, and a structural comparison of the two netlists
found 5,180 of 21,590 register inputs changed, so no netlist difference could serve as the
patch. The change is therefore taken register by register: ``eco/stop_on_fail/registers.txt``
names the three registers whose next state the RTL patch changes (the STOP pulse, ACCESS_ERROR and
read data bit 0), and ``scripts/eco_cones.py`` adds the one new register (STOP_ON_FAIL). Their
cones in the new netlist hold 183 gates and 15 buffers, 72 leaves on existing registers, pads
and macros.

``flow/eco.tcl`` took out the fill, made the 183 gates and the register, joined the leaves, moved
the three data inputs to the new cones and swept the 58 gates of the old cones that nothing else
read. The new register is a scan flop on the clock net of ACCESS_ERROR's register and joined
chain 11 between ``clear_status`` and ``desc_error_sticky``. New cells were placed at the centre
of the pins they reach and legalized with every base cell locked. Only the 337 touched nets lost
their wires before the incremental global route and the detailed route. The stage takes about
ten seconds, and ``flow/finish.tcl`` then fills and checks it as for release 1.0.

Two faults were met on the way, each found by the sign-off command and mended in the script:

* With synthesis's buffers passed through, the new loads went straight onto the address
  registers' nets, and ``electrical`` failed on fanout (``u_core.u_spi.reg_addr[0]$_DFFE_PN0P_/Q
  17 (at most 8)``, nine pins). New loads now join the least loaded net of the base's buffer
  tree. Where a tree is full, a new buffer takes one load of it and serves the new ones (six
  such buffers on the address bits), and a new net over the limit is split (one buffer).
* The new register's reset joined its twin's reset net, which then had nine loads
  (``rebuffer7197/X 9``). Reset and scan enable now join the least loaded net of their tree.

Copying synthesis's buffers instead had also cleared the fanout faults, with 203 cells added,
over the patch's synthesized count of 199. The buffering above adds 191.

Frozen figures
--------------

From the sign-off command's ``frozen`` check against release 1.0's ``build/pnr/final.def``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added
     - 191 (183 gates, 1 register, 7 buffers)
     - at most 199, the cones' synthesized count
   * - cells removed
     - 58, each listed under ``frozen.except``
     - at most 58
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 510
     -

Pins, pin order, outline, placement and clock tree are unchanged, but for the new register's
clock pin, which is listed. The global route of the touched nets had 2 tracks of overflow on 2
gcells, and the detailed route left no violation.

Timing against release 1.0
--------------------------

Sign-off's worst slack of each mode (ns), release 1.0 from run signoff-4:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow, 1.0
     - Setup, slow, 1.1
     - Hold, slow, 1.0
     - Hold, slow, 1.1
     - Hold, fast, 1.0
     - Hold, fast, 1.1
   * - func
     - +0.353
     - +0.350
     - +0.275
     - +0.283
     - +0.059
     - +0.059
   * - bist
     - +0.353
     - +0.350
     - +0.275
     - +0.283
     - +0.059
     - +0.059
   * - shift
     - +21.301
     - +21.295
     - +0.275
     - +0.283
     - +0.059
     - +0.059

The worst endpoints are the same as in release 1.0 (``pass_fail`` for setup, short scan hops for
hold). The 3 ps of setup come from the extraction of rerouted neighbours, not from a new path.

Paths through the new cells, from ``make eco-paths`` (the flow's own extraction, sign-off's
constraints)::

    func_slow  setup  +2.31 ns  reg_addr[2] -> eco1_buffer_3 -> ... -> reg_rdata[22]/D
    func_fast  hold   +0.29 ns  ... -> reg_rdata[0]/D
    func_fast  hold   +0.33 ns  stop_on_fail/Q -> desc_error_sticky/SCD (the new scan link)
    func_fast  hold   +0.60 ns  -> stop_on_fail/D,  +0.61 ns -> stop/D

The worst setup path through the new cells is an old read path of register data that now passes
one of the new address buffers (0.29 ns of it), and it keeps 2.3 ns. The new STOP path from the
fail log's flag to the STOP pulse is not among the ten worst.

Sign-off and own checks
-----------------------

::

    SIGNOFF FAIL pseq_chip_eco1 (not signed off): 30 passed; failed: faults;
      not applicable: rebuilt, levels, record
    faults     release_1_0_rtl: the fault's build failed ... No rule to make target 'eco-src'.
    slack      output_setup/func/slow_1p08V_125C  0.3498 ns, pass_fail$_DFF_PN0_/Q to pass_fail
    drc        ran 863 KLayout rules, density; 0 markers
    lvs        26 of 26 items passed
    ir         drop/VDD 0.16648 % (at most 1.6), 1.8 mV at clkbuf_6_14_0_clk_tree10286
    mutants    29 of 30 and 19 of 20 caught
    goals      cells_added 191 (at most 199), cells_removed 58 (at most 58), cells_moved 0

The one failure is a fault of the configuration, not of the ECO. ``make signoff`` runs the ECO's
level with the ECO's build folders in the environment, so the fault's own ``make eco-src`` found
no rule. The fault now names its folders, and ``--only faults`` on the same build passed (the
patched testbench fails on release 1.0's RTL in runs ``spi``, ``bist`` and ``fail_log``).
``record`` wrote the level's 20 main figures to ``runs/signoff.csv``.

The project's checks passed nine of nine on the ECO's layout: utilization 51.8%, TopMetal2
spacing, current density (worst Metal1 rail 21.5% of the limit at 1.25 times workload power,
as in release 1.0), scan shift of all 16 chains at both corners with no timing-check violation
(chain 11 now 448 flops), BIST of the ten macros at both corners with the planted faults seen
(212 slow-corner timing-check violations, all where the bench does not judge them), both
benches rejecting their bad inputs on the ECO's netlist, and the four-state reset check on the
patched RTL. IR at 1.25 times workload power: VDD 0.208%, VSS 0.178%. The first own-check run on
the ECO's netlist stopped on a hard-coded folder in the scan bench's bad-input check, mended in
commit b150a39.

The ECO's hand-off check passed 41 of 41, and its density deck gave 0 markers.

Mutants of the new logic
------------------------

The sign-off command's draw of 50 mutants held none in the new logic. Seven mutants of it were
therefore made by hand in a scratch copy and run through the sign-off command's bench: the
write taken while running, no refusal, no stop, a stop that ignores the option, a reset value of
1, no read-back and the option on the wrong data bit. The bench caught all seven (``fail_log``,
``workload``, ``spi``, ``bist`` and others fail). The scratch copies are not part of the project.

Not checked
-----------

* A host STOP and the stop on fail in the same cycle, and a START in the cycle of a run's last
  late stop pulse. SPI frames cannot be placed to one cycle, and both rest on reading the RTL.
* The worst paths through the new cells come from the flow's extraction, not from sign-off's
  timing reports, which give only each mode's worst endpoints.
