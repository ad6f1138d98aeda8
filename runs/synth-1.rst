synth-1 and synth-2: first synthesis and the prefetch depth
===========================================================

The first synthesis of the whole chip, at the slow corner with the functional constraints,
counted cells at ``PREFETCH_DEPTH`` 4 and 5 (``scripts/cell_count.py`` on
``build/synth/pseq_chip.v``).

.. list-table::
   :header-rows: 1

   * - Count
     - Depth 4 (synth-1)
     - Depth 5 (synth-2)
   * - Logic cells, without buffers and ties
     - 28,511
     - 31,083
   * - Standard cells, all
     - 30,210
     - 32,998
   * - Registers
     - 6,727
     - 7,263
   * - Buffers and delay cells
     - 1,697
     - 1,913

One word of depth costs about 320 cells a channel against the plan's estimate of 160, because
each queue's storage enable is built from an AND-OR cell and an inverter. Depth 5 comes within
83 cells of the planned 31,000, so it was chosen. Throughput does not depend on the depth.

Not checked here: timing of the synthesized netlist beyond the tool's own estimate (the
placement run times it).
