synth-2k: first synthesis of the 2K die
=======================================

The 2K die's RTL at commit 3abe7cf was synthesized with its design file's defines
(``make synth DIE=2k``, slow corner, functional constraints at 100 MHz) and counted by
``scripts/cell_count.py``. The standard die's netlist from the same RTL and design file was
synthesized beside it and came out byte for byte as release 3.0's (SHA-256 f4f391f8...).

.. list-table::
   :header-rows: 1

   * - Count
     - Standard die
     - 2K die
   * - Logic cells, without buffers and ties
     - 22,035
     - 22,357
   * - Standard cells, all
     - 22,762
     - 23,100
   * - Registers
     - 7,210
     - 7,297
   * - Clock gates
     - 284
     - 284
   * - Standard-cell area (um2)
     - 509,666
     - 516,783
   * - SRAM macros
     - ten (nine 1024x64, one 512x32)
     - ten (nine 2048x64, one 512x32)

The 87 more registers are the widened address and count fields of the section Address widths of
*Vostok-PSEQ Specification*: one more bit in each channel's write and drive pointers, prefetch
fetch pointers, word count and SRAM address, in the parallel sequencer's program and fetch
addresses, loop table and preloaded loop words, in the BIST address and in each pending credit
count. The count stays far under the level's 46,000 cells (sign-off's ``size`` check holds
synthesis to 1.5 times that).

Synthesis's own estimate put the worst path at +0.026 ns, the 2048x64 read into a collar's
capture register, timed without the 0.9 ns macro clock advance that the clock tree builds (run
read-2k times it on the layout). Bit 10 of the REVISION register lands on its tie-high cell, so
REVISION reads 0x00000400.

Synthesis warned once where the standard die's does not (FLOW-064): before reset, on random
inputs, the clock gate of the pending credit count of buffer 6 can be unknown in the netlist
where the RTL has a value. It concerns only the state before reset, which the netlist
simulations do not judge, and the four-state reset check of the 2K die is among its own checks.
