=============================
Vostok-PSEQ Integration Notes
=============================

Vostok-PSEQ sits on the pin-electronics board between the board FPGA and the device under test. The
FPGA streams patterns into the load port and reads results over SPI, the board's clock drives
``clk``, and the 32 vector pins go through the pin electronics to the device. The bit-level
definitions are in *Vostok-PSEQ Interface*.

Two dies are made from one RTL. The standard die is release 3.0's, with 1,024-word buffers, and
runs at 100 MHz or 125 MHz. The 2K die is release 4.0, with 2,048-word buffers on a larger
outline, and runs at 100 MHz only. Both have the same pins, pad cells and pad order. The sections
from `Supplies and pads`_ to `Pin timing`_ hold for both dies, the 2K die taking the 100 MHz
figures, except where a die is named. `Release 4.0: the 2K die`_ gives everything that a board
sees differently on the 2K die, and the hand-off, the pinout and the keep-out are given for each
die.

Supplies and pads
=================

The standard die is 3,241 um square and the 2K die 3,933 um square, each with the 81 pads of the
table below. Core pads (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``) supply the 1.2 V core, and I/O
pads (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``) the 3.3 V pad ring. Every supply pad must be
bonded.

.. list-table::
   :header-rows: 1
   :widths: 10 46 9 9 9 9 8

   * - Side
     - Signal pins
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Pads
   * - North
     - ``ld_clk``, ``ld_valid``, ``ld_data[15:0]``, ``ld_credit``
     - 1
     - 1
     - 1
     - 1
     - 23
   * - East
     - ``ch_drive[7:0]``, ``ch_compare[7:0]``
     - 2
     - 2
     - 1
     - 1
     - 22
   * - South
     - ``par_drive[7:0]``, ``par_compare[7:0]``
     - 2
     - 2
     - 1
     - 1
     - 22
   * - West
     - ``clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``pass_fail``,
       ``busy``, ``test_mode``, ``scan_en``
     - 1
     - 1
     - 1
     - 1
     - 14
   * - Total
     - 61
     - 6
     - 6
     - 4
     - 4
     - 81

The channel pins on the east side run from south to north in the channel order 0, 4, 1, 5, 2, 6, 3
and 7 on both dies.

Board loads
===========

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Pins
     - Load
     - Pad
   * - ``ch_drive[7:0]``, ``par_drive[7:0]``
     - 10 pF
     - ``sg13g2_IOPadOut30mA``
   * - ``ld_credit``, ``spi_miso``, ``pass_fail``, ``busy``
     - 5 pF
     - ``sg13g2_IOPadOut16mA``

The drive pads reach 10 pF in 3.9 to 4.5 ns at the slow corner with a 2.5 ns edge. That load is
above the pad's Liberty capacitance limit (2.6 pF at the slow corner) but inside its delay tables
(2 to 30 pF), so the timing at 10 pF is characterized. Larger loads are not. ``ld_credit``,
``spi_miso``, ``pass_fail`` and ``busy`` are meant to run point to point to the FPGA.

Clocks
======

``clk`` and the board's vector reference must come from one source, with the reference's rising
edges on alternate ``clk`` rising edges. The pair is 100 MHz and 50 MHz at the 100 MHz grade, and
125 MHz and 62.5 MHz at the 125 MHz grade, which the 2K die does not have. ``ld_clk`` is forwarded
by the FPGA with its data at the rate of ``clk`` and must stay within the period limits of
`Pin timing`_ (within 3% of ``clk``), because the load port's FIFO relies on that margin and the
chip is timed at the shortest period. ``spi_sclk`` runs at 25 MHz or less, and may run or stop
between frames. All three clocks are asynchronous to each other inside the chip.

Reset and vector phase
======================

Hold ``rst_n`` low for at least the chip reset's minimum with ``clk`` and ``ld_clk`` running
(*Vostok-PSEQ Specification*, section Resets). Release it between 2 ns and 6 ns after the
``clk`` edge that falls in the middle of a vector of the board's reference. The next ``clk`` edge
then samples ``rst_n`` high, is edge 0, and is a vector start of the reference. The chip starts
vectors only on even edges from edge 4 on, so its vectors line up with the board's after every
reset. Releasing ``rst_n`` after a vector-start edge instead shifts every drive and strobe edge by
half a vector.

After the release the load port sends an initialization frame on ``ld_credit``. The core is out
of reset from edge 2, and SPI frames that overlap a reset have the outcomes given in
*Vostok-PSEQ Interface*, section SPI frames.

Load port and credits
=====================

The FPGA launches ``ld_valid`` and ``ld_data`` on the rising edge of the ``ld_clk`` that it
forwards, and they must settle within 4.5 ns at the chip's pins. A burst is a header beat and four
beats per word, 1 to 8 words, and is followed by at least one idle cycle. Eight-word bursts carry
15.1 bits per cycle against the 12.2 that the channels use at full rate, so the FPGA should send
8-word bursts whenever it holds a full block of credit.

The FPGA keeps a count of owned blocks for each of the eight ring buffers:

#. At an initialization frame it stops sending, forgets every credit and burst in progress, and
   sets every count to the blocks of a whole ring with the write position at word 0. That is 128
   blocks on the standard die and 256 on the 2K die. It resumes no earlier than
   32 ``ld_clk`` cycles after the frame ends.
#. Each word written uses one eighth of a block. It never writes more words than its owned
   blocks hold.
#. Each credit frame for buffer *b* adds one block to buffer *b*'s count.

``ld_credit`` idles low, and each of the six bits of a frame lasts three ``ld_clk`` cycles. The chip
may take up to two cycles less 4.5 ns to drive the pin, so the FPGA first sees a start bit one or
two edges after the chip launched it. Taking the first edge at which the pin is seen high as edge D,
the FPGA samples bit *k* at edge D + 3\ *k* + 1. That is the second or the third edge of the bit,
and both lie inside it, because the pin holds each bit until after the edge that launches the next.
The FPGA discards a frame whose parity is wrong. Example frames:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame
     - Bits (start, buffer[3:0], parity)
   * - credit for buffer 3
     - 1, 0011, 1
   * - credit for buffer 7
     - 1, 0111, 0
   * - initialization
     - 1, 1111, 1

The program for the parallel sequencer is sent as buffer 8, after a PROG_LOAD command over SPI
and before START. It takes no credits. Each load must hold every word that the run can reach,
with at most eight LOOP words, and its last beat must leave the FPGA at least 100 ns before
``spi_cs_n`` rises at the end of the START frame. A later word is dropped with LOAD_ERROR
(*Vostok-PSEQ Interface*, sections Program word and Conflicts).

SPI
===

The FPGA is the SPI master, in mode 0 with ``spi_sclk`` idle low, MSB first. It changes
``spi_mosi`` and ``spi_cs_n`` after a rising edge of ``spi_sclk`` (within 18 ns) and samples
``spi_miso`` on rising edges. The chip launches each ``spi_miso`` bit on the rising edge before the
one at which the master samples it, so the master sees a full period of valid data but must have
no hold requirement beyond the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 54

   * - Frame
     - Byte 0
     - Byte 1
     - Following bytes
   * - Write, 6 bytes
     - 0x02
     - address
     - data[31:0] on MOSI in bytes 2 to 5
   * - Read, 7 bytes
     - 0x03
     - address
     - dummy byte 2 (MISO low), then data[31:0] on MISO in bytes 3 to 6

The dummy byte gives the chip time to fetch the register across its clock boundary. A write
takes effect when ``spi_cs_n`` rises. ``spi_cs_n`` must stay high for at least 200 ns between
frames. A read that meets a chip reset returns 0xFFFFFFFF.

Status and test pins
====================

``busy`` is high from the start of the first played vector of a run to the end of the last, so the
board can align its vector count on its rising edge. ``pass_fail`` pulses high for one ``clk`` cycle
for every failing compare, two ``clk`` edges after the strobe edge, so a pulse lasts 10 ns at
100 MHz and 8 ns at 125 MHz. Both pins keep release 2.x's board window at both grades
(`Pin timing`_).

``test_mode`` and ``scan_en`` are tied low on the tester board. For production test of the chip
itself, ``test_mode`` = 1 selects scan shift at up to 20 MHz on ``clk`` (50 ns period). The
sixteen chains enter at the compare pins and leave at the drive pins, and ``scan_en`` selects
shift or capture. The SRAM BIST is started over SPI in functional setup (CONTROL.BIST_START) and its
result read from BIST_RESULT, so it needs no test pins.

