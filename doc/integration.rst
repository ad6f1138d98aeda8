=============================
Vostok-PSEQ Integration Notes
=============================

Vostok-PSEQ sits on the pin-electronics board between the board FPGA and the device under test.
The FPGA streams patterns into the load port and reads results over SPI, the board's 100 MHz
clock drives ``clk``, and the 32 vector pins go through the pin electronics to the device. These
notes give the board's side of each interface. The bit-level definitions are in
*Vostok-PSEQ Interface*.

Supplies and pads
=================

The die is about 3,220 um square with 81 pads. Core pads (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``) supply the 1.2 V core, and I/O pads (``sg13g2_IOPadIOVdd``,
``sg13g2_IOPadIOVss``) the 3.3 V pad ring. Every supply pad must be bonded.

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

The channel pins on the east side run from south to north in the order of their channels' rows.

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

``clk`` and the board's 50 MHz vector reference must come from one source, with the reference's
rising edges on alternate ``clk`` rising edges. ``ld_clk`` is forwarded by the FPGA with its data
and must stay within 3% of ``clk``, because the load port's FIFO relies on that margin. ``spi_sclk``
runs at 25 MHz or less and need not run outside frames. All three clocks are asynchronous to
each other inside the chip.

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

The FPGA launches ``ld_valid`` and ``ld_data`` on the rising edge of the ``ld_clk`` that it forwards,
and they must settle within 4.5 ns at the chip's pins. A burst is a header beat and four beats per
word, 1 to 8 words, and is followed by at least one idle cycle. Eight-word bursts carry 15.1 bits
per cycle against the 12.2 that the channels use at full rate, so the FPGA should send 8-word
bursts whenever it holds a full block of credit.

The FPGA keeps a count of owned blocks for each of the eight ring buffers:

#. At an initialization frame it stops sending, forgets every credit and burst in progress, and
   sets every count to 128 blocks with the write position at word 0. It resumes no earlier than
   32 ``ld_clk`` cycles after the frame ends.
#. Each word written uses one eighth of a block. It never writes more words than its owned
   blocks hold.
#. Each credit frame for buffer *b* adds one block to buffer *b*'s count.

``ld_credit`` idles low, and each of the six bits of a frame lasts three ``ld_clk`` cycles. The
chip may take up to 15.5 ns to drive the pin, so the FPGA first sees a start bit one or two
edges after the chip launched it. Taking the first edge at which the pin is seen high as edge D,
the FPGA samples bit *k* at edge D + 3\ *k* + 1. That is the second or the third edge of the bit,
and both lie inside it, because the pin holds each bit until after the edge that launches the
next. The FPGA discards a frame whose parity is wrong. Example frames:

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
and before START. It takes no credits.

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
board can align its vector count on its rising edge. ``pass_fail`` pulses high for one ``clk`` cycle for every
failing compare, two ``clk`` edges after the strobe edge. Both change at most 7.4 ns after a
``clk`` edge at the slow corner into 5 pF.

``test_mode`` and ``scan_en`` are tied low on the tester board. For production test of the chip
itself, ``test_mode`` = 1 selects scan shift at up to 20 MHz on ``clk`` (50 ns period). The
sixteen chains enter at the compare pins and leave at the drive pins, and ``scan_en`` selects
shift or capture. The SRAM BIST is started over SPI in functional setup (CONTROL.BIST_START) and its
result read from BIST_RESULT, so it needs no test pins.

Pin timing
==========

Times are at the chip's pins, against the rising edge of the named clock at its pin.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Pins
     - Clock
     - Board requirement
   * - ``ch_compare``, ``par_compare``
     - ``clk``
     - the device's response changes 2 ns to 12 ns after the ``clk`` edge one vector before the
       strobe edge
   * - ``ch_drive``, ``par_drive``
     - ``clk``
     - expect the change 2 ns to 12 ns after the launching edge (start or mid, by format)
   * - ``rst_n`` release
     - ``clk``
     - 2 ns to 6 ns after a mid-vector edge
   * - ``ld_valid``, ``ld_data``
     - ``ld_clk``
     - change 0 ns to 4.5 ns after a rising edge
   * - ``ld_credit``
     - ``ld_clk``
     - valid 15.5 ns after the launching edge, sampled at the second edge after it
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - change 0 ns to 18 ns after a rising edge
   * - ``spi_miso``
     - ``spi_sclk``
     - valid 22 ns after the launching rising edge, sampled at the next rising edge
   * - ``pass_fail``, ``busy``
     - ``clk``
     - valid 7.4 ns after a rising edge
