===========================
Vostok-PSEQ Release Notes
===========================

Release 1.0
===========

Release 1.0 is the first hand-off of ``pseq_chip`` to chip integration. It is signed off flat, as
one level, in every mode (``func``, ``bist``, ``shift``) at the slow and fast corners, with DRC
including density, LVS and the outline goal. The run record ``release-1`` gives the commit, the
sign-off command's report lines and the wall time of the build from a clean checkout.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file, with ``PREFETCH_DEPTH`` 4
     - ``rtl/``
   * - Reference model and self-checking testbench, twelve runs
     - ``model/``, ``tb/``
   * - Constraints by mode and interface
     - ``constraints/``
   * - Flow scripts from synthesis to GDS, with the tool-specific parts apart
     - ``Makefile``, ``flow/``, ``tools/``
   * - Sign-off configuration and the specification's locked limits
     - ``signoff/``
   * - Specification, interface, integration notes, review table
     - ``doc/``
   * - Run records
     - ``runs/``
   * - Hand-off views: GDS with seal ring and fill, netlists with and without physical cells,
       SDC of each mode, SPEF, SDF and Liberty at the slow and fast corners, LEF abstract,
       process monitor views
     - built by ``make handoff`` into ``build/handoff/``, listed in *Vostok-PSEQ Integration
       Notes*, section Hand-off
   * - IR-drop and current-density reports at the workload's power and 1.25 times it
     - built by ``make reports`` into ``build/reports/``
   * - Scan shift and BIST simulations of the final netlist with extracted delays
     - built by ``make netlist-sims``

Changes since the signed-off layout of commit f172edb
-----------------------------------------------------

* The parallel sequencer's program fetch was rebuilt. Every program word now plays exactly its
  vectors, with no gap and no extra vector, through taken LOOPs, chains of LOOPs, one-vector
  SHIFTs and SHIFT after SHIFT (*Vostok-PSEQ Specification*, section Program fetch).
* A program holds at most eight LOOP words, and a run may reach only words of the last program
  load. A ninth LOOP word sets STATUS.LOAD_ERROR (*Vostok-PSEQ Interface*, section Program
  word).
* A program word that reaches the core in the START cycle is dropped with LOAD_ERROR.
* ``PREFETCH_DEPTH`` is 4, the plan's value, so that the routed layout keeps to the plan's 52%
  utilization on the fixed outline.

Known limits
------------

* Programs with more than eight LOOP words are outside the fetch's guarantee: a jump whose
  target is not in the loop table can lose one vector, which UNDERRUN_COUNT counts.
* The current-density report has no segment for the path inside the pad cells and bond pads, nor
  for the bond wires and the package.
* The hand-off SPEF at each corner is one extraction with the kit's nominal pattern rules, its
  capacitance scaled by 1.12 (slow) and 0.88 (fast) as the sign-off command's own corners do.
  Resistance is not scaled.
* The fast corner pairs the standard cells at -40 C with the SRAM model at -55 C, the nearest
  that the kit ships. The process monitor has a slow-corner view only.
* Equivalence is proved with ``scan_en`` and ``test_mode`` at 0. Scan is checked by the shift
  simulation of all 16 chains on the final netlist, not by a proof.
* Two mutants of the sign-off command's mutant check survive and are recorded as equivalent by
  reasoning, not by proof (run record ``mutants-1``).
* The workload's power comes from an activity run without cell delays, so glitch power is left
  out.
