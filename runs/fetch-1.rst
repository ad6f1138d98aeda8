fetch-1: the new program fetch, from synthesis to a whole sign-off run and back to depth 4
=========================================================================================

The parallel sequencer's fetch was rebuilt after the RTL freeze (commit 8e6fe8c, reason in the
specification, section Floorplan, and the review table, F1 to F3). Its loop table, repeat-count
sweep and arrival logic added 434 flip-flops and about 2,100 logic cells. This record follows the
change through the flow on the fixed outline.

synth-3. The first synthesis with a four-word queue and a three-stage tree for the largest
repeat count gave 33,638 logic cells and a placed utilization of 52.1%, over the plan's 52%.
The queue went back to three words, which the specification's derivation shows is enough, and
the repeat counts were compared one channel a cycle (35 flip-flops instead of 80)::

    logic cells, without buffers and ties       33215
    registers                                    7696
    utilization              52.0% (target 52%)        at detailed placement

route-3 and signoff-3. The layout of that netlist routed clean in under a minute of clock tree
and routing, and the whole sign-off run signoff-3 (layout of 8e6fe8c, files of 998a818) passed
29 checks, DRC with density and LVS included. Only ``record`` failed, since the figures had moved
from signoff-2's::

    setup_slack_ns  0.70352, recorded as 0.47791 (within 0.2)
    cell_area_um2   8.2722e+05, recorded as 7.8255e+05 (within 1.57e+04)
    power_mw        64.368, recorded as 62.337 (within 1.25)

The project's floorplan check on the routed layout failed, though. Clock tree, hold repair and
timing repair add about 44,000 um2 to the placed cells, as they did before the change, and the
routed utilization came to 52.7% over the core less the keep-out::

    cell area                827216 um2
    utilization              52.7% (target 52%)
    MISS utilization 52.7% is over 52%

The outline is fixed, so the cells had to shrink. ``PREFETCH_DEPTH`` is the plan's size knob
(2 to 6 words, throughput independent of it), and it had been set to 5 only to come near the
planned 31,000 cells before the fetch grew. At the plan's 4 words (commit d2a6a2f, synth-4 and
route-4) the chip has 30,676 logic cells and routes to 51.7%. The testbench's twelve runs, the
coverage and the mutant check (29 of 30, 19 of 20, the same two survivors as in mutants-1) pass
at depth 4, and the outline goal passes on route-4's placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3, signoff-3 (depth 5)
     - route-4 (depth 4)
   * - Logic cells at synthesis
     - 33,215
     - 30,676
   * - Registers
     - 7,696
     - 7,160
   * - Standard cells, routed, without fill
     - 45,117
     - 42,261
   * - Utilization, routed, core less keep-out
     - 52.7% (over 52%)
     - 51.7%
   * - Setup WNS, func, slow (ns)
     - +0.634 flow, +0.704 sign-off
     - +0.188 flow
   * - Hold WNS, func, fast (ns)
     - +0.080 flow, +0.084 sign-off
     - +0.081 flow
   * - Global-route overflow over the reduced capacity
     - 47 tracks
     - 57 tracks
   * - Router markers
     - 0
     - 0

The setup figures are the flow's own timing of each routed layout in one session a scene. Sign-off
measured signoff-3's; route-4's are taken up by the final sign-off run (signoff-4).

Not checked in this record: signoff-3 ran the testbench of eleven runs, before the ``programs``
run and the START-cycle fix of the review (F4); the layout at depth 4 is signed off in
signoff-4.
