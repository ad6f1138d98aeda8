gating-1: the first layout with register clock gates
====================================================

The RTL of commit e2b891f puts the registers that hold most of the time behind clock gates in
every unit (*Vostok-PSEQ Specification*, section Clock gating), and commit 359a32c gives each
gate's output a tree of its own by listing it for the tree builder beside the clock root. ``make
layout`` ran the release flow on it unchanged otherwise. The sign-off command then ran every
check that needs no GDS, in two runs (``power``, timing, layout and structure checks in one;
``coverage``, ``mutants``, ``gatesim``, ``equiv`` and ``rtl`` in the other).

Gates and power
---------------

Synthesis gave 21,524 logic cells (22,020 in all) against fold-1's 30,722, with 7,180 registers
and 262 clock gates, 260 of them on registers. 6,184 flip-flops stood behind those 260 gates.
``scripts/gate_duty.py`` reads the power run's activity: the gates passed 1.13% of the clock's
edges on average, weighted by flip-flops. The largest groups:

::

   gate                                                         gates  flops   duty %
   g_channel[*].u_channel.u_collar.u_rdata_gate                     8    512     3.00
   g_channel[*].u_channel.u_compare_queue.g_slot[*].u_slot_gate    32   1344     0.37
   g_channel[*].u_channel.u_drive_queue.g_slot[*].u_slot_gate      32    672     0.37
   g_channel[*].u_channel.u_mem_wdata_gate                          8    512     1.50
   u_regs.g_descriptor[*].g_field_gate[*].u_field_gate             24    384     0.00
   u_parallel.g_slot[*].u_word_gate                                 8    288     0.00
   u_load_port.u_fifo.g_entry[*].u_entry_gate                      16    272     3.09
   all register gates                                             260   6184     1.13

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Workload power (mW)
     - fold-1
     - gating-1
     - Change
   * - Flip-flops (``sequential_power_mw``)
     - 21.56
     - 4.19
     - -81%
   * - Clock trees (``clock_power_mw``)
     - 10.98
     - 5.46
     - -50%
   * - Logic (``combinational_power_mw``)
     - 1.48
     - 1.45
     - -2%
   * - SRAMs (``macro_power_mw``)
     - 0.24
     - 0.24
     -
   * - Core
     - 34.26
     - 11.33
     - -67%
   * - Pads (``pad_power_mw``)
     - 28.22
     - 28.21
     -
   * - Total (``power_mw``)
     - 62.48
     - 39.55
     - -37%

What failed
-----------

* ``clocks``: every port register of ``clk`` and ``ld_clk`` lay outside its window, for example
  ``u_core.u_parallel.busy$_DFFE_PN0P_/CLK at 2.287, mean 3.258`` (at most 0.5 ns), and in
  ``shift`` the vector pin flip-flops lay 2.1 ns from the mean. The flow's own timer showed why:
  a gate's CLK pin was reached at 2.16 ns, like any flip-flop, and its flip-flops 3.2 to 3.4 ns,
  a whole gated tree late. Listed in one pass with the root, the gates were plain sinks of the
  tree above them, so the mean arrival of ``clk`` moved by 0.8 ns while the port registers
  stayed. Setup slack fell to +0.135 ns, hold stayed at +0.074 ns.
* ``rtl``: the check's reader stopped on a memory it could not map. Sixteen gated write clocks
  had made the load FIFO's storage array a memory with sixteen write ports.
* ``mutants``: 24 of 30 (at least 26) and 19 of 20. Three survivors lay in the new gating logic,
  three in code that the change did not touch, and three of the six were later proved
  equivalent with more time for the proofs.
* The scan stitch put a lock-up latch wherever a chain passed from one gated tree to another:
  616 latches against fold-1's 46.

Passed: ``size``, ``structure``, ``placement``, ``crossings``, ``antenna``, ``grid``,
``parasitics``, ``electrical``, ``corners``, ``slack``, ``sdc``, ``exceptions``, ``power``,
``routing``, ``coverage``, ``gatesim`` and ``equiv``. Run gating-2 gives the fixes.
