proofs-2: release 2.2's spare scan-input survivors proved
=========================================================

The sign-off command's mutants check on release 2.2's patched RTL left two survivors in the
spare clusters that the change takes::

    survivor 23 (all): pseq_spare_cluster_held.sv:83: u_core.spare_spi.tie_low[3] inverted at pin SCD of u_core.spare_spi.spare_flop_0
    survivor 24 (all): pseq_spare_cluster_option.sv:100: u_core.spare_regs.tie_low[3] stuck at 1 at pin SCD of u_core.spare_regs.spare_flop_0

Both flip-flops now hold a register of the change (the held fail and HOLD_FAIL), with D on the
change's signal and SCD and SCE tied to ``tie_low[3]``. Scan stitching connects the two pins in
the layout, not in the RTL. While SCE is low the flip-flop never selects SCD, so no test can
show either mutant.

The proof ``spare_scan_input`` under ``tests/mutants`` answers both. Its run script builds the
patched copy from ``rtl/`` and the change's RTL patch in its work folder, and applies each
mutation as a patch against that copy (the SCD line of the flip-flop whose instance line the
report names). Each mutated cluster sits beside the original with the same inputs, the reset
through the chip's synchronizer and ``test_mode`` free. Every cycle after the first reset,
``flop_q`` and the flip-flop's next state (its scan multiplexer's output) are asserted equal,
and the one register is paired. To fit the existing framework, the run script can now take its
units from a patched copy, and the spare clusters' kit cells are modelled in
``formal_cells.sv``.

Results
-------

Times are the run script alone on commit bb8198e in a clean clone, with other work running on
the machine.

.. list-table::
   :header-rows: 1
   :widths: 10 36 20 8 26

   * - Mutant
     - Property
     - Result
     - Time
     - Without the hold
   * - 23
     - ``spare_spi``'s cluster with SCD inverted equals the original at ``flop_q`` and at
       ``spare_flop_0``'s next state from reset
     - proved by induction, 1 register paired; covers reached at steps 4 and 5
     - 1.2 s
     - SCE driven by the proof: next state differs at step 2 (0.5 s)
   * - 24
     - ``spare_regs``'s cluster with SCD stuck at 1 equals the original at ``flop_q`` and at
       ``spare_flop_0``'s next state from reset
     - proved by induction, 1 register paired; covers reached at steps 4 and 5
     - 1.2 s
     - SCE driven by the proof: next state differs at step 2 (0.5 s)

The whole script took 2.9 s, and 1.5 s without the hold. Its failing variant prints::

    spare_scan_input held_free: FAIL in 0.5 s as it must, at step 2: assert (golden.spare_flop_0.next_state == mutant.spare_flop_0.next_state);
    spare_scan_input option_free: FAIL in 0.5 s as it must, at step 2: assert (golden.spare_flop_0.next_state == mutant.spare_flop_0.next_state);

With the next state left out of the check, the same variant fails at ``flop_q`` at step 5. As a
check of the set-up, a copy of the held cluster with D inverted was not proved (induction
undecided, a cover task failed).

Both targets ran twice at two jobs in the clean clone, with every proof passing and every
variant failing as it must:

.. list-table::
   :header-rows: 1

   * - Proofs
     - ``make mutant-proofs``
     - ``make mutant-proofs-fails``
     - Together
   * - release 2.1's five
     - 19.8 s
     - 5.6 s
     - 25.5 s
   * - with ``spare_scan_input``
     - 20.2 s and 20.1 s
     - 5.6 s and 5.4 s
     - 25.9 s and 25.5 s

Not checked
-----------

* The targets were timed at two jobs, not at CI's four.
* The cell models follow the kit's functions and are not read from the kit's Verilog, whose
  primitives Yosys does not read.
* The proof is on the RTL, where SCD and SCE are ties. The two flip-flops' scan connections in
  the layout are outside it.
* Glitches and late enables, since the clock gate is an enable in the model, as in proofs-1.
* The sign-off command's mutants check was not run again, so its report still gives 23 and 24
  as survivors.