Pin timing
==========

Times are at the chip's pins, against the rising edge of the named clock at its pin. The board's
figures in nanoseconds are the same at both grades. The 2K die has the 100 MHz column only.

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - Pins
     - Clock
     - 100 MHz grade
     - 125 MHz grade
   * - ``clk``
     - ``clk``
     - 10 ns
     - 8 ns
   * - ``ch_compare``, ``par_compare``
     - ``clk``
     - the device's response changes 2 ns to 12 ns after the ``clk`` edge one vector (20 ns)
       before the strobe edge
     - the same, one vector of 16 ns before the strobe edge
   * - ``ch_drive``, ``par_drive``
     - ``clk``
     - expect the change 2 ns to 12 ns after the launching edge (start or mid, by format), and
       sample it 20 ns after that edge
     - the same, sampled 16 ns after the launching edge
   * - ``rst_n`` release
     - ``clk``
     - 2 ns to 6 ns after a mid-vector edge
     - the same
   * - ``ld_clk``
     - ``ld_clk``
     - period 9.71 ns to 10.3 ns
     - period 7.77 ns to 8.24 ns
   * - ``ld_valid``, ``ld_data``
     - ``ld_clk``
     - change 0 ns to 4.5 ns after a rising edge
     - the same
   * - ``ld_credit``
     - ``ld_clk``
     - valid 4.5 ns before the second edge after the launching edge, where it is sampled, that is
       14.92 ns after the launching edge at the shortest period
     - the same, 11.04 ns after the launching edge at the shortest period
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - change 0 ns to 18 ns after a rising edge
     - the same
   * - ``spi_miso``
     - ``spi_sclk``
     - valid 22 ns after the launching rising edge, sampled at the next rising edge
     - the same
   * - ``pass_fail``, ``busy``
     - ``clk``
     - valid 7.4 ns after a rising edge, 2.6 ns before the next
     - valid 5.4 ns after a rising edge, 2.6 ns before the next

Release 2.x's notes gave ``ld_credit`` as valid 15.5 ns after the launching edge, a figure that
holds only with ``ld_clk`` at exactly 10 ns. An FPGA that keeps its 4.5 ns before its own sampling
edge needs nothing else.

Release 4.1
===========

Release 4.1 lays out both dies again from one RTL that mends six faults at the pins and in the
registers (*Vostok-PSEQ Design Review*, section Release 4.1). The package, pad cells, pad order,
pad positions and dies of each are unchanged, so each drops into the board of its release. What
changes for the board:

* REVISION reads 0x00000301 on the standard die and 0x00000401 on the 2K die.
* ``spi_sclk`` may run while ``spi_cs_n`` is high, and every write frame of 48 bits or more is
  applied, also one clocked before a chip reset release and ended after it. After power-up
  ``spi_cs_n`` must be high at least once before the first chip reset ends, because the frame
  logic has no other reset.
* A channel whose chain has ended no longer stalls the stream while its next word is on the way,
  so the FPGA need not send a channel's next pattern before the vectors that do not start it.
* UNDERRUN_COUNT survives CLEAR_STATUS, FAIL_LOG_FULL means that an entry was dropped, and a
  BIST_CONTROL write during BIST is refused with ACCESS_ERROR.

Release 4.0: the 2K die
=======================

The 2K die is built from release 3.0's RTL with the kit's 2048x64 SRAM in place of each 1024x64 one,
so each of the eight channel rings and the parallel vector SRAM holds 2,048 words. The fail log
keeps its 512 entries. The die runs at 100 MHz only, because the 2048x64 macro's read (9.05 ns at
the slow corner) does not fit an 8 ns cycle, and 125 MHz stays the standard die's. At 100 MHz the
board sees the standard die cycle for cycle, apart from the items below (*Vostok-PSEQ Interface*,
section Differences between the dies).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Standard die
     - 2K die
   * - ID (0x00)
     - 0x50534551 ("PSEQ")
     - 0x5053324B ("PS2K")
   * - REVISION (0x13)
     - 0x00000301
     - 0x00000401
   * - Ring buffer of each channel
     - 1,024 words
     - 2,048 words
   * - Blocks per buffer in the initialization frame
     - 128
     - 256
   * - Pad count limit (CH_PAD), START refused with DESC_ERROR above it
     - 20,000
     - 41,504
   * - Program space (buffer 8), where the program counter wraps to word 0
     - 1,024 words, after word 1,023
     - 2,048 words, after word 2,047
   * - LOOP target in the program word
     - [41:32], bit 42 ignored
     - [42:32]
   * - CH_STATUS words held
     - [26:16], 0 to 1,024, bit 27 reads 0
     - [27:16], 0 to 2,048
   * - BIST run
     - 10,248 core cycles, 102.5 us at 100 MHz
     - 20,488 core cycles, 204.9 us at 100 MHz
   * - Speed grades
     - 100 MHz and 125 MHz
     - 100 MHz
   * - Die
     - 3,241 um square
     - 3,933 um square
   * - Bond pad positions
     - `Pinout of the standard die`_
     - `Pinout of the 2K die`_

The pins, pad cells, loads, pin timing at 100 MHz, resets, SPI frames, status and test pins and
the register map are the same on both dies. Bursts, credit frames and every latency are counted in
cycles and blocks and do not change. The core supply is given in `Supplies of the 2K die`_.

Telling the dies apart
----------------------

Board software must read ID before it loads anything, and use the 2K die's figures from the table
only after it has read 0x5053324B. REVISION then gives the release within the die.

An FPGA that counts 128 blocks for each buffer at an initialization frame also loads the 2K die,
with half of each ring unused, because a credit frame returns one block and carries no address. A
board that does not tell the dies apart therefore runs the 2K die within the standard die's
limits: pads of at most 20,000 vectors, programs of at most 1,024 words kept as in `Programs`_,
and refill pauses no longer than a 1,024-word ring covers. To use the deeper rings the FPGA must
count 256 blocks for each buffer once software has read the 2K die's ID. Software that gives a
BIST run a fixed time must allow the 2K die's 204.9 us before it reads BIST_RESULT.

Programs
--------

A program of at most 1,024 words that keeps the unused bits of its words at 0, bit 42 among them,
plays the same on both dies unless it relies on the wrap from word 1,023 to word 0. On the 2K die
such a program runs on into word 1,024, which PROG_LOAD has not written, and no error is raised.
It must be loaded there as its 1,024 words twice, which plays the same vectors as long as it
holds at most four LOOP words, since a load holds at most eight.

Package
-------

The 2K die is 3,933 um square (15,468,489 um\ :sup:`2`) against the standard die's 3,241 um, and
needs a package that takes the larger die. It has the same 81 pads with the same pad cells and
70 um bond pads, in the same order and on the same sides, spread over the longer edges. Their
positions are those of `Pinout of the 2K die`_, with the same pad numbers as the standard die's.
The keep-out for the process monitor lies at the same die coordinates on both dies.

Supplies of the 2K die
----------------------

In run release-41b the core draws 10.7 mW (9.9 mA on each rail) in the sustained workload at
100 MHz and 65.1 mW (60.3 mA) in the BIST run, where all nine 2048x64 macros are accessed every
cycle. The standard die draws 10.5 mW (9.7 mA) and 37.3 mW (34.5 mA) at 100 MHz, and 12.8 mW
(11.9 mA) and 41.8 mW (38.7 mA) at 125 MHz (run release-41b).
The core supply must be sized for the larger of the 2K die's two figures. The pad ring drives the
same pins into the same loads, so its supply is the standard die's at 100 MHz.

The same six ``sg13g2_IOPadVdd`` and six ``sg13g2_IOPadVss`` pads feed the core. In the BIST run
the 2K die's current divides among them as below, from the sign-off command's static solution
on release 4.0's layout (run signoff-40, ``make DIE=2k reports``,
``build/2k/reports/pseq_chip_2k/bist/ir.rpt``), which leaves out the pads' own current. Release
4.1's BIST run draws 2% less in all.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 20 12 12

   * - VDD pad
     - Side
     - mA
     - VSS pad
     - Side
     - mA
   * - ``u_pad_vdd_n0``
     - north
     - 15.15
     - ``u_pad_vss_w0``
     - west
     - 12.07
   * - ``u_pad_vdd_s1``
     - south
     - 11.36
     - ``u_pad_vss_n0``
     - north
     - 11.18
   * - ``u_pad_vdd_w0``
     - west
     - 9.66
     - ``u_pad_vss_s1``
     - south
     - 11.05
   * - ``u_pad_vdd_e0``
     - east
     - 9.61
     - ``u_pad_vss_e0``
     - east
     - 10.63
   * - ``u_pad_vdd_s0``
     - south
     - 8.19
     - ``u_pad_vss_e1``
     - east
     - 8.85
   * - ``u_pad_vdd_e1``
     - east
     - 7.55
     - ``u_pad_vss_s0``
     - south
     - 7.74

