power-41: the standard die's workload power after the mends
===========================================================

The first layout of the mended RTL (commit b9c0418 with the testbench of a139040) met timing at
both grades, but sign-off's power run at ``pseq_chip`` gave 11.04 mW of core power at the
sustained workload, over the 11.0 mW target (release 3.0: 10.33 mW). The 2K die rose alike, from
10.76 to 11.41 mW. Release 4.0's layout, rebuilt on this machine byte for byte (DEF e503224b...),
gave the same power run 38.55 mW in all, so the rise came with the new layout.

By instance, against release 4.0's layout at the same workload, the logic of every unit moved by
less than 0.04 mW and the pads by nothing. The clock buffers took 0.57 mW more and the repair
buffers 0.10 mW. The core clock's tree, which switches every cycle, came out with 325 buffers for
6,749 sinks against 271 for 6,743, at the same latency and skew, and the gated trees' leaves at
drive 16 numbered 1,108 against 1,058.

.. code-block:: text

   tree                   release 4.0   first layout   buffers
   core clock, every cycle   3.08 mW       3.50 mW     271 -> 325
   gated trees               0.54 mW       0.69 mW     drive-16 leaves 1,058 -> 1,108
   load clock                0.56 mW       0.57 mW

The tree builder's count of the core tree's buffers moves with small changes of placement, as
release 2.1 saw (up to 0.7 mW between layouts). Two changes were tried on the standard die from
the clock tree stage on, each with its reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Core power
     - Setup at 8 ns, hold (the flow's own extraction)
   * - none (first layout)
     - 11.04 mW
     - +0.079, +0.115 ns
   * - power recovery after the post-tree repair (smaller cells on paths with slack)
     - 11.02 mW
     - +0.073, +0.115 ns
   * - gated trees' drive-16 leaves to drive 8 after the last tree pass
     - 10.92 mW
     - +0.080, +0.109 ns
   * - the same leaves resized before the tree above is built
     - 10.56 mW
     - +0.059, +0.113 ns
   * - both (commit 4ecd3b7)
     - 10.53 mW
     - +0.083, +0.098 ns

Power recovery gave back 0.02 mW, because the routed repair took the slack back, and was not
kept. A gated tree's leaf drives five or six flip-flops, which drive 8 serves, and the leaves at
drive 16 took 0.18 mW of internal power. Resized after the last pass they saved 0.12 mW, as
estimated. Resized before the tree above is built, so that it meets their delay as it is, the
core tree came out with 291 buffers, which saved most of the rest. That count is again the tree
builder's outcome and not controlled by the change, so the margin to 11.0 mW depends on it. The
2K die with the same flow gave a core tree of 292 buffers.

The change landed in the flow for both dies (``flow/cts.tcl``), and both dies were laid out again
for run signoff-41.
