standin-40: the 2048x64 SRAM stand-in against the kit's model
==============================================================

The 2K level simulates its buffer macro with the testbench's stand-in
``tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.sv`` in every simulation that sign-off runs, so
the bench, the gate-level runs and the mutants all rest on its function. ``make sram-standin``
compiles the stand-in under another module name beside the kit's model (the 2048x64 wrapper and
its behavioural core, read in place with ``FUNCTIONAL``). Nine stand-ins sit at the BIST indices
of the core (``g_channel[0]`` to ``g_channel[7]`` and ``u_parallel``), and all ten macros take
the same inputs.

Stimulus and compare
--------------------

Each case runs 222,644 cycles of 10 ns. Eleven sweeps take every word from 0 to 2,047 in turn:
writes with open and with random bit masks, and reads, through both ports. Each BIST sweep is a
BIST run of its own. Then 200,000 random cycles follow, in sessions of 2 to 40 cycles (one in
twenty up to 3,000) that alternate between the ports. Apart from a sweep's own access, every
input gets a new random value in every cycle: ``MEN``, ``WEN`` and ``REN`` of both ports,
addresses over 0 to 2,047, data, and bit masks (half of them all ones as the chip ties them, one in ten all zeros, the rest random).
``A_DLY`` is tied high. The two clocks rise independently, each in seven cycles of ten and the
BIST clock at the same time or 1 ns later, or are tied together as in the chip.

``A_DOUT`` of every stand-in is compared with the kit's at 3 ns and 9 ns of every cycle,
wherever the kit's bit is 0 or 1. Its unknown bits are skipped, since the stand-in runs in two
states in sign-off. An unknown stand-in bit where the kit's is known counts as a mismatch. With
a planted bit (``+stuck_sram=RUN,MACRO,WORD,BIT``, read by the test as by the bench) the
expected value of that macro has the bit at 1 after each plain read of the word through the
BIST port in that run, until the next read. Every other read, macro and run must equal the
kit's, and a quarter of the addresses are then the stuck word, its neighbours and its alias
across word 1,024. A case fails if either port leaves a word unwritten or never reads it with
fully known data, or if the planted run never reads its word.

Results
-------

All six cases pass, in 8 s.

.. list-table::
   :header-rows: 1
   :widths: 16 34 24 26

   * - Case
     - Plusargs
     - Bits compared (skipped)
     - Reads with the bit held
   * - ``equal``
     - none, independent clocks
     - 256,484,160 (1,728)
     - n/a
   * - ``equal_tied``
     - ``+tied_clocks``
     - 256,481,856 (4,032)
     - n/a
   * - ``stuck_bench``
     - ``+tied_clocks +stuck_sram=4,5,1717,33``
     - 256,485,312 (576)
     - 1, in the fourth BIST sweep
   * - ``stuck_first``
     - ``+stuck_sram=1,0,1024,0``
     - 256,485,312 (576)
     - 1, in the first BIST sweep
   * - ``stuck_parallel``
     - ``+stuck_sram=3,8,2047,63``
     - 256,485,312 (576)
     - 1, in the third BIST sweep
   * - ``stuck_random``
     - ``+stuck_sram=11,2,1500,5``
     - 256,485,312 (576)
     - 5, in a random session

The skipped bits are those of the first cycles, before the first read or write-through. The
``equal`` case reported::

    222644 cycles, 71241 functional and 91707 BIST edges, 155980 edges of the other port's clock
    1996 port switches, 998 BIST runs, 26641 masked writes, 31122 write-through reads
    256484160 bits compared, 1728 bits skipped where the kit's output is unknown
    SRAM STANDIN PASS

A build of the same testbench in Verilator 5.046, made outside the make target, passed the six
cases as well, with the memories starting at all zeros and again at all ones. It compared
256,485,888 bits in each case and skipped none. Its random draws differ, so the
``stuck_random`` case read the planted word once there.

Failing case
------------

``make sram-standin-fails`` runs the test on five scratch copies of the stand-in, each with one
fault, and passes only if the named case fails with a mismatch. The last two must leave both
cases without a planted bit passing.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Fault
     - Case
     - First mismatch
   * - Address bit 10 ignored
     - ``equal``
     - functional read cycle 2048: macro 0 bit 0 is 0, expected 1
   * - The BIST port's write ignored
     - ``equal``
     - bist masked write cycle 6171: macro 0 bit 0 is 1, expected 0
   * - A write-through read gives the old word
     - ``equal``
     - functional write cycle 1: macro 0 bit 0 is x, expected 0
   * - The bit held in every run from the planted one on
     - ``stuck_bench``
     - random cycle 20183: macro 5 bit 33 is 1, expected 0
   * - The bit held past its run, whatever ``A_BIST_EN``
     - ``stuck_random``
     - random cycle 19159: macro 2 bit 5 is 1, expected 0

Not checked
-----------

``A_BIST_EN`` changes only while both clocks are at the same level. A switch while one clock
is high makes an edge on the macro's internal clock at the moment its inputs change, and the
kit's model leaves the outcome to the simulator's event order. The chip switches the port from
a flip-flop on the clock that both ports share.

With a bit planted, the first cycle after each switch of ``A_BIST_EN`` is idle on both ports,
as the BIST controller keeps it (*Vostok-PSEQ Specification*, section Test). The stand-in
counts the run at that clock edge, and a read there races with the count. By its code, the
stand-in also holds the bit until the first BIST clock edge after the run, so with separate
clocks a functional read before that edge would see it. Neither can happen with the chip's
single clock and idle cycle.

The planted bit shows on plain reads only. A write-through read in the planted run returns the
written word, as the kit's model does, and the test holds the stand-in to that. The kit's
timing view (without ``FUNCTIONAL``) is not compared, and no input carries X or Z.