The standard die's table in `Supply pads`_ is release 2.0's.

Release 3.0
===========

Release 3.0 is the standard die, laid out afresh from the RTL, for two speed grades. It carries
release 2.2's function, with HOLD_FAIL written as ordinary logic, and has release 2.2's package, pad
cells, pad order, pad positions and die, so it drops into a release 2.x board. At 100 MHz the board
sees release 2.2 cycle for cycle, apart from REVISION. What changes for the board:

* REVISION (0x13) reads 0x00000300 (major 3, minor 0). Release 2.2 reads 0x00000202 and release
  2.1 0x00000201, so software tells the releases apart by this read. ID is unchanged.
* HOLD_FAIL and every other register behave as in release 2.2 (*Vostok-PSEQ Interface*).
* Every spare cell is free, in the same 23 clusters, placed again on the new layout. Their places
  are given by the new layout's spare-cell report, not by the table in `Spare cells`_.
* For the chip's own scan test, the chains are stitched afresh on the new layout, so test
  patterns must be generated from release 3.0's chain description and netlist.
* The core draws 10.3 mW (9.5 mA on each rail) in the sustained workload at 100 MHz and 12.5 mW
  (11.6 mA) at 125 MHz, against the goals of 11.0 and 13.75 mW, and 38.2 mW (35.4 mA) and
  42.7 mW (39.5 mA) in the BIST run, the peak (run record30). The division among the supply pads
  in `Supply pads`_ is release 2.0's, with currents that scale with these.

Running at 125 MHz
------------------

A release 3.0 board runs at 125 MHz after these changes, and no others:

#. The clock source drives ``clk`` at 125 MHz, and the board's vector reference at 62.5 MHz from
   the same source, its rising edges on alternate ``clk`` rising edges.
#. The FPGA forwards ``ld_clk`` at 125 MHz, with its period between 7.77 ns and 8.24 ns. Its
   launch of ``ld_valid`` and ``ld_data`` and its sampling of ``ld_credit`` keep the same edges and
   the same nanoseconds.
#. The pin electronics and the tester's timing take a vector period of 16 ns. The chip's drive
   and compare figures in nanoseconds are unchanged, so the board's share of the vector shrinks
   from 8 ns to 4 ns.

Loads, supplies, resets, SPI, the status pins' window, the test pins and the register map stay
as they are. Every count in cycles (latencies, credit frames, the quiet window, the load-port
reset) is the same at both grades and therefore shorter in time at 125 MHz. The reset and
``spi_cs_n`` minimums of 100 ns and 200 ns hold at both grades.

Earlier releases
================

Each earlier release is described below by what it changed for the board, for boards that still
carry it.

Release 2.2
-----------

Release 2.2 is release 2.1's routed layout with one functional change made by metal and vias
alone (*Vostok-PSEQ Specification*, section Hold fail). Every cell, filler
and tie of release 2.1 keeps its place and master, and the pins, pin order, pad ring, outline,
supplies, base layers and clock tree are unchanged, so the board, its loads and its pin timing
stay as for release 2.1. What the board's software sees:

* RUN_OPTIONS (0x12) bit 1, HOLD_FAIL, reset 0 (*Vostok-PSEQ Interface*, section Hold fail).
  While it is 1, ``pass_fail`` rises at the first failing compare of a run as before and stays
  high until the next START is accepted, until HOLD_FAIL is written 0, or until a chip reset, so
  a board monitor that samples the pin slowly cannot miss a fail. It falls at the sixth or
  seventh ``clk`` edge after ``spi_cs_n`` rises at the end of the START frame or of the frame
  that writes HOLD_FAIL = 0. With HOLD_FAIL at 0 the pin is release 2.1's, cycle for cycle.
  HOLD_FAIL is written under STOP_ON_FAIL's rule: a write while the sequencer runs is refused
  with ACCESS_ERROR and neither bit changes.
* REVISION reads 0x00000202 (major 2, minor 2). Release 2.1 reads 0x00000201 and ignores a write
  of RUN_OPTIONS bit 1, which reads back 0 there.
* Core power. The core supply carries 10.73 mW in the sustained workload (10.72 mW in release
  2.1), 9.9 mA on each rail (run release-22). The BIST run of release 2.2's testbench, which holds
  one more BIST run than release 2.1's, draws 38.5 mW or 35.6 mA on each rail on average, against
  35.06 mW in release 2.1's; the supply reports take this run. The pad ring's supply is as
  before.
* For the chip's own scan test, HOLD_FAIL (``u_core.spare_regs.spare_flop_0``) joins chain 11
  (``par_compare[3]`` to ``par_drive[3]``) after ``u_core.u_regs.prog_load``, and the held fail
  (``u_core.spare_spi.spare_flop_0``) joins chain 9 (``par_compare[1]`` to ``par_drive[1]``) after
  ``u_core.u_spi.read_seen``. Both chains hold 450 flip-flops, and the other 14 are release
  2.1's. Test patterns must be generated from release 2.2's chain description
  (``build/eco2/stitch/chains.txt``) and netlist.

Masks
~~~~~

Release 2.2 differs from release 2.1 on the masks below and on no other. The counts come from a
layer-by-layer comparison of the two releases' GDS, metal fill included, by ``make eco-masks``
in run release-22
(``scripts/layer_xor.py``), which fails where a mask outside the change's differs and was seen to
fail on a layout with a Metal5 or an Activ shape changed (``tests/cases/masks_bad``).

.. list-table::
   :header-rows: 1
   :widths: 20 10 18 18 14 20

   * - Layer
     - GDS
     - Release 2.1 shapes
     - Release 2.2 shapes
     - XOR shapes
     - XOR area (um\ :sup:`2`)
   * - Metal2.drawing
     - 10/0
     - 14,030,551
     - 14,030,806
     - 820
     - 530.6
   * - Metal2.filler
     - 10/22
     - 285,495
     - 285,206
     - 5,159
     - 3,441.9
   * - Via1.drawing
     - 19/0
     - 12,508,502
     - 12,508,511
     - 29
     - 1.0
   * - Via2.drawing
     - 29/0
     - 6,148,942
     - 6,149,048
     - 176
     - 6.4
   * - Metal3.drawing
     - 30/0
     - 5,268,928
     - 5,269,156
     - 338
     - 491.4
   * - Metal3.filler
     - 30/22
     - 259,635
     - 259,428
     - 2,277
     - 2,264.6
   * - Via3.drawing
     - 49/0
     - 3,355,872
     - 3,355,875
     - 5
     - 0.2
   * - Metal4.drawing
     - 50/0
     - 546,637
     - 546,642
     - 5
     - 7.7
   * - Metal4.filler
     - 50/22
     - 288,659
     - 288,637
     - 22
     - 71.5

Every other layer is the same shape for shape: Metal1, Metal5, Via4, the top layers and every
base layer. The change's vias land on Metal1 inside the cells'
pin shapes, so the Metal1 mask does not change although the sign-off command's frozen check,
which reads the DEF, counts the new Via1 landings as Metal1 changes. Fill changes on Metal2 to
Metal4 only, around the new wire.

Free spares after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change takes 15 spare cells of two clusters, and the revision's bits 0 and 1 move to their
neighbouring tie cells. Every other cluster keeps its 19 cells (table in section Spare cells).
From the spare-cell report of run release-22:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Cluster
     - INV2
     - BUF4
     - NAND2
     - NOR2
     - AOI21
     - MUX2
     - flop and gate
     - ties
   * - ``spare_regs``
     - 1 of 2
     - 1 of 1
     - 2 of 3
     - 1 of 3
     - 2 of 2
     - 1 of 1
     - 0 of 1
     - 5 of 5
   * - ``spare_spi``
     - 0 of 2
     - 1 of 1
     - 1 of 3
     - 0 of 3
     - 2 of 2
     - 1 of 1
     - 0 of 1
     - 5 of 5

The register unit's two clusters keep 5 of the 6 NOR2 gates within its budget distance, one short
of its budget of two clusters, and one logic cell in the west column (a slew buffer of the load
clock at 361.9, 1,200.2 um) now lies 723 um of wire from the nearest free flip-flop and clock
gate, over the 650 um of the plan. Both are named, not failed, by the report, since the change's
own use of the spares caused them. A later change near the SPI unit takes its flip-flop from
``spare_clkrst`` or ``spare_fail_log``.

Release 2.1
-----------

Release 2.1 has release 2.0's function, pins, pin order, pad ring, outline and supplies. It adds
spare cells for later metal-only changes and a REVISION register (*Vostok-PSEQ Specification*,
section Spare cells and revision), and is laid out afresh. What changes for the board:

* REVISION at 0x13, read only, reads 0x00000201 (major 2, minor 1). Releases 2.0 and 1.1 read 0
  at 0x13, an unmapped address there, so software tells release 2.1 from them by this read. ID is
  unchanged. A later metal-only release moves the value without a new mask of the base layers.
* Core power. The core supply carries 10.72 mW in the sustained workload (10.67 mW in release
  2.0), 9.9 mA on each rail, and 35.06 mW in the BIST run, 32.5 mA on each rail (run
  release-21). The spare cells never switch. The pad ring's supply is as before.
* For the chip's own scan test, the 7,180 functional flip-flops are stitched afresh into the same
  16 chains, 448 or 449 flip-flops each, with 49 lock-up latches. The 23 spare flip-flops are on
  no chain. Test patterns must be generated from release 2.1's chain description
  (``build/stitch/chains.txt``) and netlist.

Release 2.0
-----------

Release 2.0 has release 1.1's function, pins, pin order, pad ring, outline and supplies, so the
board, its loads and its pin timing stay as for release 1.1. It is laid out afresh, with most
registers behind clock gates (*Vostok-PSEQ Specification*, section Clock gating). What changes
for the board:

* Core power. The core supply carries 10.67 mW in the sustained workload (34.0 mW in
  release 1.1), 9.9 mA on each rail. The BIST run now draws more from the core than the
  sustained workload, 34.95 mW or 32.4 mA on each rail, because all ten SRAMs are
  accessed in every cycle. The core supply must be sized for the BIST run. The pad ring's supply
  is as before.
* Software sees no difference. The ID register is unchanged, so software cannot tell release
  2.0 from release 1.1.
* For the chip's own scan test, the 7,180 flip-flops are stitched afresh into the same 16 chains,
  448 or 449 flip-flops each, with 41 lock-up latches. Every clock gate is open while
  ``test_mode`` is high, so the chains shift as before, but their order differs from release
  1.1's: test patterns must be generated from release 2.0's chain description
  (``build/stitch/chains.txt``) and netlist.

Release 1.1
-----------

Release 1.1 is release 1.0's routed layout with one functional change made as an ECO, the stop on
the first failing compare (*Vostok-PSEQ Interface*, section Stop on fail). Every cell of release
1.0 keeps its place, and the pins, the pin order, the pad ring, the outline, the supplies and the
clock tree are unchanged, so the board, its loads and its pin timing stay as for release 1.0.

What the board's software sees:

* RUN_OPTIONS at 0x12, bit 0 STOP_ON_FAIL, reset 0. With it at 0 the chip behaves as release
  1.0. Release 1.0 ignores the write and reads 0, so software tells the releases apart by writing
  1 while the sequencer is stopped and reading it back.
* With STOP_ON_FAIL set, a run ends two vector slots after a failing start strobe and three after
  a failing mid strobe, and ``busy`` falls as after a STOP. The vectors played up to then are
  compared, counted and logged as before, so FAIL_COUNT, the fail log and ``pass_fail`` show the
  failing vector and the ones after it.
* A run that ends inside a pattern leaves the channels' pointers as a STOP does. The host must
  send LOAD_RESET before the next START, and the FPGA then streams the next device's patterns
  from the start of its buffers, after the initialization frame.
* A write to RUN_OPTIONS during a run is refused with ACCESS_ERROR, as for the other static
  registers.

For the chip's own scan test, the new register is a scan flop in chain 11 (``par_compare[3]`` to
``par_drive[3]``), which is one flop longer than in release 1.0, 448 against 447. Commit
6880fa8 builds release 1.1's chain description and hand-off views under ``build/eco1/``.

Hand-off
========

Each die has its own hand-off, built from its routed layout. ``make handoff`` writes the standard
die's into ``build/handoff/`` and ``make DIE=2k handoff`` the 2K die's into ``build/2k/handoff/``.
The same command reads every view back and counts it. Both dies' views name the top cell
``pseq_chip``, so the folder, not the file name, tells them apart. The standard die's hand-off
carries the constraints of both speed grades, one file for each mode and grade, and the 2K die's
those of 100 MHz alone (``pseq_chip.MODE.100.sdc``). An earlier release's hand-off is built the
same way from its own commit.

The views are written from the routed database by the layout tool, with the slow corner's and the
fast corner's views each in a session of its own. With both corners loaded in one session the fast
timing model takes the slow delays, which would hide hold problems at the board's side. The counts
below are those of release 3.0's layout and of the 2K die's layout of its frozen RTL, from each
hand-off's check report. That layout's routed DEF has the SHA-256
3c48f5985dd51e32f4ef4eb9c1a0bfe225633181797b891521bdd47d8f2a2b8d.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - Checked by ``make handoff``, and what is not
   * - GDS with seal ring and fill
     - ``pseq_chip.gds``
     - One top cell ``pseq_chip`` with the outline of the die (3,241 um or 3,933 um square), the
       kit's seal ring cell and fill on datatype 22. Design rules, density and layout against
       netlist are sign-off's (``drc``, ``lvs``) on the same stream and are not repeated here.
   * - Netlist without physical cells
     - ``pseq_chip.v``
     - Every DEF component except fill, decap, antenna diodes, pad fillers, corners and bond pads
       (34,655 instances on the standard die and 35,744 on the 2K die), the 61 signal ports, and a
       fresh read and link of the file with the cells' views alone. The design has no tap or decap
       cells. Function is proven by sign-off's equivalence check and by the netlist simulations
       below, not here.
   * - Netlist with physical cells
     - ``pseq_chip_physical.v``
     - Every DEF component (248,811 instances on the standard die and 378,214 on the 2K die) and
       the supply ports ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` with their connections. It is
       not read by a tool here, and its supply connections are not traced.
   * - Constraints, one file for each mode at each speed grade
     - ``pseq_chip.MODE.GRADE.sdc``: ``func``, ``bist`` and ``shift`` at ``100`` and ``125``
       (standard die) or at ``100`` (2K die)
     - Each file is written whole, with propagated clocks and no reads of other files, and is read
       on its own with the logic netlist. The clocks of each mode are counted (five in ``func`` and
       ``bist``, one in ``shift``). The exceptions are not checked against the design's intent.
   * - Parasitics at the slow and fast corners
     - ``pseq_chip.slow.spef``, ``pseq_chip.fast.spef``
     - Every net of the layout (34,959 on the standard die and 36,048 on the 2K die) at both
       corners. No driver of the logic netlist is left unannotated other than the 315 open outputs
       of the spare and revision cells. The files name the bond pads' and antenna diodes' pins
       too, which the logic netlist leaves out, so a reader warns once for each of them and drops
       them.
   * - Liberty timing models at the slow and fast corners
     - ``pseq_chip_slow.lib``, ``pseq_chip_fast.lib``
     - Each has the 61 signal pins of the LEF and its four supplies, and every one of the 20 delay
       arcs of the fast model is faster than the slow model's. The closest pair is ``clk`` to
       ``par_drive[0]`` on the standard die, 5.07 ns against 11.74 ns, and ``clk`` to
       ``par_drive[2]`` on the 2K die, 5.14 ns against 12.01 ns. The values of the arcs are not
       compared with a path-by-path timing of the layout. The models leave out exceptions with
       ``-through`` or ``-to``, so they can be tighter than the chip.
   * - LEF abstract
     - ``pseq_chip.lef``
     - The die's size, the netlist's ports and directions, and obstructions. The obstructions are
       not compared with the layout.
   * - Process monitor
     - ``process_monitor/``
     - The LEF matches the keep-out's 350 x 350 um, and its pins the Verilog stub's ports and the
       Liberty pins. Only a slow-corner Liberty view exists.
   * - Delays for simulation
     - ``pseq_chip.slow.sdf``, ``pseq_chip.fast.sdf``
     - Written for the logic netlist. The wires into bond pads and antenna diodes are left out,
       and each SRAM's read path from ``A_BIST_CLK`` has the delays of its ``A_CLK`` arc, the
       only read arc of the macros' Liberty. The netlist simulations below apply every entry.

The check's report is ``check.rpt`` in the hand-off's folder, and ``make handoff`` fails if any line
fails. The standard die's report has 47 checks and the 2K die's 41, six fewer for the 125 MHz
constraint files and their modes.

Spare cells
-----------

A metal-only change takes its cells from 23 clusters of spare cells, each of two ``sg13g2_inv_2``,
one ``sg13g2_buf_4``, three ``sg13g2_nand2_2``, three ``sg13g2_nor2_2``, two ``sg13g2_a21oi_2``, one
``sg13g2_mux2_2``, one ``sg13g2_sdfrbpq_1`` behind one ``sg13g2_slgcp_1``, and four tie-low and one
tie-high cells that tie every input. Cell names begin with ``u_core.<cluster>.spare_``, and every
output is open. Each cluster is a fixed block of rows at the place below (die coordinates of release
2.2's layout, from ``make spare-report``; release 3.0 places them again by the same rules). The 2K
die places the same clusters at points of its own floorplan (*Vostok-PSEQ Specification*, section
Floorplan of the 2K die), and its spare-cell report gives their places. The REVISION pairs are
``u_core.revision_cells.g_bit[N].revision_high`` and ``revision_low``, in one block of two rows. How
a change uses the cells, the flip-flop's clock and the revision pairs is given in *Vostok-PSEQ
Specification*, section Spare cells and revision.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Cluster
     - Lower left (um)
     - Upper right (um)
   * - ``spare_channel_0``
     - 2,469.6, 911.0
     - 2,505.1, 922.3
   * - ``spare_channel_1``
     - 2,469.6, 1,379.7
     - 2,505.1, 1,391.0
   * - ``spare_channel_2``
     - 2,469.6, 1,844.6
     - 2,505.1, 1,856.0
   * - ``spare_channel_3``
     - 2,469.6, 2,313.4
     - 2,505.1, 2,324.7
   * - ``spare_channel_4``
     - 1,544.2, 911.0
     - 1,579.7, 922.3
   * - ``spare_channel_5``
     - 1,544.2, 1,379.7
     - 1,579.7, 1,391.0
   * - ``spare_channel_6``
     - 1,544.2, 1,844.6
     - 1,579.7, 1,856.0
   * - ``spare_channel_7``
     - 1,544.2, 2,313.4
     - 1,579.7, 2,324.7
   * - ``spare_parallel_0``
     - 1,094.4, 423.4
     - 1,129.9, 434.7
   * - ``spare_parallel_1``
     - 2,472.5, 423.4
     - 2,508.0, 434.7
   * - ``spare_parallel_2``
     - 1,746.7, 423.4
     - 1,782.2, 434.7
   * - ``spare_fail_log``
     - 903.8, 911.0
     - 939.4, 922.3
   * - ``spare_fail_log_1``
     - 645.6, 2,543.9
     - 681.1, 2,555.3
   * - ``spare_regs``
     - 949.4, 1,379.7
     - 985.0, 1,391.0
   * - ``spare_regs_1``
     - 645.6, 2,079.0
     - 681.1, 2,090.3
   * - ``spare_spi``
     - 645.6, 1,145.3
     - 681.1, 1,156.7
   * - ``spare_bist``
     - 2,006.9, 1,379.7
     - 2,042.4, 1,391.0
   * - ``spare_vector_io``
     - 2,006.9, 1,844.6
     - 2,042.4, 1,856.0
   * - ``spare_clkrst``
     - 645.6, 1,610.3
     - 681.1, 1,621.6
   * - ``spare_load_port_0``
     - 2,521.0, 2,812.3
     - 2,556.5, 2,823.7
   * - ``spare_load_port_1``
     - 1,902.2, 2,812.3
     - 1,937.8, 2,823.7
   * - ``spare_load_port_2``
     - 1,283.0, 2,812.3
     - 1,318.6, 2,823.7
   * - ``spare_load_port_3``
     - 2,006.9, 2,313.4
     - 2,042.4, 2,324.7

Netlist simulations
-------------------

Each die's final netlist is simulated with the SDF of each corner (the slow corner's late delays
and the fast corner's early ones), by ``make scan-sims`` and ``make bist-sims`` (``make DIE=2k``
for the 2K die), which ``make signoff`` also runs. Every cell, cell path, wire and timing check of
the SDF is annotated, and a run fails otherwise. The scan shift runs all 16 chains at 50 ns in
``test_mode`` and passes with no timing-check violation. The BIST bench runs BIST four times over
SPI, at 8 ns and 10 ns on the standard die and at 10 ns on the 2K die. The first run has no fault
planted, and the others plant one in the channel 3 SRAM, in the fail-log SRAM and in the vector
SRAM's upper quarter (word 773 of 1,024, or word 1,541 of 2,048). Each planted fault is reported by
its macro alone. Its timing checks hold except at the first stages of the load port's synchronizers,
on load-port flops whose reset BIST asserts and in the first 1,000 ns, which the bench does not
judge. In release 2.0's layout the slow corner reports 130 timing-check violations and the fast
corner 3, in four classes:

* 110 setup checks on D or scan inputs of core flip-flops at the first clock edge (7.3 ns),
  while the chip reset is still reaching them, 15 on scan enable inputs whose tree settles from
  unknown to 0 at the same time, and 5 on clock gate enables that fall as their registers are
  reset. All lie before the reset is released at 208 ns, and every flip-flop is held in reset
  until then.
* One setup check on a credit frame flop at the first load-clock edge, which its reset reaches
  just after the edge.
* At the fast corner, three setup checks on credit frame flops when the second BIST run asserts
  the load-port reset. Each flop's own reset falls before its data input moves, and holds it for
  the whole run.

None can change a result. A layout run of release 1.1's RTL (run fold-1) had two more of the
third kind on the second stage of the load clock's reset synchronizer, which the bench does
judge, so that class fails the bench although the flop is held in its own reset. It did not
occur in release 2.0's layout.
The system testbench's own BIST test passes on the same netlist
at zero delay only, because it expects every output to change exactly at the clock edge. The
key lines are collected in ``build/reports/netlist_sims.log``.

Pinout
------

Coordinates are the centres of the 70 um bond pads, from the die's lower-left corner. Pads are
numbered clockwise from the north-west corner, and a number names the same signal and pad cell on
both dies. Each table is generated from its die's routed layout, by ``make pinout`` and
``make DIE=2k pinout``, and is not edited by hand.

Pinout of the standard die
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. pinout table begins
.. generated by scripts/pinout.py from the routed DEF; make pinout rewrites it

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 12 22 36

   * - Pad
     - Side
     - x (um)
     - y (um)
     - Signal
     - Pad cell
   * - 1
     - north
     - 470.0
     - 3,136.0
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss`` (pad-ring ground)
   * - 2
     - north
     - 770.0
     - 3,136.0
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd`` (pad-ring supply)
   * - 3
     - north
     - 968.0
     - 3,136.0
     - ``ld_data[0]``
     - ``sg13g2_IOPadIn`` (input)
   * - 4
     - north
     - 1,063.0
     - 3,136.0
     - ``ld_data[1]``
     - ``sg13g2_IOPadIn`` (input)
   * - 5
     - north
     - 1,158.0
     - 3,136.0
     - ``ld_data[2]``
     - ``sg13g2_IOPadIn`` (input)
   * - 6
     - north
     - 1,253.0
     - 3,136.0
     - ``ld_data[3]``
     - ``sg13g2_IOPadIn`` (input)
   * - 7
     - north
     - 1,349.0
     - 3,136.0
     - ``ld_data[4]``
     - ``sg13g2_IOPadIn`` (input)
   * - 8
     - north
     - 1,444.0
     - 3,136.0
     - ``ld_data[5]``
     - ``sg13g2_IOPadIn`` (input)
   * - 9
     - north
     - 1,539.0
     - 3,136.0
     - ``ld_data[6]``
     - ``sg13g2_IOPadIn`` (input)
   * - 10
     - north
     - 1,634.0
     - 3,136.0
     - ``ld_data[7]``
     - ``sg13g2_IOPadIn`` (input)
   * - 11
     - north
     - 1,730.0
     - 3,136.0
     - ``ld_valid``
     - ``sg13g2_IOPadIn`` (input)
   * - 12
     - north
     - 1,825.0
     - 3,136.0
     - ``VDD``
     - ``sg13g2_IOPadVdd`` (core supply)
   * - 13
     - north
     - 1,920.0
     - 3,136.0
     - ``ld_clk``
     - ``sg13g2_IOPadIn`` (input)
   * - 14
     - north
     - 2,015.0
     - 3,136.0
     - ``VSS``
     - ``sg13g2_IOPadVss`` (core ground)
   * - 15
     - north
     - 2,110.0
     - 3,136.0
     - ``ld_credit``
     - ``sg13g2_IOPadOut16mA`` (output, 16 mA)
   * - 16
     - north
     - 2,206.0
     - 3,136.0
     - ``ld_data[8]``
     - ``sg13g2_IOPadIn`` (input)
   * - 17
     - north
     - 2,301.0
     - 3,136.0
     - ``ld_data[9]``
     - ``sg13g2_IOPadIn`` (input)
   * - 18
     - north
     - 2,396.0
     - 3,136.0
     - ``ld_data[10]``
     - ``sg13g2_IOPadIn`` (input)
   * - 19
     - north
     - 2,491.0
     - 3,136.0
     - ``ld_data[11]``
     - ``sg13g2_IOPadIn`` (input)
   * - 20
     - north
     - 2,587.0
     - 3,136.0
     - ``ld_data[12]``
     - ``sg13g2_IOPadIn`` (input)
   * - 21
     - north
     - 2,682.0
     - 3,136.0
     - ``ld_data[13]``
     - ``sg13g2_IOPadIn`` (input)
   * - 22
     - north
     - 2,777.0
     - 3,136.0
     - ``ld_data[14]``
     - ``sg13g2_IOPadIn`` (input)
   * - 23
     - north
     - 2,872.0
     - 3,136.0
     - ``ld_data[15]``
     - ``sg13g2_IOPadIn`` (input)
   * - 24
     - east
     - 3,136.0
     - 2,860.0
     - ``VSS``
     - ``sg13g2_IOPadVss`` (core ground)
   * - 25
     - east
     - 3,136.0
     - 2,742.0
     - ``ch_drive[7]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 26
     - east
     - 3,136.0
     - 2,624.0
     - ``ch_compare[7]``
     - ``sg13g2_IOPadIn`` (input)
   * - 27
     - east
     - 3,136.0
     - 2,505.0
     - ``ch_drive[3]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 28
     - east
     - 3,136.0
     - 2,387.0
     - ``ch_compare[3]``
     - ``sg13g2_IOPadIn`` (input)
   * - 29
     - east
     - 3,136.0
     - 2,269.0
     - ``VDD``
     - ``sg13g2_IOPadVdd`` (core supply)
   * - 30
     - east
     - 3,136.0
     - 2,151.0
     - ``ch_drive[6]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 31
     - east
     - 3,136.0
     - 2,033.0
     - ``ch_compare[6]``
     - ``sg13g2_IOPadIn`` (input)
   * - 32
     - east
     - 3,136.0
     - 1,915.0
     - ``ch_drive[2]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 33
     - east
     - 3,136.0
     - 1,796.0
     - ``ch_compare[2]``
     - ``sg13g2_IOPadIn`` (input)
   * - 34
     - east
     - 3,136.0
     - 1,678.0
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd`` (pad-ring supply)
   * - 35
     - east
     - 3,136.0
     - 1,560.0
     - ``ch_drive[5]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 36
     - east
     - 3,136.0
     - 1,442.0
     - ``ch_compare[5]``
     - ``sg13g2_IOPadIn`` (input)
   * - 37
     - east
     - 3,136.0
     - 1,324.0
     - ``ch_drive[1]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 38
     - east
     - 3,136.0
     - 1,205.0
     - ``ch_compare[1]``
     - ``sg13g2_IOPadIn`` (input)
   * - 39
     - east
     - 3,136.0
     - 1,087.0
     - ``VSS``
     - ``sg13g2_IOPadVss`` (core ground)
   * - 40
     - east
     - 3,136.0
     - 969.0
     - ``ch_drive[4]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 41
     - east
     - 3,136.0
     - 851.0
     - ``ch_compare[4]``
     - ``sg13g2_IOPadIn`` (input)
   * - 42
     - east
     - 3,136.0
     - 733.0
     - ``ch_drive[0]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 43
     - east
     - 3,136.0
     - 615.0
     - ``ch_compare[0]``
     - ``sg13g2_IOPadIn`` (input)
   * - 44
     - east
     - 3,136.0
     - 496.0
     - ``VDD``
     - ``sg13g2_IOPadVdd`` (core supply)
   * - 45
     - east
     - 3,136.0
     - 378.0
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss`` (pad-ring ground)
   * - 46
     - south
     - 2,859.0
     - 105.0
     - ``par_drive[7]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 47
     - south
     - 2,736.0
     - 105.0
     - ``par_compare[7]``
     - ``sg13g2_IOPadIn`` (input)
   * - 48
     - south
     - 2,613.0
     - 105.0
     - ``par_drive[6]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 49
     - south
     - 2,490.0
     - 105.0
     - ``par_compare[6]``
     - ``sg13g2_IOPadIn`` (input)
   * - 50
     - south
     - 2,368.0
     - 105.0
     - ``par_drive[5]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 51
     - south
     - 2,245.0
     - 105.0
     - ``par_compare[5]``
     - ``sg13g2_IOPadIn`` (input)
   * - 52
     - south
     - 2,122.0
     - 105.0
     - ``par_drive[4]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 53
     - south
     - 1,999.0
     - 105.0
     - ``par_compare[4]``
     - ``sg13g2_IOPadIn`` (input)
   * - 54
     - south
     - 1,876.0
     - 105.0
     - ``VDD``
     - ``sg13g2_IOPadVdd`` (core supply)
   * - 55
     - south
     - 1,754.0
     - 105.0
     - ``VSS``
     - ``sg13g2_IOPadVss`` (core ground)
   * - 56
     - south
     - 1,631.0
     - 105.0
     - ``par_drive[3]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 57
     - south
     - 1,508.0
     - 105.0
     - ``par_compare[3]``
     - ``sg13g2_IOPadIn`` (input)
   * - 58
     - south
     - 1,385.0
     - 105.0
     - ``par_drive[2]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 59
     - south
     - 1,263.0
     - 105.0
     - ``par_compare[2]``
     - ``sg13g2_IOPadIn`` (input)
   * - 60
     - south
     - 1,140.0
     - 105.0
     - ``par_drive[1]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 61
     - south
     - 1,017.0
     - 105.0
     - ``par_compare[1]``
     - ``sg13g2_IOPadIn`` (input)
   * - 62
     - south
     - 894.0
     - 105.0
     - ``par_drive[0]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 63
     - south
     - 771.0
     - 105.0
     - ``par_compare[0]``
     - ``sg13g2_IOPadIn`` (input)
   * - 64
     - south
     - 661.0
     - 105.0
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd`` (pad-ring supply)
   * - 65
     - south
     - 564.0
     - 105.0
     - ``VDD``
     - ``sg13g2_IOPadVdd`` (core supply)
   * - 66
     - south
     - 466.0
     - 105.0
     - ``VSS``
     - ``sg13g2_IOPadVss`` (core ground)
   * - 67
     - south
     - 369.0
     - 105.0
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss`` (pad-ring ground)
   * - 68
     - west
     - 105.0
     - 417.0
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss`` (pad-ring ground)
   * - 69
     - west
     - 105.0
     - 612.0
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd`` (pad-ring supply)
   * - 70
     - west
     - 105.0
     - 801.0
     - ``spi_sclk``
     - ``sg13g2_IOPadIn`` (input)
   * - 71
     - west
     - 105.0
     - 985.0
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn`` (input)
   * - 72
     - west
     - 105.0
     - 1,170.0
     - ``spi_mosi``
     - ``sg13g2_IOPadIn`` (input)
   * - 73
     - west
     - 105.0
     - 1,354.0
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA`` (output, 16 mA)
   * - 74
     - west
     - 105.0
     - 1,538.0
     - ``VDD``
     - ``sg13g2_IOPadVdd`` (core supply)
   * - 75
     - west
     - 105.0
     - 1,722.0
     - ``clk``
     - ``sg13g2_IOPadIn`` (input)
   * - 76
     - west
     - 105.0
     - 1,906.0
     - ``VSS``
     - ``sg13g2_IOPadVss`` (core ground)
   * - 77
     - west
     - 105.0
     - 2,090.0
     - ``rst_n``
     - ``sg13g2_IOPadIn`` (input)
   * - 78
     - west
     - 105.0
     - 2,275.0
     - ``pass_fail``
     - ``sg13g2_IOPadOut16mA`` (output, 16 mA)
   * - 79
     - west
     - 105.0
     - 2,459.0
     - ``busy``
     - ``sg13g2_IOPadOut16mA`` (output, 16 mA)
   * - 80
     - west
     - 105.0
     - 2,643.0
     - ``test_mode``
     - ``sg13g2_IOPadIn`` (input)
   * - 81
     - west
     - 105.0
     - 2,827.0
     - ``scan_en``
     - ``sg13g2_IOPadIn`` (input)

.. pinout table ends

Pinout of the 2K die
~~~~~~~~~~~~~~~~~~~~

.. pinout table of the 2K die begins
.. generated by scripts/pinout.py from the 2K die's routed DEF; make DIE=2k pinout rewrites it

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 12 22 36

   * - Pad
     - Side
     - x (um)
     - y (um)
     - Signal
     - Pad cell
   * - 1
     - north
     - 505.0
     - 3,828.0
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss`` (pad-ring ground)
   * - 2
     - north
     - 875.0
     - 3,828.0
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd`` (pad-ring supply)
   * - 3
     - north
     - 1,121.0
     - 3,828.0
     - ``ld_data[0]``
     - ``sg13g2_IOPadIn`` (input)
   * - 4
     - north
     - 1,242.0
     - 3,828.0
     - ``ld_data[1]``
     - ``sg13g2_IOPadIn`` (input)
   * - 5
     - north
     - 1,364.0
     - 3,828.0
     - ``ld_data[2]``
     - ``sg13g2_IOPadIn`` (input)
   * - 6
     - north
     - 1,485.0
     - 3,828.0
     - ``ld_data[3]``
     - ``sg13g2_IOPadIn`` (input)
   * - 7
     - north
     - 1,606.0
     - 3,828.0
     - ``ld_data[4]``
     - ``sg13g2_IOPadIn`` (input)
   * - 8
     - north
     - 1,728.0
     - 3,828.0
     - ``ld_data[5]``
     - ``sg13g2_IOPadIn`` (input)
   * - 9
     - north
     - 1,849.0
     - 3,828.0
     - ``ld_data[6]``
     - ``sg13g2_IOPadIn`` (input)
   * - 10
     - north
     - 1,971.0
     - 3,828.0
     - ``ld_data[7]``
     - ``sg13g2_IOPadIn`` (input)
   * - 11
     - north
     - 2,092.0
     - 3,828.0
     - ``ld_valid``
     - ``sg13g2_IOPadIn`` (input)
   * - 12
     - north
     - 2,214.0
     - 3,828.0
     - ``VDD``
     - ``sg13g2_IOPadVdd`` (core supply)
   * - 13
     - north
     - 2,335.0
     - 3,828.0
     - ``ld_clk``
     - ``sg13g2_IOPadIn`` (input)
   * - 14
     - north
     - 2,456.0
     - 3,828.0
     - ``VSS``
     - ``sg13g2_IOPadVss`` (core ground)
   * - 15
     - north
     - 2,578.0
     - 3,828.0
     - ``ld_credit``
     - ``sg13g2_IOPadOut16mA`` (output, 16 mA)
   * - 16
     - north
     - 2,699.0
     - 3,828.0
     - ``ld_data[8]``
     - ``sg13g2_IOPadIn`` (input)
   * - 17
     - north
     - 2,821.0
     - 3,828.0
     - ``ld_data[9]``
     - ``sg13g2_IOPadIn`` (input)
   * - 18
     - north
     - 2,942.0
     - 3,828.0
     - ``ld_data[10]``
     - ``sg13g2_IOPadIn`` (input)
   * - 19
     - north
     - 3,064.0
     - 3,828.0
     - ``ld_data[11]``
     - ``sg13g2_IOPadIn`` (input)
   * - 20
     - north
     - 3,185.0
     - 3,828.0
     - ``ld_data[12]``
     - ``sg13g2_IOPadIn`` (input)
   * - 21
     - north
     - 3,306.0
     - 3,828.0
     - ``ld_data[13]``
     - ``sg13g2_IOPadIn`` (input)
   * - 22
     - north
     - 3,428.0
     - 3,828.0
     - ``ld_data[14]``
     - ``sg13g2_IOPadIn`` (input)
   * - 23
     - north
     - 3,549.0
     - 3,828.0
     - ``ld_data[15]``
     - ``sg13g2_IOPadIn`` (input)
   * - 24
     - east
     - 3,828.0
     - 3,534.0
     - ``VSS``
     - ``sg13g2_IOPadVss`` (core ground)
   * - 25
     - east
     - 3,828.0
     - 3,385.0
     - ``ch_drive[7]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 26
     - east
     - 3,828.0
     - 3,235.0
     - ``ch_compare[7]``
     - ``sg13g2_IOPadIn`` (input)
   * - 27
     - east
     - 3,828.0
     - 3,086.0
     - ``ch_drive[3]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 28
     - east
     - 3,828.0
     - 2,936.0
     - ``ch_compare[3]``
     - ``sg13g2_IOPadIn`` (input)
   * - 29
     - east
     - 3,828.0
     - 2,787.0
     - ``VDD``
     - ``sg13g2_IOPadVdd`` (core supply)
   * - 30
     - east
     - 3,828.0
     - 2,637.0
     - ``ch_drive[6]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 31
     - east
     - 3,828.0
     - 2,488.0
     - ``ch_compare[6]``
     - ``sg13g2_IOPadIn`` (input)
   * - 32
     - east
     - 3,828.0
     - 2,338.0
     - ``ch_drive[2]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 33
     - east
     - 3,828.0
     - 2,188.0
     - ``ch_compare[2]``
     - ``sg13g2_IOPadIn`` (input)
   * - 34
     - east
     - 3,828.0
     - 2,039.0
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd`` (pad-ring supply)
   * - 35
     - east
     - 3,828.0
     - 1,889.0
     - ``ch_drive[5]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 36
     - east
     - 3,828.0
     - 1,740.0
     - ``ch_compare[5]``
     - ``sg13g2_IOPadIn`` (input)
   * - 37
     - east
     - 3,828.0
     - 1,590.0
     - ``ch_drive[1]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 38
     - east
     - 3,828.0
     - 1,441.0
     - ``ch_compare[1]``
     - ``sg13g2_IOPadIn`` (input)
   * - 39
     - east
     - 3,828.0
     - 1,291.0
     - ``VSS``
     - ``sg13g2_IOPadVss`` (core ground)
   * - 40
     - east
     - 3,828.0
     - 1,142.0
     - ``ch_drive[4]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 41
     - east
     - 3,828.0
     - 992.0
     - ``ch_compare[4]``
     - ``sg13g2_IOPadIn`` (input)
   * - 42
     - east
     - 3,828.0
     - 843.0
     - ``ch_drive[0]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 43
     - east
     - 3,828.0
     - 693.0
     - ``ch_compare[0]``
     - ``sg13g2_IOPadIn`` (input)
   * - 44
     - east
     - 3,828.0
     - 543.0
     - ``VDD``
     - ``sg13g2_IOPadVdd`` (core supply)
   * - 45
     - east
     - 3,828.0
     - 394.0
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss`` (pad-ring ground)
   * - 46
     - south
     - 3,529.0
     - 105.0
     - ``par_drive[7]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 47
     - south
     - 3,368.0
     - 105.0
     - ``par_compare[7]``
     - ``sg13g2_IOPadIn`` (input)
   * - 48
     - south
     - 3,207.0
     - 105.0
     - ``par_drive[6]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 49
     - south
     - 3,046.0
     - 105.0
     - ``par_compare[6]``
     - ``sg13g2_IOPadIn`` (input)
   * - 50
     - south
     - 2,885.0
     - 105.0
     - ``par_drive[5]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 51
     - south
     - 2,724.0
     - 105.0
     - ``par_compare[5]``
     - ``sg13g2_IOPadIn`` (input)
   * - 52
     - south
     - 2,563.0
     - 105.0
     - ``par_drive[4]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 53
     - south
     - 2,402.0
     - 105.0
     - ``par_compare[4]``
     - ``sg13g2_IOPadIn`` (input)
   * - 54
     - south
     - 2,241.0
     - 105.0
     - ``VDD``
     - ``sg13g2_IOPadVdd`` (core supply)
   * - 55
     - south
     - 2,079.0
     - 105.0
     - ``VSS``
     - ``sg13g2_IOPadVss`` (core ground)
   * - 56
     - south
     - 1,918.0
     - 105.0
     - ``par_drive[3]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 57
     - south
     - 1,757.0
     - 105.0
     - ``par_compare[3]``
     - ``sg13g2_IOPadIn`` (input)
   * - 58
     - south
     - 1,596.0
     - 105.0
     - ``par_drive[2]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 59
     - south
     - 1,435.0
     - 105.0
     - ``par_compare[2]``
     - ``sg13g2_IOPadIn`` (input)
   * - 60
     - south
     - 1,274.0
     - 105.0
     - ``par_drive[1]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 61
     - south
     - 1,113.0
     - 105.0
     - ``par_compare[1]``
     - ``sg13g2_IOPadIn`` (input)
   * - 62
     - south
     - 952.0
     - 105.0
     - ``par_drive[0]``
     - ``sg13g2_IOPadOut30mA`` (output, 30 mA)
   * - 63
     - south
     - 791.0
     - 105.0
     - ``par_compare[0]``
     - ``sg13g2_IOPadIn`` (input)
   * - 64
     - south
     - 661.0
     - 105.0
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd`` (pad-ring supply)
   * - 65
     - south
     - 564.0
     - 105.0
     - ``VDD``
     - ``sg13g2_IOPadVdd`` (core supply)
   * - 66
     - south
     - 466.0
     - 105.0
     - ``VSS``
     - ``sg13g2_IOPadVss`` (core ground)
   * - 67
     - south
     - 369.0
     - 105.0
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss`` (pad-ring ground)
   * - 68
     - west
     - 105.0
     - 417.0
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss`` (pad-ring ground)
   * - 69
     - west
     - 105.0
     - 612.0
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd`` (pad-ring supply)
   * - 70
     - west
     - 105.0
     - 830.0
     - ``spi_sclk``
     - ``sg13g2_IOPadIn`` (input)
   * - 71
     - west
     - 105.0
     - 1,072.0
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn`` (input)
   * - 72
     - west
     - 105.0
     - 1,313.0
     - ``spi_mosi``
     - ``sg13g2_IOPadIn`` (input)
   * - 73
     - west
     - 105.0
     - 1,555.0
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA`` (output, 16 mA)
   * - 74
     - west
     - 105.0
     - 1,797.0
     - ``VDD``
     - ``sg13g2_IOPadVdd`` (core supply)
   * - 75
     - west
     - 105.0
     - 2,038.0
     - ``clk``
     - ``sg13g2_IOPadIn`` (input)
   * - 76
     - west
     - 105.0
     - 2,280.0
     - ``VSS``
     - ``sg13g2_IOPadVss`` (core ground)
   * - 77
     - west
     - 105.0
     - 2,522.0
     - ``rst_n``
     - ``sg13g2_IOPadIn`` (input)
   * - 78
     - west
     - 105.0
     - 2,763.0
     - ``pass_fail``
     - ``sg13g2_IOPadOut16mA`` (output, 16 mA)
   * - 79
     - west
     - 105.0
     - 3,005.0
     - ``busy``
     - ``sg13g2_IOPadOut16mA`` (output, 16 mA)
   * - 80
     - west
     - 105.0
     - 3,247.0
     - ``test_mode``
     - ``sg13g2_IOPadIn`` (input)
   * - 81
     - west
     - 105.0
     - 3,488.0
     - ``scan_en``
     - ``sg13g2_IOPadIn`` (input)

.. pinout table of the 2K die ends

Board loads and timing windows
------------------------------

The loads are those of `Board loads`_. Times are at the chip's pins against the rising edge of
the named clock at its pin.

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - Mode
     - Clock
     - Inputs
     - Outputs
   * - ``func``, ``bist``
     - ``clk`` and ``ld_clk`` as in `Pin timing`_ for the grade (100 MHz on the 2K die),
       ``spi_sclk`` 40 ns
     - as in `Pin timing`_
     - as in `Pin timing`_, into 10 pF (drive pins) and 5 pF (``ld_credit``, ``spi_miso``,
       ``pass_fail``, ``busy``)
   * - ``shift``
     - ``clk`` 50 ns, ``test_mode`` high
     - compare pins, ``ld_data``, ``ld_valid``, ``spi_cs_n``, ``spi_mosi``, ``rst_n`` and
       ``scan_en`` change 2 ns to 12 ns after the edge
     - drive pins, ``ld_credit``, ``spi_miso``, ``pass_fail`` and ``busy`` change no earlier
       than 2 ns after the edge and settle 8 ns before the next, into the same loads

``bist`` has the constraints of ``func``, because BIST is started over SPI in the functional
setup.

Supply pads
-----------

Six ``sg13g2_IOPadVdd`` and six ``sg13g2_IOPadVss`` pads feed the core ring, and four of each
pad-ring supply feed the I/O cells. Both dies have the same supply pads under the same instance
names, and their places are in each die's pinout. The table below divides the core current among the pads
for release 2.0's layout of the standard die. The 2K die's division in its BIST run is in
`Supplies of the 2K die`_, and release 3.0's core currents are in `Release 3.0`_, where its
division is not given; ``make reports`` writes it into ``build/reports/LEVEL/ir.rpt``.
In release 2.0 the core current was 9.9 mA on each rail in the sustained workload and 32.4 mA in
the BIST run, the peak (run release-2, commit 1cbbf1a; release 1.1: 31.5 mA in the workload). It
divided among the pads as follows, from the sign-off command's static solution, which leaves out
the pads' own current:

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 12 18 10 12 12

   * - VDD pad
     - Side
     - mA, workload
     - mA, BIST
     - VSS pad
     - Side
     - mA, workload
     - mA, BIST
   * - ``u_pad_vdd_e0``
     - east
     - 1.30
     - 4.13
     - ``u_pad_vss_e0``
     - east
     - 1.97
     - 6.62
   * - ``u_pad_vdd_e1``
     - east
     - 1.53
     - 5.61
     - ``u_pad_vss_e1``
     - east
     - 1.39
     - 5.08
   * - ``u_pad_vdd_n0``
     - north
     - 2.43
     - 7.84
     - ``u_pad_vss_n0``
     - north
     - 1.88
     - 6.01
   * - ``u_pad_vdd_s0``
     - south
     - 1.34
     - 4.56
     - ``u_pad_vss_s0``
     - south
     - 1.22
     - 4.06
   * - ``u_pad_vdd_s1``
     - south
     - 2.00
     - 5.79
     - ``u_pad_vss_s1``
     - south
     - 1.95
     - 5.53
   * - ``u_pad_vdd_w0``
     - west
     - 1.30
     - 4.44
     - ``u_pad_vss_w0``
     - west
     - 1.48
     - 5.06


Keep-out and process monitor
----------------------------

The 350 x 350 um keep-out lies at the south-west corner of the core, from (360.0, 359.1) to
(710.0, 709.1) in die coordinates on both dies. It holds no cells, macros or signal wires on Metal1
to Metal4, and the power grid and fill cover it. The next revision places the process monitor there.
Its black-box view is in ``process_monitor/``: a LEF of exactly the keep-out's size with its signal
pins on Metal4 and Metal5 at the north and east edges and its supplies on Metal5 stripes, a Verilog
stub (``clk``, ``enable``, ``count[15:0]``, ``valid``), and a Liberty view at the slow corner alone,
whose values are estimates. This revision does not instantiate it.

Corners and models
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Standard cells
     - Pads
     - SRAMs
     - Parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V core, 3.0 V pad ring, 125 C
     - 1.08 V, 125 C
     - the kit's pattern rules, capacitance times 1.12
   * - fast
     - 1.32 V, -40 C
     - 1.32 V core, 3.6 V pad ring, -40 C
     - 1.32 V, -55 C, the nearest that the kit ships
     - the kit's pattern rules, capacitance times 0.88

The 2K die's 2048x64 macros take the kit's models at the same corners as the 1024x64. Resistance is
the same at both corners, so wire delay at the slow corner is somewhat underestimated. The hand-off
has no typical-corner view. The process monitor's Liberty view is at the slow corner only, and its
fast-corner timing is an estimate until the monitor is designed.

