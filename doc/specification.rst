=========================
Vostok-PSEQ Specification
=========================

Vostok-PSEQ is a scan pattern sequencer for the pin-electronics board of a digital tester,
built in IHP SG13G2 with the kit's 1.2 V core cells, its 3.3 V pad library and its single-port
SRAM macros. The core runs at twice the vector rate, so every vector lasts two core cycles and
each pin's drive and strobe edges can be placed at the start or in the middle of a vector.

Two dies are built from one RTL. The standard die (release 3.1) has 1024x64 buffers and runs at
either of two speed grades, a core clock of 100 MHz (50 million vectors per second) and one of
125 MHz (62.5 million vectors per second), with the same cycle counts at both (section Speed
grades). The 2K die (release 4.1) has 2048x64 buffers in their place, on a larger outline, and
runs at 100 MHz only (section 2K derivative). Depths, address widths and the figures that follow
from them are given for the standard die throughout, and section 2K derivative gives the 2K
die's.

Eight scan channels each play a serial pattern stream from their own SRAM ring buffer onto one
drive pin and compare one pin. A parallel sequencer plays eight drive pins and compares eight
more from its own vector SRAM, the same macro as a ring's, and inserts the capture vector once
every channel has reached the end of its chain. A board FPGA refills the buffers through a
16-bit load port with a forwarded clock and credit return. Failing vectors are written to a
512x32 fail log and flagged on the ``pass_fail`` pin. Registers are reached through an SPI
slave, and one BIST controller tests all ten macros through their BIST ports.

Each die is implemented flat, as one level that holds the pad ring, the core logic and the ten
macros: ``pseq_chip`` and ``pseq_chip_125`` for the standard die at its two grades, and
``pseq_chip_2k`` for the 2K die. The two die-crossing paths that carry the design's risk (end of
chain to capture, compare to pass/fail) are then timed directly rather than through budgets.

Ports, registers and the formats seen at the pins are specified in *Vostok-PSEQ Interface*. The
board's view is in *Vostok-PSEQ Integration Notes*.

Units
=====

Each unit is one or more SystemVerilog modules, one module per file. Sizes are planned cell
counts after synthesis, before scan, with ``PREFETCH_DEPTH`` = 4. They are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 22 44 16 10

   * - Unit
     - Module
     - Function
     - Clock
     - Cells
   * - Chip top
     - ``pseq_chip``
     - Pad cells, core instance
     - none
     - 0
   * - Core
     - ``pseq_core``
     - Interconnect of the units below
     - all
     - 0
   * - Clock and reset
     - ``pseq_clkrst``
     - Reset synchronizers, load-port reset pulse, vector phase, ``vec_clk`` and
       ``vec_clk_mid`` gates, test clock and reset muxes
     - all
     - 150
   * - Scan channel (x8)
     - ``pseq_channel``
     - Ring buffer write and read, drive and compare pointers with their prefetch queues,
       parity check, pointer engine, end-of-chain flag, credit release
     - ``clk``
     - 2,450 each
   * - Load port
     - ``pseq_load_port``
     - Input flops, asynchronous FIFO, burst decoder, word assembly, load distribution bus,
       credit return
     - ``ld_clk``, ``clk``
     - 1,800
   * - Parallel sequencer
     - ``pseq_parallel``
     - Vector SRAM, program sequencing, capture insertion, parallel drive, expect and mask
     - ``clk``
     - 1,700
   * - Vector I/O
     - ``pseq_vector_io``
     - Start-phase and mid-phase pad flops of all 32 vector pins, format combiners, scan muxes
     - ``vec_clk``, ``vec_clk_mid``
     - 700
   * - Fail log
     - ``pseq_fail_log``
     - Compare and merge, 512x32 SRAM, ``pass_fail`` pad flop
     - ``clk``
     - 800
   * - SPI and registers
     - ``pseq_spi``, ``pseq_regs``
     - SPI slave, crossing to the core clock, register file
     - ``spi_sclk``, ``clk``
     - 2,300
   * - BIST
     - ``pseq_bist``, ``pseq_bist_collar``
     - March controller, one collar next to each macro
     - ``clk``
     - 2,000
   * - Wrappers
     - ``pseq_sram_1024x64`` (``pseq_sram_2048x64`` on the 2K die), ``pseq_sram_512x32``,
       ``pseq_clock_gate``, ``pseq_clock_mux``, ``pseq_sync``, ``pseq_reset_sync``
     - Kit macro, clock gate, mux and synchronizer instances
     -
     -

Size
----

The units above sum to about 29,000 cells, and the planned size of the chip is 31,000 cells.
One word of prefetch depth costs each channel 63 flip-flops (21 drive bits in the drive queue,
42 expect and mask bits in the compare queue) and about 100 gates, which is about 1,300 cells
over the chip. ``PREFETCH_DEPTH`` is therefore chosen within 2 to 6 after the first synthesis,
to come nearest the planned size. Throughput does not depend on it. No logic is added or
removed to reach a size.

The first synthesis of the whole chip at depth 4 gave 28,511 logic cells (buffers and tie cells
aside) and 30,210 standard cells in all. One word of depth came to about 320 cells a channel,
not the 160 estimated above, because synthesis builds each queue's storage enable from an
AND-OR cell and an inverter. At depth 5 the count was 31,083 logic cells (32,998 in all), the
nearest to 31,000 in the range, so ``PREFETCH_DEPTH`` was first set to 5. The program fetch of
section Program fetch added about 2,100 cells after the RTL freeze, which at depth 5 gave 33,215
logic cells and a routed utilization of 52.7% on the fixed outline. At depth 4 the count is
30,676 logic cells (32,594 in all), again the nearest to 31,000, and the routed layout is at
51.7%, so ``PREFETCH_DEPTH`` is 4, the plan's value. The run records give each synthesis.

Release 2.0 puts 6,160 flip-flops behind 258 clock gates (section Clock gating). All but 40 of
them lose their hold multiplexer, which synthesis built from an AND-OR-invert cell and an
inverter, so the same function now synthesizes to 21,632 logic cells (22,161 standard cells in
all), against 30,722 for release 1.1's RTL synthesized again, with 7,180 registers and 260 clock
gates. The planned size of the chip is therefore about 22,000 cells. ``PREFETCH_DEPTH`` stays 4,
and no logic was added to reach a size. The outline, fixed at RTL freeze, is unchanged, so the
core is less full than planned.

Release 2.1 adds 437 spare cells and 32 revision tie cells (section Spare cells and revision).
Synthesis gives 21,894 logic cells (22,633 standard cells in all), with 7,203 registers, the 23
spare flip-flops among them, and 283 clock gates.

Release 3.0 plans about 23,000 cells, release 2.1's count with the hold fail logic of section
Hold fail written into the RTL. The 125 MHz limits enter twice that, 46,000 cells, as the 100 MHz
limits enter twice the first plan's 31,000, because synthesis settings alone move the count by
about half. Sign-off holds synthesis to 1.5 times the entry, so the entry is a planned size and
not a ceiling.

The 2K die has the same logic with one more bit in every register that holds a word address or
a word count of a buffer (section 2K derivative), and its limits enter the same 46,000 cells.
Its first synthesis gave 22,357 logic cells (23,100 standard cells in all) with 7,297 registers,
87 more than the standard die's (run synth-2k).

Data flow and rates
===================

A channel word holds 21 entries of drive, expect and mask bits and one parity bit. At full rate
a channel uses one word every 42 core cycles, so the eight channels need

   8 x 64 bit / 42 cycles = 12.2 bits per core cycle.

The load port carries 16 bits per ``ld_clk`` cycle. A burst is one header beat and four beats
per word, and the FPGA leaves at least one idle cycle after each burst. An 8-word burst takes
34 cycles for 32 data beats:

   32 x 16 bit / 34 cycles = 15.1 bits per cycle,

which is 24% more than the channels need. The core side of the asynchronous FIFO takes one beat
every core cycle. A burst pushes 33 beats in 34 ``ld_clk`` cycles, so the FIFO does not fill as
long as 33 core cycles take no longer than 34 load-clock cycles, that is while ``ld_clk`` is
less than 34/33 - 1 = 3% faster than ``clk``. The 16-beat FIFO absorbs the difference within a
burst.

Flow control is by credit per ring buffer, in blocks of eight words. A channel returns one block
every 8 x 42 = 336 core cycles, so the eight channels return one block every 42 cycles in the
worst case. A credit frame holds ``ld_credit`` for 6 bits of 3 cycles, 18 cycles, and is followed
by at least 3 idle cycles, so the pin can return one block every 21 cycles, twice the rate
needed. Buffer 8 is the parallel sequencer's vector SRAM. It is written from address 0 after a
program-load command, only while the sequencer is stopped, and takes no credits.

Load distribution. The load port assembles words in the core clock domain and broadcasts each
on the load distribution bus (valid for one cycle, buffer number, 64-bit data), registered in
the spine. The channel whose number matches writes the word at its write pointer. The parallel
sequencer takes buffer 8.

Pointer engine and descriptors
==============================

Each channel's entries form one continuous stream. Entry *e* lives in word (*e* / 21) mod 1024
of the ring, at position *e* mod 21. Word pointers are 11 bits, a ring of 1,024 words and a
wrap bit.

A pattern is shifted in lockstep on all participating channels for the length of the longest
chain. The descriptor of a channel holds:

* the chain length *L* (1 to 65,535),
* the pad count *P* (0 to 20,000), the number of leading pad bits,
* the repeat count *R* (1 to 65,535), the number of patterns,
* the pad value, the drive level of a pad bit.

A pattern of a channel lasts *S* = *L* + *P* vectors. With *base* the first entry of the
pattern, vector *v* (0 to *S* - 1) of the pattern:

* drives the pad value for *v* < *P*, and the drive bit of entry *base* + *v* - *P* otherwise,
* compares with the expect and mask bits of entry *base* + *v* for *v* < *L*, and is masked for
  *v* >= *L*.

The pattern consumes entries *base* to *base* + *L* - 1, and the next pattern starts at
*base* + *L*. Entry *i* therefore holds the drive bit for chain position *i* of one pattern and
the expect and mask bits for position *i* of the previous pattern's response. A shorter chain
unloads its response in the first vectors of a shift, while its drive data arrives last. The
repeat count is the number of consecutive patterns that use the descriptor, each with new
entries. No entry is played twice.

The compare pointer reads entry *base* + *v*, and the drive pointer reads entry
*base* + *v* - *P*, each through its own prefetch queue of ``PREFETCH_DEPTH`` words. A block of
eight words is released to the load port only when the drive pointer's word address has moved
past its last word, because only then have all 168 entries of the block been used by both
pointers. Only released blocks are written again.

Pad count limit. The ring holds 1,024 x 21 = 21,504 entries. Within a pattern the compare pointer
runs ahead of the drive pointer by *P* entries whenever the chain is longer than the pad, and
blocks are freed only behind the drive pointer.
The compare pointer can therefore only reach words in the 127 blocks ahead of the drive
pointer's own block, 21,336 entries. A larger pad would need more of the ring than credits can
free, and the stream would wait forever for a word that the FPGA has no credit to write. The
limit of 20,000 leaves 1,336 entries (63 words) for the pointers' positions within their words
and blocks and for the prefetch queues. A longer pad is sent as ordinary entries: the chain
length is raised by the excess, and the extra entries carry the pad value as drive bits and
mask 1 beyond the chain's own response. START is refused with ``DESC_ERROR`` if an enabled
channel has *L* = 0, *R* = 0 or *P* > 20,000.

SRAM port. The channel SRAM is single-ported. In each cycle a load-port write goes first, and
otherwise the queue with room (the word in flight counted) reads, alternating between the two
queues when both have room. A read that loses to a write is retried in the next cycle. The
prefetch queues hide these retries, since one word lasts 42 core cycles and a queue of
``PREFETCH_DEPTH`` words covers 42 x ``PREFETCH_DEPTH`` cycles (168 at depth 4). Read data goes
straight into the collar's capture register.

Parity. Every word read is checked for odd parity. A parity error sets the channel's sticky
parity error bit, and the data is still used.

Outside an active pattern (idle, waiting at chain end, after the last pattern, or disabled) a
channel drives its pad value and masks its compare.

Stream and capture insertion
============================

The parallel sequencer paces all channels through a registered stream interface in the core
clock domain. Every vector has two core cycles: cycle A (``vec_phase`` = 0) begins at the
vector-start edge, and cycle B (``vec_phase`` = 1) at the mid-vector edge.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Signal
     - Direction
     - Meaning
   * - ``stream_advance``
     - parallel to channels
     - High during cycle A when the stream advances. At the mid edge that ends cycle A each channel
       loads its drive register with the next vector's drive bit and stages its next expect and
       mask bits.
   * - ``stream_shift``
     - parallel to channels
     - Qualifies ``stream_advance``: the vector being loaded belongs to a SHIFT word.
   * - ``stream_first``
     - parallel to channels
     - Qualifies ``stream_advance``: first vector of a SHIFT word. An enabled channel with
       patterns remaining starts its next pattern.
   * - ``ready``
     - channel to parallel
     - Sampled at the start edge (its value in cycle B). The channel can supply the vector
       loaded at the next mid edge if that vector continues its pattern, counting the word taken
       at the mid edge that began cycle B. It is 1 while the channel is not in a pattern.
   * - ``ready_first``
     - channel to parallel
     - Sampled as ``ready``. The channel can supply the vector loaded at the next mid edge if that
       vector starts its next pattern: the pattern's first entries are queued. It is 1 for a
       channel that is not enabled or has no pattern remaining.
   * - ``eoc``
     - channel to parallel
     - Registered at the start edge after the channel has loaded its last shift vector, valid
       in cycle A. It is also 1 while the channel is not in a pattern.
   * - ``in_pattern``
     - channel to parallel
     - The channel is in a pattern. It changes only at mid edges that load a vector, and at START,
       so its value in cycle B is the ``eoc`` of the next cycle A, inverted.

The drive registers load at the mid edge, so from the mid edge of vector *n* - 1 to the mid edge
of vector *n* they hold the drive bit of vector *n*. The expect and mask registers of the
channels and of the parallel sequencer load at the start edge from the staged values, and hold
while a vector is not played, so during vector *n* they hold vector *n*'s expect and mask.

SHIFT. When a SHIFT word is entered, every enabled channel with patterns remaining starts its
next pattern at the same vector and decrements its remaining count. The SHIFT word's vector is
played once for every vector of the longest pattern started, and at least once. A channel whose
pattern ends earlier drives its pad value with its compare masked until the capture.

Capture insertion. During cycle A the parallel sequencer forms the AND of (``eoc`` or not
enabled) over the channels. If it is 1 while a SHIFT word plays, the next, prefetched, program
word is loaded into the parallel drive register at the mid edge, so the capture vector is played
in the vector right after the last shift vector of the longest chain. This path from the
channels' ``eoc`` flops through the AND and the next-word mux into the parallel drive register
is the one-cycle die-crossing path of the requirements' end-of-chain target.

Sequencing. START sets the program counter to 0 and loads the channels' repeat counters. The
sequencer then reads the words at the LOOP targets (section Program fetch) and word 0, and the
first vector is played at the first vector-start edge at which word 0 is in the sequencer's
word queue and, if word 0 is a SHIFT, every enabled channel has its ``ready_first``. STOP ends the run one or two vectors later
(*Vostok-PSEQ Interface*, section CONTROL), and HALT ends it without playing the HALT word. The
program counter wraps from 1,023 to 0. The opcodes are listed in *Vostok-PSEQ Interface*,
section Program word.

Stall and underrun
==================

An enabled channel takes part in a vector if it is in its pattern or the vector starts its next
pattern, and it is ready for the vector by ``ready`` or ``ready_first`` accordingly. If any enabled
channel that takes part in the vector is not ready when the stream must advance, that vector is
not played. Both vector clocks stay off for one whole vector, every vector pin
holds its state, and the underrun counter increments once for each vector lost. The stream goes
on at the next vector-start edge at which every participating channel is ready. Waiting before
the first vector of a run is played is not an underrun. Stalled slots count toward the end of a
run that STOP ends, and a vector still waiting at its last slot is not played. The sustained
workload must show no underrun.

Stop on fail
============

Release 1.1 adds RUN_OPTIONS.STOP_ON_FAIL, so that a production tester can end a device's test
at its first failing vector. The fail log registers the OR of each strobe's failing pins
(``fail_any``) one cycle after the compare, and that flag is what raises ``pass_fail`` a cycle
later. With STOP_ON_FAIL set, the same flag also sets the register file's STOP pulse, in the
cycle in which a host STOP would set it. From there the run ends through the STOP path of
section Stream and capture insertion, unchanged. No new path crosses the die, because the flag,
the option bit and the STOP pulse register all sit in the register file and fail log, and the
STOP pulse already reached the parallel sequencer in release 1.0.

For a vector that fails in slot *n*, with cycles A and B of each slot as in section Stream and
capture insertion, the pipeline is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Start strobe
     - Mid strobe
   * - compare of the sampled pins (``fail_now``)
     - cycle A of *n*
     - cycle B of *n*
   * - ``fail_any``
     - cycle B of *n*
     - cycle A of *n* + 1
   * - STOP pulse
     - cycle A of *n* + 1
     - cycle B of *n* + 1
   * - stop request in the parallel sequencer
     - cycle B of *n* + 1
     - cycle A of *n* + 2
   * - first start-edge decision that loads no vector
     - cycle B of *n* + 1
     - cycle B of *n* + 2
   * - last slot of the run
     - *n* + 2
     - *n* + 3

A decision in cycle B of slot *k* is for the vector loaded at the mid edge of slot *k* + 1, which
plays in slot *k* + 2. The first decision that the stop request blocks is in cycle B of *n* + 1
after a start-strobe fail, so the last vector decided plays in slot *n* + 2, and in cycle B of
*n* + 2 after a mid-strobe fail, so the last plays in slot *n* + 3. Every vector played up to
then is compared and logged as usual. Slots are numbered with stalled ones included, and a
stalled slot plays nothing and is not replaced. The stop meets HALT, a host STOP and the end of a
run exactly as a host STOP written in the same cycle would, and *Vostok-PSEQ Interface*, section
Conflicts, lists the outcomes.

Later failing strobes of the same run raise the STOP pulse again, the last one at the latest in
cycle B of the slot after the last played vector. The sequencer clears its stop request while it
ends a run and while it is stopped, and the clear wins over a set, so these pulses change
nothing. A new run's RUNNING rises only in the cycle after its START pulse, so no stop reaches
the next run.

Program fetch
=============

The program SRAM takes three core cycles from a read request to the word at the sequencer, and a
vector lasts two, so the fetch keeps up only if it never waits for a word before requesting the
next. The fetch follows the played order, one request per cycle, into a word queue of three
words that counts the reads in flight. Three mechanisms keep it ahead.

* LOOP decision at fetch. A LOOP jumps while any enabled channel has patterns remaining. Every
  SHIFT word starts one pattern on each channel that has one left, so after *k* SHIFT words the
  decision is whether the largest repeat count *R* of the enabled channels exceeds *k*. The
  sequencer keeps *R* (one channel compared in each cycle, so the figure is at most 16 cycles
  old, far less than the SPI frame between a descriptor write and START) and counts it down at
  each SHIFT word that the fetch delivers. A LOOP is therefore decided when its word arrives,
  not when the channels' flags settle.
* Loop table. While a program loads, the targets of its first eight LOOP words are noted. After
  START, before word 0, the words at those targets are read into the table. When a taken LOOP
  arrives, its target word enters the queue from the table in the next cycle, and the read of the
  word after the target is requested in that cycle. A target word that is itself a taken LOOP
  brings its own target the cycle after, so a chain of LOOPs delivers one word per cycle.
* Chain end known one cycle early. A channel leaves its pattern at the mid edge that loads its
  last shift vector, so the AND of the channels' ``in_pattern`` flags in cycle B is the
  ``all_eoc`` of the next cycle A. When that AND is 0 and the next word is a SHIFT, the vector
  loaded at the capture point carries ``stream_first``, and the second SHIFT starts its patterns
  there. The ``eoc`` path to the drive register stays the single-cycle path of section Stream and
  capture insertion.

Why the fetch keeps up. Let word *n* arrive in cycle *a(n)* and load at the mid edge *e(n)*. It
must arrive by the cycle B before that load, *a(n)* <= *e(n)* - 2, and each word lasts at least
one vector, *e(n+1)* >= *e(n)* + 2. The arrival of the next word follows one of three rules.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Word *n* + 1
     - *a(n+1)* - *a(n)*
     - Effect on the margin *e* - 2 - *a*
   * - the word after an SRAM word (not a taken LOOP)
     - 1
     - grows by at least one cycle
   * - a taken LOOP's target, from the table
     - 1
     - grows by at least one cycle
   * - the word after a target word
     - 3
     - falls by at most one cycle, after a rise of at least one

The third rule follows only the second, so over any two words the margin does not fall. The first
word starts with a margin of zero or more, because the first vector waits for word 0. When the
queue is full the fetch pauses, but then three words are queued or in flight. The next request
goes out in the cycle after a word is loaded and arrives three cycles later, while the third word
after the loaded one loads six cycles or more after it. So the worst legal sequence, a taken
LOOP to a target word whose successor is again a taken LOOP, repeated, keeps a constant margin and
loses no vector. A STOP or HALT only ends the run, and a program wrap from word 1,023 to 0 is a
sequential step. Reads in flight behind a taken LOOP or a HALT are dropped.

A program with more than eight LOOP words is outside these rules. A taken LOOP whose target is not
in the table requests its target when it arrives, and the target arrives three cycles later, so
such a jump can lose one vector, counted as an underrun.

Clocks and vector phase
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 22 19 19 26

   * - Clock
     - Source
     - Period, 100 MHz grade
     - Period, 125 MHz grade
     - Relation
   * - ``clk``
     - pad ``clk``
     - 10 ns in ``func`` and ``bist``, 50 ns in ``shift``
     - 8 ns in ``func`` and ``bist``, 50 ns in ``shift``
     - master
   * - ``vec_clk``
     - clock gate on ``clk``
     - 20 ns
     - 16 ns
     - generated from ``clk``, rises at the start of every played vector
   * - ``vec_clk_mid``
     - clock gate on ``clk``
     - 20 ns
     - 16 ns
     - generated from ``clk``, rises at the middle of every played vector
   * - ``ld_clk``
     - pad ``ld_clk``, forwarded by the FPGA
     - 10 ns nominal, timed at 9.71 ns
     - 8 ns nominal, timed at 7.77 ns
     - asynchronous to ``clk``, within 3% of its rate
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 40 ns
     - 40 ns
     - asynchronous to ``clk``

``vec_clk`` comes from a clock gate (``sg13g2_slgcp_1``) on ``clk`` whose enable is high in cycle
B of a vector whose successor is played, so it rises only at the start of played vectors.
``vec_clk_mid`` comes from a second gate whose enable is high in cycle A of a played vector, so
it rises only at the middle of played vectors. Both gates have their test enable on
``test_mode``. The vector clocks therefore stop while the sequencer is stopped or stalled.

Vector phase after reset. Edge 0 is the first rising edge of ``clk`` at which ``rst_n`` is
sampled high. The vector-start edges are the even edges from edge 4 on (4, 6, 8, ...), and the
mid-vector edges are the odd ones. This holds after every chip reset, so the chip's vector phase
matches the board's vector reference when the board releases ``rst_n`` as the Integration Notes
describe. ``rst_n`` is therefore a synchronous input at the pin, with an input delay on ``clk``,
and the recovery of the first flop of the ``clk`` reset synchronizer is timed from the pin, so
that the release is seen at a known edge. The synchronizer's second flop releases the core one
edge later, and ``vec_phase`` first falls at edge 2.

Speed grades
============

Release 3.0 is one die, laid out afresh from the RTL, that a board runs at either of two speed
grades. At the 100 MHz grade everything the board sees is release 2.2's, cycle for cycle, apart
from REVISION. At the 125 MHz grade the core clock, the vector clocks and the load clock run 25%
faster in ``func`` and ``bist``, and every latency, throughput and protocol figure that is counted
in cycles stays the same. Scan shift, SPI, the package, the pads, the pinout and the die are the
same at both grades. The periods are given in the table of section Clocks and vector phase. The
2K die has the 100 MHz grade only (section 2K derivative).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Rate
     - 100 MHz grade
     - 125 MHz grade
   * - Vectors, one every two core cycles
     - 50 million per second
     - 62.5 million per second
   * - Load port, 16 bits per ``ld_clk`` cycle
     - 1.6 Gbit/s
     - 2.0 Gbit/s
   * - Channels at full rate, 12.2 bits per core cycle
     - 1.22 Gbit/s
     - 1.52 Gbit/s
   * - BIST run, 10,248 core cycles
     - 102.5 us
     - 82.0 us
   * - SPI, ``spi_sclk``
     - 25 MHz at most
     - 25 MHz at most
   * - Scan shift, ``clk`` in ``shift``
     - 20 MHz
     - 20 MHz

The load port keeps its margin at 125 MHz because both sides of section Data flow and rates are
counted in cycles. It still carries 16 bits per cycle against the 12.2 that the channels use, and
the FIFO still holds while ``ld_clk`` is less than 3% faster than ``clk``.

Interface timing
----------------

The board keeps its timing in nanoseconds at both grades. Each interface's share of the period
follows from the board's figures below, at the pin and against the rising edge of the named clock
at its pin. A positive output delay is the time that the board needs before its sampling edge.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Pins
     - Board's figures, both grades
     - 100 MHz grade
     - 125 MHz grade
   * - ``ch_drive``, ``par_drive``
     - 12 ns clock-to-out, 2 ns hold, 10 pF, sampled one vector after the launching edge
     - output delay 8 ns of the 20 ns vector
     - output delay 4 ns of the 16 ns vector
   * - ``ch_compare``, ``par_compare``
     - arrive 2 ns to 12 ns after the edge one vector before the strobe edge
     - 8 ns before the strobe edge
     - 4 ns before the strobe edge
   * - ``ld_data``, ``ld_valid``
     - 0 ns to 4.5 ns after an ``ld_clk`` edge, sampled at the next
     - 5.21 ns of the 9.71 ns period
     - 3.27 ns of the 7.77 ns period
   * - ``ld_credit``
     - 5 pF, 4.5 ns before the FPGA's edge, two ``ld_clk`` edges after the launching edge
     - valid 14.92 ns after the launching edge
     - valid 11.04 ns after the launching edge
   * - ``pass_fail``, ``busy``
     - 5 pF, 2.6 ns before the next ``clk`` edge, held to the edge
     - at the pin within 7.4 ns, 7.1 ns with the setup uncertainty
     - at the pin within 5.4 ns, 5.1 ns with the setup uncertainty
   * - ``rst_n``
     - released 2 ns to 6 ns after a ``clk`` edge
     - 4 ns to the next edge
     - 2 ns to the next edge
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - 18 ns each way on ``spi_sclk``
     - 22 ns of the 40 ns period
     - 22 ns of the 40 ns period
   * - Every signal pin in ``shift``
     - inputs 2 ns to 12 ns after the edge, outputs held 2 ns and valid 8 ns before the next
       edge, on ``clk`` at 50 ns
     - as for the board
     - as for the board

Every figure with ``ld_clk`` in it is taken at that clock's shortest legal period. Each clock is
timed at the shortest period that the interface allows, and the interface lets ``ld_clk`` run 3%
faster than ``clk``, so ``ld_clk`` is timed at 9.71 ns and 7.77 ns. Release 2.x timed it at 10 ns.
The vector clocks follow ``clk``, and ``spi_sclk`` is timed at 40 ns, its shortest period.

The compare-to-``pass_fail`` latency is derived at both grades in section Timing budgets. It is
4.5 core cycles at 100 MHz and 4.4 at 125 MHz, against the 5 core cycles of the requirements.

Resets
------

The minimum lengths of section Resets are counted in cycles, so in nanoseconds they shrink with
the period. The board's figures stay as they are at both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reset
     - Rule
     - 100 MHz grade
     - 125 MHz grade
   * - Chip reset, the chip's need
     - four cycles of ``clk`` and of ``ld_clk`` 3% slow
     - 41.2 ns
     - 33.0 ns
   * - Chip reset, board minimum
     - fixed
     - 100 ns
     - 100 ns
   * - Load-port reset pulse
     - 32 core cycles, self-timed
     - 320 ns
     - 256 ns
   * - Load-port reset, the crossings' need
     - under 10 core cycles
     - 100 ns
     - 80 ns
   * - ``spi_cs_n`` high, the core's need
     - 6 core cycles
     - 60 ns
     - 48 ns
   * - ``spi_cs_n`` high, board minimum
     - fixed
     - 200 ns
     - 200 ns

Timing exceptions
-----------------

Every exception keeps its reason at both grades. Only the bounds that count periods move.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Exception
     - 100 MHz grade
     - 125 MHz grade
     - Reason
   * - Bound on every path between ``ld_clk`` or ``spi_sclk`` and the core clocks, no hold check
     - 10 ns
     - 8 ns
     - One core period. A synchronized signal reaches its first stage within a period of its
       launch, and held or stored data is taken no earlier than two edges of the receiving clock
       after that stage has seen the qualifying change, so the data has a period to spare.
   * - Bound on the Gray-coded FIFO pointers
     - 5 ns
     - 5 ns
     - Below the faster clock's period at both grades (9.71 ns and 7.77 ns, ``ld_clk`` 3%
       fast), so that pointer changes arrive in their launch order.
   * - ``ld_credit``, multicycle setup of 2 ``ld_clk`` cycles, hold at the launching edge
     - 14.92 ns
     - 11.04 ns
     - Each credit bit is held for 3 ``ld_clk`` cycles and sampled by the FPGA at the second edge
       after its launch. The testbench asserts that ``ld_credit`` changes only at 3-cycle bit
       boundaries. A single cycle would leave 3.27 ns at 125 MHz, too little for the clock pad,
       the tree, the flop and the 16 mA pad into 5 pF.
   * - ``scan_en``, multicycle setup of 5 core cycles, hold 4, in the implementation constraints
     - 50 ns
     - 40 ns
     - ``scan_en`` changes only in scan test, where ``clk`` runs at 50 ns. Five core cycles are
       no longer than that at either grade, so the implementation view is at least as tight as
       ``shift``, which times the same paths at 50 ns.
   * - Vector-pin cross-phase false paths
     - as written
     - as written
     - Section Vector pin formats. The reason counts no period.
   * - ``scan_en`` to ``ld_clk`` and ``spi_sclk``, false, in the implementation constraints
     - as written
     - as written
     - In scan test every flop runs on ``clk`` through the test clock muxes.

The 125 MHz limits allow a crossing bound of at most 8 ns, and the 100 MHz limits 10 ns, so each
level's bound is its own limit.

Registers clocked apart
-----------------------

Sign-off holds every port register within 0.5 ns of its clock's mean arrival in ``func`` and
``bist``, and within 1.5 ns in ``shift``. Two groups of port registers cannot meet their pins at
125 MHz within that window, so they take their clock from a branch of their own. Both groups are
listed as timing offsets, with these reasons, in the configuration of each sign-off level, and the
rest of the tree is not moved to make room for them.

Status flops. At 125 MHz the ``pass_fail`` and ``busy`` pins must change within
8 - 2.6 - 0.3 = 5.1 ns of the ``clk`` pin's edge. On release 2.1's layout ``busy`` reached its pin
6.63 ns after the edge (run release-21). The 16 mA pad alone takes 3.9 ns into the routed 5 pF
load at the slow corner, and the 30 mA pad is slower into that load, so the pad cells stay and
the flops are clocked ahead of the tree. A clock taken at the pad for both modes does not work:
the pin paths must be short for the 5.1 ns at the slow corner, while in ``shift`` the tester's
2 ns hold at the fast corner needs them long (1.40 ns of clock, flop and pad there against
2.05 ns, run grade-1). The two flops therefore take ``clk`` through a clock mux of their own,
``u_core.u_clkrst.u_status_clk_mux``, which has ``clk`` on both inputs in the RTL. The clock tree
script wires its functional input to the clock pad's net, beside the root buffer, and leaves its
test input on the tree, so that in scan test the flops are ordinary members of the tree. The mux
and the flops are placed by their west pads. This has these consequences, which run branches-1
gives:

* Every core path into the two flops loses the advance. The ``fail_any`` path of the fail log and
  the source of ``busy`` must meet 8 ns less that advance.
* The pins also change earlier, so hold at the fast corner against the output minimum of 0 ns
  loses the advance.
* In ``shift`` the scan chains pass the mux as a buffer, so the flops need no lock-up latch.

Load port capture flops. The ``data_q`` and ``valid_q`` flops that capture ``ld_data`` and
``ld_valid`` sit by their north pads, on a short tree of ``ld_clk`` behind a buffer of its own at
the output of the test clock mux ``u_core.u_clkrst.u_ld_clk_mux``, which is placed at the
``ld_clk`` pad. Every other ``ld_clk`` flop is on a second buffer beside it. With a 4.5 ns input
delay and a 7.77 ns period, setup leaves 3.27 ns less 0.3 ns of uncertainty for the input pad, the
wire and the flop, while hold at the fast corner, with a 0 ns input delay, needs the data path to
be longer than the clock's insertion delay at the flop. Behind the balanced ``ld_clk`` tree the
flops saw the clock 1.5 ns after the pad, and the 4 ns of delay cells that repaired hold against
it did not fit beside the input delay (run trial-8ns). On the short branch both fit with three
delay cells at each flop. The branch is taken behind the mux, not at the pad, so that in ``shift``
the 17 flops still run on ``clk`` and stay on their chains.

In scan test every ``ld_clk`` flop takes ``clk`` through the mux and its tree. Balanced as a sink
of the core tree, the mux's test input put them up to 1.9 ns after the mean of ``clk``'s port
registers in ``shift``, over sign-off's 1.5 ns, so the mux's test input takes ``clk`` from the
pad through a chain of buffers of its own (run grade-2).

Vector pins. The specification's windows of the vector pins count from the vector clocks' own
edges, at the outputs of their gates, as sign-off holds them. The tester sees the ``clk`` pin,
which the gates' outputs follow by about 0.5 ns at the slow corner, so the same windows are also
met against the ``clk`` pin's vector edges: the flow repairs to both, and ``make pin-frame``
checks the second on sign-off's parasitics at both grades.

Constraints and implementation
------------------------------

The constraints are one set of files for every mode and both grades. Periods and crossing bounds
come from one speed-grade variable per mode, which each sign-off level's configuration sets, so
that level ``pseq_chip`` times the 100 MHz grade against the requirements' limits and level
``pseq_chip_125`` times the 125 MHz grade against its own. The layout is implemented at 125 MHz,
and the same routed layout is signed off at both levels. BIST runs at the grade's core clock at
each level, so the macros are tested at speed.

The spare clusters keep their kinds, counts and 650 um distance (section Spare cells and
revision). A change may then add up to 0.75 ns on such a wire, which is 9.4% of the 125 MHz
period, against 7.5% at 100 MHz, and a change's own timing must allow for it.

Clock gating
============

Most flip-flops of the core hold a value that changes a few times in a run: configuration
registers, queued pattern words, memory addresses and data, and the BIST logic outside BIST.
From release 2.0 each such group takes its clock through a clock gate that passes an edge only
where the group may load. The registers behind a gate are written without an enable, so
synthesis gives them no hold multiplexer, and one gate replaces a multiplexer on each of its
flip-flops.

Every gate is a ``pseq_clock_gate``, the kit's ``sg13g2_slgcp_1``. Its latch is transparent
while CLK is low and holds the OR of the enable (GATE) and the test enable (SCE) while CLK is
high, and GCLK is CLK AND the latched value, so a change of the enable while CLK is high never
reaches the gated clock. The test enable of every register gate is ``test_mode``, as for the
two vector clock gates.

Gated groups
------------

The table gives each group with its enable, per instance of its module, and the number of gates
and flip-flops over the chip. The duty is the share of ``clk`` edges that the gates pass in the
workload run, from sign-off's power run of run gating-2.

.. list-table::
   :header-rows: 1
   :widths: 13 30 27 7 10 13

   * - Unit
     - Registers
     - Enable
     - Gates
     - Flip-flops
     - Duty (%)
   * - Channel (8)
     - Prefetch queue word slots, four of 21 bits (drive) and four of 42 bits (compare)
     - a push into that slot
     - 64
     - 2,016
     - 0.37
   * -
     - Queue fetch addresses, two of 11 bits
     - a clear or an issue
     - 16
     - 176
     - 1.50
   * -
     - ``mem_wdata`` (64)
     - a load-bus word for this channel
     - 8
     - 512
     - 1.50
   * -
     - ``mem_addr`` (10)
     - a grant of the macro port
     - 8
     - 80
     - 4.50
   * -
     - ``write_ptr``, ``drive_ptr`` (11 each)
     - ``load_clear``, or a write or a drive step
     - 16
     - 176
     - 1.50
   * -
     - ``words`` (11)
     - ``load_clear``, a write, or a drive step at the edge before
     - 8
     - 88
     - 2.96
   * -
     - ``chain_total``, ``pad_zero``, ``pad_small``, ``length_long`` (20)
     - ``start``
     - 8
     - 160
     - 0
   * -
     - ``remaining`` (16)
     - ``load_clear``, ``start`` or the start of a pattern
     - 8
     - 128
     - 0.13
   * - Collar (10)
     - Read data (64, 32 at the fail log)
     - the edge after a read of the macro
     - 10
     - 608
     - 3.00 (channels)
   * -
     - BIST copy of the broadcast, compare pipes, fail flag (30)
     - BIST busy
     - 10
     - 300
     - 0
   * - BIST controller
     - Sequence, broadcast and results (56)
     - BIST START or busy
     - 1
     - 56
     - 0
   * - Parallel sequencer
     - LOOP slots: target (10) and preloaded word (36), eight each
     - a LOOP noted in the program load, a preloaded word for that slot
     - 16
     - 368
     - 0
   * -
     - Fetch queue entries, three of 26 bits
     - a push into that entry
     - 3
     - 78
     - 0.09
   * -
     - ``table_word`` (36)
     - a taken LOOP that hits a slot
     - 1
     - 36
     - 0.13
   * -
     - ``repeat_sweep``, ``repeat_max`` (16 each)
     - repeat index 0 or a larger count, repeat index 7
     - 2
     - 32
     - 12.5
   * -
     - ``prog_addr``, ``mem_addr``, ``walk_pc``, ``patterns_left``, ``mem_wdata``, ``underrun_count``
     - each register's own load conditions
     - 6
     - 143
     - under 0.3
   * -
     - Staged drive, expect and mask bits (24), strobe expect and mask bits (16)
     - a vector load; a strobe copy while ``stage_pending``
     - 2
     - 40
     - 0.26
   * - Registers
     - ``ch_length``, ``ch_pad``, ``ch_repeat`` of each channel (16 each)
     - a write of that field
     - 24
     - 384
     - 0
   * -
     - Global configuration registers (six, 64 bits)
     - a write of that register
     - 6
     - 64
     - 0
   * -
     - ``reg_rdata`` (32), ``fl_rd_addr`` (9), ``parity_sticky`` (8)
     - a read answer; an address write or a log read; a clear or a parity error
     - 3
     - 49
     - under 0.2
   * - SPI, core side
     - ``reg_addr`` (8), ``reg_wdata`` (16), ``read_data`` (32)
     - a write or read taken; a write taken; a read answered
     - 3
     - 56
     - under 0.5
   * - Load port
     - FIFO entries, sixteen of 17 bits, on ``ld_clk``
     - a push into that entry
     - 16
     - 272
     - 3.09
   * -
     - Decoder word parts (three of 16 bits) and bus word (68)
     - a beat into that part; a complete word
     - 4
     - 116
     - 12.0
   * -
     - Pending credits, eight of 8 bits
     - ``load_clear``, or a credit or a grant of that buffer
     - 8
     - 64
     - 0.37
   * - Fail log
     - Counts and flags (44), failing halves (32), log address and data (41), read address and data (41)
     - a failing vector or a clear; a failing strobe; a log write or read; a register read
     - 7
     - 158
     - under 0.5
   * - All
     -
     -
     - 258
     - 6,160
     - 1.1 on average

Enables
-------

An enable is computed from registers of its gate's own clock domain and logic on them. It is
high at every edge at which a register behind the gate could take a new value, the synchronous
clears (``load_clear``, ``start``) included. Where one gate serves registers that load apart,
each register's next-state expression keeps its own select. Each gated register therefore takes
the same sequence of values as in release 1.1, with one exception: a collar's read data register
keeps its reset value until the first read of its macro, where release 1.1 took the macro's
undefined output. Nothing reads it before that read.

Three enables need a register of their own, which the RTL adds:

* ``read_done`` in each collar marks the edge after a read of the macro, functional or BIST,
  since the macro's output changes only at such an edge.
* ``drive_moved`` in each channel marks the edge after a drive-pointer step, so that the buffer
  fill count (``words``, the write pointer less the drive pointer) is recomputed only after one
  of its pointers moved.
* ``stage_pending`` in the parallel sequencer is set by a vector load and cleared when the
  staged expect and mask bits are copied to the strobe stage. Without it their gate would open
  at every vector start.

Modes and resets
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Condition
     - Register gates
   * - ``func``
     - Each gate follows its enable.
   * - ``bist``
     - The BIST controller's gate passes the START edge and every edge while the run is busy,
       the collars' BIST gates pass every edge while busy, and each read data gate the edge
       after every BIST read. The broadcast's last change comes four cycles before busy
       falls, so the collars' copies and compare pipes settle before their clock stops. The
       load-port reset holds ``load_clear`` high for the whole run, and it is a term of 56
       enables (each channel's pointers, fill count, fetch addresses and ``remaining``, and
       the load port's pending credits), so those gates pass every edge during BIST.
   * - ``shift``, and capture in test mode
     - ``test_mode`` is 1, so every gate passes every edge. The chains shift through every
       flip-flop, and a capture edge loads each gated register with its next-state input.
   * - Chip reset and load-port reset
     - Every gated register is reset asynchronously by the chip reset, as before, and the
       load-port reset's synchronous clears are terms of the enables concerned. While the chip
       reset is asserted the enables are low and the gated clocks stop, with three exceptions.
       The parallel sequencer's stage and strobe gates have ``~rst_n`` in their enables, as
       the vector clock gates do, because their mask registers reset to ones: a reset that is
       low from time zero has no falling edge, and a simulator would leave them at their start
       value. Their 40 flip-flops keep their load condition as a hold multiplexer, so that the
       edge at which the reset is released, which the gate still passes, loads nothing. The repeat sweep gate's enable (repeat index 0) is high in reset, and its
       register then loads zero, its reset value.
   * - First edge after a reset
     - The enables come from registers that leave reset at their idle values, so no gated
       register takes a new value at the first edge after the release. A register write or a
       load beat reaches an enable no earlier than its synchronizer allows.

Enable timing. A gate takes its clock ahead of the registers behind it by the delay of the tree
below it, so an enable path has one period less that advance, 0.25 to 0.81 ns at the slow corner.
Sign-off times each enable as a clock-gating setup and hold check at the gate's GATE pin, in
every mode and at both corners. The enable's hold is met because it is launched by registers
whose clock arrives after the gate's.

Clock tree
----------

Placement puts each register gate by its flip-flops, since before the tree its output net
joins them directly. The tree is then built in two passes:

1. Below each register gate, a tree of its own to its flip-flops, in leaf clusters of at most 8
   (the kit's fanout limit). In release-2's layout these 258 trees hold 1,416 buffers and
   reach their flip-flops 0.25 to 0.81 ns after the gate's CLK pin (median 0.43 ns) at the
   slow corner. They switch only in the cycles that their gate passes.
2. Above the gates, the tree from the root buffer beside the clock pad, as in release 1.1. Its
   sinks are the 1,020 ungated flip-flops, the 258 gates, the ten macros and the lock-up
   latches. Because the trees below the gates are already in place, each gate's CLK pin counts
   with the delay behind it, and the gate is reached that much earlier, so that its flip-flops
   arrive with the ungated ones. The macros keep their 0.9 ns advance and the status flip-flops
   their 0.3 ns, built in as skew. This pass, with the vector, load and SPI trees, builds 440
   buffers, which switch in every cycle.

The vector clocks, and the load and SPI clocks behind their test muxes, keep their own trees as
in release 1.1. The load clock's tree also holds the sixteen FIFO entry gates. The SPI clock
has only its frame gate at the root (section Timing budgets, SPI) and no register gate, so its
tree stays short.

Built in one pass, the register gates were timed as plain sinks of the tree above them, and
their flip-flops arrived a whole gated tree late (3.2 ns against 2.0 ns for the ungated ones),
which moved the mean arrival of ``clk`` by 0.8 ns and put every port register of ``clk`` and
``ld_clk`` outside sign-off's window. The run records give both trees.

Scan chains pass a register gate as they pass a buffer, since the gate is open in test mode and
its flip-flops are balanced with the rest of their clock. A lock-up latch stands only where a
chain passes between the trees of different clocks, as in release 1.1 (41 latches in release-2).

Release 2.1 changes the tree in three ways. The builder chose drive-16 leaves with one to seven
sinks and slews of 0.03 to 0.13 ns, and these took 1.2 mW of the core tree's 3.9 mW in run
spare-6, so after the build the drive-16 leaves of the trees that switch in every cycle (the core
clock's, the vector clocks' and the load and SPI clocks') are set to drive 8, 75 leaves in run
spare-9. Without drive 16 in the whole tree, the tree grew deeper and the load port's FIFO came
1.7 ns after the mean of ``clk`` in ``shift``, past sign-off's 1.5 ns window (run spare-7). With
the leaves at drive 8 the status flip-flops came 0.54 ns before the mean at a 0.3 ns advance, past
the 0.5 ns window, so their advance is 0.2 ns. The status flip-flops also form a branch of their
own for the scan stitch: a lock-up latch after them takes the shift hold that a delay cell on the
``busy`` pad path took in run spare-5, where it cost that pin's output setup all but 0.048 ns.
Release 2.1 has 49 lock-up latches.

Power by part. Release 1.1's sign-off figures give each flip-flop about 3.0 uW at the workload
(21.56 mW over 7,160 flip-flops, most of it the clock pin's internal energy of 17 to 29 fJ a
cycle at the slow corner), and its clock trees 10.98 mW over 1,551 buffers. Scaled by the counts
and duties above, with the buffer counts of run gating-2, the plan expects:

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Part
     - Expected (mW)
     - Basis
   * - Flip-flops and their clock pins, ungated
     - 3.1
     - 1,020 flip-flops at 3.0 uW
   * - Flip-flops behind gates
     - 0.2
     - 6,160 flip-flops at 1.1% of 3.0 uW, and their leakage
   * - Register gates
     - 0.3
     - 258 gates, whose latch and clock pin see every edge (about 1.1 uW each)
   * - Tree above the gates, and the vector, load and SPI trees
     - 3.8
     - about 540 buffers switching in every cycle, at the release 1.1 rate per buffer
   * - Trees below the gates
     - 0.1
     - 1,465 buffers switching at their gates' duty, 1 to 3% in the main
   * - Logic
     - 1.5
     - as in release 1.1, less the hold multiplexers, whose inputs change little
   * - SRAMs
     - 0.24
     - as in release 1.1
   * - Core in all
     - about 9.2
     - against 34.0 mW in release 1.1 and the 23.8 mW target

The section Workload power gives the measured figures.

Port register arrival
---------------------

Port budgets count from the mean clock arrival of each clock's registers, so a port register
that moves against that mean moves its pin's slack by the same amount. Each port register's
arrival at the slow corner is held to at most its release 1.1 offset from the mean plus its
release 1.1 slack less a margin of 0.10 ns, and inside sign-off's window of 0.5 ns around the
new mean (0.6 ns for the vector clocks). The release 1.1 slack is the lower of its signed-off
figure, where the release records one, and that of run fold-1, the same RTL and flow laid out
again. Offsets are those of runs fold-1 and release-2, from ``flow/report_clock_arrival.tcl``,
and slacks sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 28 12 13 13 14 20

   * - Port registers (pins, check)
     - Clock
     - Release 1.1 offset (ns)
     - Release 1.1 slack (ns)
     - Allowed offset (ns)
     - Release 2.0 offset and slack (ns)
   * - ``pass_fail`` and ``busy`` flip-flops (status pins, setup)
     - ``clk``
     - -0.28
     - 0.35
     - -0.03
     - -0.37 and -0.39, slack 0.22 and 0.51
   * - Reset synchronizer (``rst_n``, recovery)
     - ``clk``
     - +0.02
     - 1.72
     - +1.64
     - -0.05, slack 3.15
   * - Start and mid drive flip-flops (``ch_drive``, ``par_drive``, setup)
     - ``vec_clk``, ``vec_clk_mid``
     - -0.01 to +0.02
     - 1.11
     - +1.03
     - 0.00, slack 1.35
   * - Compare flip-flops (``ch_compare``, ``par_compare``, hold)
     - ``vec_clk``, ``vec_clk_mid``
     - -0.01 to +0.02
     - 1.54
     - +1.46
     - 0.00, slack 1.36
   * - ``data_q`` and ``valid_q`` (``ld_data``, ``ld_valid``, hold)
     - ``ld_clk``
     - -0.02 to +0.08
     - 0.94
     - +0.92
     - -0.04 to -0.01, slack 2.31 (setup 0.66, against 1.92)
   * - ``ld_credit`` flip-flop (setup)
     - ``ld_clk``
     - +0.08
     - 8.53
     - +8.51
     - -0.01, slack 8.64
   * - SPI frame registers (``spi_mosi`` hold, ``spi_miso`` setup)
     - ``spi_sclk``
     - 0.00
     - 2.42
     - +2.32
     - 0.00, slack 3.78 and 15.83

The status pins are the tight case: their flip-flops take ``clk`` 0.3 ns early on purpose (0.2 ns
in release 2.1), and the tree must keep that advance against the new mean. Every port register of release 2.0 lies
inside its budget and its window. The load port's data inputs traded 1.26 ns of setup slack for
1.37 ns of hold slack, which points to more delay on their paths rather than to the clock; they
keep 0.66 ns of setup slack.

Left ungated
------------

Of the 7,180 flip-flops, 6,160 are behind register gates and 1,020 are not.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Registers
     - Flip-flops
     - Reason
   * - Stream state of each channel (``upcoming``, entry positions, pattern flags), read
       tags, queue counts and slot pointers
     - 75 a channel, 600 in all
     - change at every vector load or port grant, or groups under 8 flip-flops
   * - ``vector_count`` of the parallel sequencer, ``vector_low`` of the fail log
     - 32 and 16
     - step or follow at every played vector
   * - Vector pin flip-flops
     - 64
     - on ``vec_clk`` and ``vec_clk_mid``, which run only while vectors play
   * - SPI shift registers, bit count and frame registers
     - 76
     - on ``spi_sclk``, which the frame gate passes only in frames; a register gate there would
       lengthen the short tree that the SPI pins' budgets need
   * - Load-port input register ``data_q`` and the credit frame
     - 33
     - sample every ``ld_clk`` edge, or groups under 8 flip-flops
   * - Synchronizers and reset synchronizers
     - 44
     - must sample every edge
   * - Control flags and small counters of every unit, ``pass_fail`` and ``busy``
     - the rest
     - one flip-flop or a few each; the status flip-flops take ``clk`` early for their pins

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 26 36

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Purpose
   * - ``func``
     - 0
     - 0
     - all five
     - pattern playback
   * - ``bist``
     - 0
     - 0
     - all five
     - SRAM BIST at the grade's core clock, macros switched to their BIST ports
   * - ``shift``
     - 1
     - free
     - ``clk`` at 20 MHz only
     - scan shift and capture of the chip's own chains

In ``shift`` the test clock muxes put every ``ld_clk`` and ``spi_sclk`` flip-flop on ``clk``,
both vector clock gates and every register clock gate are held open, and every reset comes
straight from ``rst_n``.

Resets
======

There are three resets. Each can act alone, and no port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Leaves
   * - Chip reset (``rst_n`` low)
     - Every flip-flop of the ``clk`` and ``ld_clk`` domains: registers to their reset values,
       counters, sticky bits, BIST results, pointers and queues. Drive pins, ``pass_fail``,
       ``busy`` and ``ld_credit`` go low. After it the load port sends an initialization frame.
     - SRAM contents (no longer reachable, since the pointers are cleared). The SPI frame logic
       in ``func`` and ``bist``, which is reset by ``spi_cs_n`` alone.
   * - Load-port reset (CONTROL.LOAD_RESET while stopped, and the whole of a BIST run)
     - Both sides of the load port (FIFO, decoder, word assembly, credit counters and credit
       crossing), every channel's pointers, prefetch queues, stream state, pattern counters and
       pending credits. After it the load port sends an initialization frame.
     - Descriptor and timing registers, RUN_OPTIONS, the program SRAM, the fail log, the counters and every
       sticky bit. The program load is closed (PROG_LOAD_OPEN = 0).
   * - SPI frame reset (``spi_cs_n`` high)
     - The SPI frame logic: bit counter, shift registers, read request. ``spi_miso`` is low.
     - The core side of the SPI crossing and every register. A write frame of 48 bits or more
       is applied by the core after ``spi_cs_n`` rises.

The chip reset asserts asynchronously everywhere. Its release reaches the ``clk`` domain through
a two-flop reset synchronizer whose first flop's recovery is timed from the pin, and the
``ld_clk`` domain through a two-flop reset synchronizer on ``ld_clk``. The load-port reset is a
self-timed pulse of 32 core cycles that clears the core side synchronously. While it is high the
``ld_clk`` side is held in reset, asynchronously asserted and released through the ``ld_clk``
reset synchronizer. A LOAD_RESET written while the pulse runs restarts its 32 cycles. The SPI
frame logic is reset asynchronously while ``spi_cs_n`` is high and released when it falls, a
recovery path timed on ``spi_sclk``. A chip reset does not need ``spi_sclk`` to run.

Ports during reset. The load port ignores every beat while its ``ld_clk`` side is in reset and
until the quiet window after the initialization frame has passed. The SPI core side answers no
read and applies no write while the core is in reset, and CONTROL commands that need the load
port (START, PROG_LOAD) are refused while the load-port reset runs. The outcomes at the pins are
given in *Vostok-PSEQ Interface*, sections SPI frames, Load port and Conflicts.

Minimum lengths
---------------

Chip reset. The assertion is asynchronous and reaches every flip-flop through the reset trees. The
reset must stay low until it has reached the end of both trees and both two-flop reset synchronizers
have been held through edges of their own clocks, so that no flip-flop leaves reset on a partial
pulse. Two cycles of each clock cover the synchronizers and the tree insertion delay, and the
minimum is set at twice that, four cycles of ``clk`` and of ``ld_clk`` with ``ld_clk`` 3% slow. The
board minimum is 100 ns with both clocks running. Section Speed grades gives these lengths in
nanoseconds at each grade. ``ld_clk`` must keep running until the release has passed the ``ld_clk``
synchronizer.

Load-port reset. The pulse is self-timed at 32 core cycles. While it is high the ``ld_clk`` side is
held in reset through the two-flop ``ld_clk`` reset synchronizer, whose output falls at once and
rises two ``ld_clk`` edges after the pulse ends, so the ``ld_clk`` side always leaves reset after
the core side. Within the pulse the core side's synchronizers of the FIFO write pointer and of the
credit acknowledge must settle to the reset values of the ``ld_clk`` side (a crossing bounded at one
core period and two ``clk`` edges, 3 core cycles), and a credit handshake in flight, a toggle
request through two ``ld_clk`` flops and its acknowledge through two ``clk`` flops, must be
abandoned on both sides (at most 6 cycles of the slower clock). With ``ld_clk`` 3% slow this is
under 10 core cycles, so 32 cycles leave more than a factor of three.

SPI frame reset. ``spi_cs_n`` must be high for at least 200 ns between frames. The core side
samples ``spi_cs_n`` through a two-flop synchronizer and an edge detector (3 core cycles), then
takes the held write (1 cycle), and its synchronized read request must fall before the next
frame can raise it again (2 cycles). At either grade these 6 core cycles take less than a third
of 200 ns. The same 200 ns holds the address and data of a write until the core has
taken them.

Vector pin formats
==================

Each of the 16 drive pins has a start flop on ``vec_clk`` and a mid flop on ``vec_clk_mid``, and
the pin is their exclusive OR. The core supplies one drive bit *d* per pin and vector, and the
format of each pin, set in a timing-set register, decides which flop follows it:

.. list-table::
   :header-rows: 1
   :widths: 8 18 40 34

   * - Code
     - Format
     - Pin
     - Flops
   * - 0
     - NRZ_START
     - *d* for the whole vector, changing at the start edge
     - start flop loads *d* xor mid flop, mid flop holds
   * - 1
     - NRZ_MID
     - *d* from the mid edge, held over the next start edge
     - start flop holds, mid flop loads *d* xor start flop
   * - 2
     - RZ
     - 0 in the first half, *d* in the second half
     - start flop loads the mid flop, mid flop loads *d* xor start flop
   * - 3
     - RO
     - 1 in the first half, *d* in the second half
     - start flop loads the inverted mid flop, mid flop loads *d* xor start flop

Because the mid flop samples its input at the mid edge at which the drive register loads the
next vector's bit, it sees the bit of the current vector. A return format gives one pulse per
vector for *d* = 1, which is how a device's scan clock is driven on a parallel pin. Both flops
reset to 0, so every drive pin is low after reset.

Each of the 16 compare pins has a start strobe flop on ``vec_clk`` and a mid strobe flop on
``vec_clk_mid``, and the strobe register selects one per pin. The expect and mask of vector *n*
are compared with the sample taken at vector *n*'s own start edge or its own mid edge.

Cross-phase false paths. The constraints time every vector pin against both vector clocks. A
path from a flop of one phase to a pin checked against the other phase, and from a pin to the
strobe flop of the phase not selected, is false. Every pin transition is launched by exactly one
phase's flop (the other flop's output is static in that half of the vector, because its clock
has not risen), and the receiver judges it against that phase's clock. This rests on the timing
sets being static while patterns run: writes to them are refused while the sequencer runs, and
the testbench asserts that the timing sets do not change while ``busy`` is high and that each
drive pin changes only after the edges of its own phase.

Timing budgets
==============

Every budget is at the slow corner (1.08 V, 125 C) with 5% derates, 300 ps of setup
uncertainty and 50 ps of hold uncertainty. Hold is also met at the fast corner.

SRAM read. The 1024x64 macro gives data 7.35 ns after its clock at the slow corner. Read data
goes straight into a capture register placed at the macro's pin edge, which leaves about
1.7 ns of the 10 ns cycle and about -0.3 ns of the 8 ns cycle. The macro's data, mask and address
inputs need up to 1.05 ns of hold. The macros are clocked about 0.9 ns earlier than the
flip-flops around them, which meets that hold and adds 0.9 ns to the read slack, about +0.6 ns at
125 MHz, at the cost of setup on the macro inputs, which have several nanoseconds to spare at
100 MHz and two fewer at 125 MHz. Delay cells are the last resort. BIST reads take the same
path at the same period.

End of chain to capture. Each channel registers ``eoc`` beside its macro. The flags run to the
spine and down it to the parallel sequencer, where the AND and the next-word mux feed the
parallel drive register. The path is about 2.6 mm and takes about 3 ns with repeaters, against
the 8 ns cycle of the faster grade.

The program fetch adds two more paths from the channels to the sequencer. The eight
``in_pattern`` flags run the same way as ``eoc`` into the ``stream_first`` and ``stream_shift``
flops, one core cycle from the mid edge. The repeat counts run from the descriptor registers
through an eight-way selector into the sequencer's sweep register, also in one cycle. Both are
local to the spine or shorter than the ``eoc`` path.

Compare to pass/fail. The strobe flop at the pad samples the compare pin at a vector clock
edge. In the next core cycle the compare with expect and mask and the nine-way merge (eight
channels and the parallel sequencer) are done together and registered near the spine, and at
the following edge the merged flag loads the ``pass_fail`` pad flop, whose pin changes within its
board window (section Speed grades). The earliest arrival at the compare pin is
2 ns after the previous edge of the same phase, two core periods less 2 ns before the strobe, so
the worst case is

   18 ns + 10 ns + 10 ns + 7.4 ns = 45.4 ns = 4.5 core cycles at 100 MHz,

   14 ns + 8 ns + 8 ns + 5.4 ns = 35.4 ns = 4.4 core cycles at 125 MHz,

against the requirements' 5 core cycles (50 ns and 40 ns). The testbench measures from that
earliest arrival to the ``clk`` edge at which the ``pass_fail`` flop changes, in a simulation
without delays, and adds the pin's 7.4 ns or 5.4 ns, which sign-off's timing holds, so that its
figure and its check of 5 core cycles are pin to pin.

Vector pins. They are system-synchronous at the vector rate. The clock pad, about 2 ns of tree,
the pad flop and the output pad (3.9 to 4.5 ns into 10 pF) take about 8 ns of the 12 ns
clock-to-out, which is the same at both grades. Only the board's share of the vector shrinks.
Input hold against the clock tree's insertion delay is met by placing the strobe flops at the
pads and by about 0.5 ns of delay cells where needed. The pad limits are in *Vostok-PSEQ
Interface*, section Pins.

Load port. The inputs have 4.5 ns of external delay on ``ld_clk``. The input flops sit at the
north pads on a short branch of ``ld_clk`` of their own (section Speed grades). ``ld_credit`` has
the same 4.5 ns output delay, which leaves too little of one cycle for the clock pad, the tree,
the flop and the 16 mA output pad into 5 pF. Each credit bit is therefore held for 3 ``ld_clk``
cycles and sampled by the FPGA two cycles after it is launched. The constraints carry a
multicycle setup of 2 on ``ld_clk`` to ``ld_credit``, with hold kept at the launching edge. The
exception rests on ``ld_credit`` changing only at 3-cycle bit boundaries, which the testbench
asserts.

SPI. The inputs and ``spi_miso`` have 18 ns of external delay on ``spi_sclk``, leaving 22 ns of
the 40 ns period. ``spi_miso`` is launched on a rising edge and sampled by the master on the next
rising edge. A read needs the request to cross into ``clk`` (two flops), the register read, and
the acknowledge to cross back into ``spi_sclk`` (two flops), at most four SPI periods. A read
frame therefore carries a dummy byte, eight periods, between the address and the data, and the
data is loaded into the shift register only after the synchronized acknowledge.

The SPI clock passes a latch clock gate behind its test mux, enabled while ``spi_cs_n`` is low
and held open in test. An ``spi_sclk`` edge while ``spi_cs_n`` is high therefore reaches no
flip-flop, and the frame's write flag, address and data stay as the frame's last edge left them
until the core has taken them. The gate's enable has the pin's 22 ns before the next rising edge.
A frame's first edge raises the write flag's idle state and bit 47 of a write frame lowers it, so
the core applies a write at the end of every frame that ends with the flag low, a frame clocked
before a chip reset release and ended after it included.

Crossings. Every crossing uses one of the schemes below and has a maximum delay. Gray-coded
pointers are bounded at 5 ns, below the faster clock's period at both grades, so that successive
pointer changes arrive in the order they were launched and a pointer is never seen ahead of its
data. Every other crossing is bounded at one core period. Section Speed grades gives the bounds
in nanoseconds.

.. list-table::
   :header-rows: 1
   :widths: 34 22 32 12

   * - Crossing
     - Direction
     - Scheme
     - Bound
   * - FIFO write pointer
     - ``ld_clk`` to ``clk``
     - Gray code, two-flop synchronizer
     - 5 ns
   * - FIFO read pointer
     - ``clk`` to ``ld_clk``
     - Gray code, two-flop synchronizer
     - 5 ns
   * - FIFO storage
     - ``ld_clk`` to ``clk``
     - read after the synchronized pointer
     - one core period
   * - Credit buffer number
     - ``clk`` to ``ld_clk``
     - held data, toggle request and acknowledge through two-flop synchronizers
     - one core period
   * - Load-port reset
     - ``clk`` to ``ld_clk``
     - asynchronous assertion, two-flop reset synchronizer
     - one core period
   * - Frame flag
     - ``spi_sclk`` to ``clk``
     - a flop set by a frame's first SCLK edge and cleared by ``spi_cs_n``, two-flop
       synchronizer and edge detector
     - one core period
   * - Write address and data
     - ``spi_sclk`` to ``clk``
     - held data qualified by the synchronized frame flag
     - one core period
   * - Read request and data
     - ``spi_sclk`` to ``clk`` and back
     - level request and acknowledge through two-flop synchronizers, held data
     - one core period

``test_mode`` and ``scan_en`` are static and not crossings. The ``spi_cs_n`` pin itself is not
synchronized: its 18 ns input delay leaves no room inside a crossing bound of one core period. Scan
chains pass between the domains through lock-up latches. Those paths matter only in ``shift``, where
every flop runs on ``clk``, but the crossing bounds cover them in the functional modes too.

Floorplan
=========

The 1024x64 macro is 784.48 x 336.46 um and the 512x32 macro 416.64 x 191.34 um, together
9 x 263,946 + 79,720 = 2,455,235 um\ :sup:`2`. The cells, with scan, clock tree and repair, take
about 770,000 um\ :sup:`2`. Utilization is the area of cells and macros, without fill, divided by
the core area less the 350 x 350 um keep-out. This differs from sign-off's own figure, which
divides by the whole core. At 52%:

   (2,455,235 + 770,000) / 0.52 + 350 x 350 = 6,324,900 um\ :sup:`2`, a core of 2,515 um square,

rounded to a 2,520 um core, which is also about the smallest core that the macro arrangement
below fits. The pad ring (70 um bond pads and 180 um pad cells) and a 40 um core ring add about
350 um on each side, giving a die of about 3,220 um square. At RTL freeze the outline is fixed
from the frozen netlist's placed area, as the larger of that area over 0.52 and the floorplan's
minimum.

RTL freeze. The RTL is frozen at commit a34388a. Later RTL changes need a reason from a report,
a review or a failing test. The frozen netlist's routed layout holds 2,455,235 um\ :sup:`2` of
macros and 781,330 um\ :sup:`2` of cells without fill (run signoff-1), so:

   (2,455,235 + 781,330) / 0.52 + 350 x 350 = 6,346,663 um\ :sup:`2`, a core of 2,519.2 um square,

which the floorplan's minimum of 2,520 um covers. The outline is therefore the floorplan's: a
core of 2,520.00 x 2,521.26 um (667 rows of 3.78 um) at (360.00, 359.10), and a die of
3,241 x 3,241 um, 10,504,081 um\ :sup:`2`. The die is 70 um of seal-ring space, a 70 um bond
pad, a 180 um pad cell and a 40 um core ring on each side of the core, 21 um more than the
estimate above.

One RTL change followed the freeze, for a reason from review: the specification's section Stall
and underrun allowed the parallel sequencer to lose or add a vector in three short-program cases.
The fetch of section Program fetch replaced it on the same outline, with its word queue kept at
three words and the repeat counts compared one channel a cycle. Its cells took the routed
layout to 52.7%, over the plan's 52%, so ``PREFETCH_DEPTH`` went back to the plan's 4 words
(section Size), which brings the routed layout to 51.7%.

Coordinates are from the core's lower-left corner, for a 2,520 um core. Every macro is placed R0,
with its pin edge down.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Region
     - Place
     - Contents
   * - East column
     - x 1,735.5 to 2,520, four rows
     - SRAMs of channels 0 to 3, flush with the east edge, each with a 130 um logic channel
       below its pin edge
   * - Spine
     - x 1,594.5 to 1,735.5, full height
     - load distribution bus, end-of-chain flags, compare merge, BIST broadcast
   * - Centre column
     - x 810 to 1,594.5, four rows
     - SRAMs of channels 4 to 7, same rows
   * - Rows
     - macro bottom edges at y 620, 1,086.5, 1,553 and 2,019.5
     - row pitch 466.5 um (a 336.46 um macro and a 130 um logic channel), top macro edge at
       2,355.96
   * - North band
     - y 2,356 to 2,520
     - load port flops, FIFO and credit logic under the north pads
   * - South band
     - y 0 to 490
     - parallel SRAM at x 360 to 1,144.5, y 130 to 466.5, its sequencer below it, capture
       insertion at the foot of the spine, parallel pad flops
   * - West column
     - x 0 to 810, above the south band
     - SPI and registers, BIST controller, fail-log SRAM, clock and reset, status pads
   * - Keep-out
     - x 0 to 350, y 0 to 350
     - no cells or macros, no signal routing on Metal1 to Metal4, grid and fill above and in it

No bus crosses a macro. Read data leaves each macro from its pin edge into the logic channel
below it, and the load bus and the flags run in the spine, so Metal5 over the macros stays free
for the power straps.

Pin sides. The load port is on the north side around the spine, the channel pins on the east
side ordered from south to north by the row of their channel, the parallel pins on the south
side, and clock, reset, SPI, status and test pins on the west side. The pad counts per side are
in *Vostok-PSEQ Integration Notes*.

Power grid
==========

Twelve core supply pads feed a 40 um core ring on TopMetal1 and TopMetal2. Over the standard
cells the grid is Metal1 rails, TopMetal1 vertical straps and TopMetal2 horizontal straps. Over
the SRAMs it runs on Metal5, whose horizontal straps cross the macros' Metal4 pins ``VDD!``,
``VDDARRAY!`` and ``VSS!``, and on TopMetal1. The grid also covers the keep-out.

IR drop. The static drop at 1.25 times the workload's power is at most 2% per core rail. Static
drop is linear in current, so the limit at the workload's power, which is what sign-off
measures, is 2% / 1.25 = 1.6%.

Current density. Sign-off's per-segment currents at the workload's power are scaled by 1.25 and
held under 70% of the technology LEF's limit on every supply wire and via, pad connections
included. Equivalently, no segment may carry more than 56% of its limit at the workload's power.
The workload is the testbench's sustained run: every channel shifting toggling data, the load
port streaming and the fail log writing.

TopMetal2 spacing. TopMetal2 lines of which one is wider than 5 um keep 5 um apart where they
run side by side for more than 50 um (the kit's rule TM2.bR), rings and straps included.

Workload power
--------------

Sign-off's power check of run release-2, on release 2.0's final netlist at the slow corner with
the sustained workload run, beside fold-1 (release 1.1's RTL laid out again by the same flow):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Part (mW)
     - fold-1
     - Release 2.0, workload
     - Release 2.0, BIST run
     - Supply
   * - Flip-flops and register gates (``sequential_power_mw``)
     - 21.56
     - 4.07
     - 5.53
     - VDD
   * - Clock trees (``clock_power_mw``)
     - 10.98
     - 4.97
     - 7.80
     - VDD
   * - Logic (``combinational_power_mw``)
     - 1.48
     - 1.40
     - 0.30
     - VDD
   * - SRAMs, as their Liberty models count them (``macro_power_mw``)
     - 0.24
     - 0.24
     - 21.32
     - VDD
   * - Core (``power_mw`` less ``pad_power_mw``)
     - 34.26
     - 10.67
     - 34.95
     - VDD
   * - Pads (``pad_power_mw``)
     - 28.22
     - 28.21
     - 0.24
     - mostly IOVDD, not in the core grid
   * - Total (``power_mw``)
     - 62.48
     - 38.89
     - 35.18
     -

Release 1.1's signed-off figures were 62.2 mW in all and 34.0 mW in the core. The core's
sustained workload power of release 2.0 is 69% below release 1.1's, against the goal of 30%
(23.8 mW). The BIST run (``-D power_workload=test=bist``) accesses all ten SRAMs in every cycle,
for which the SRAMs' models count 21.3 mW. The sustained run is still the peak of the whole chip
(38.9 mW against 35.2 mW), but the BIST run is now the peak of the core supply. The supply
targets are therefore held at 1.25 times the BIST run's core power: 34.95 mW / 1.08 V =
32.4 mA on each rail, and 40.5 mA at 1.25 times, against release 1.1's 31.5 mA and 39.4 mA. The
SRAMs' share is the models' figure and is likely low.

Derivation
----------

The drop budget at 1.25 times the peak workload's power is 2% of 1.08 V, 21.6 mV. The derivation
below was made for release 1.1's 39.4 mA on each rail; release 2.0's BIST run gives 40.5 mA, 3%
more, which scales each drop below by 1.03. It is split between the ring, from the pads around the core, and the mesh, from the
ring into the core.

Pads. A core supply pad's connection to the ring is a 10 um TopMetal2 stub, whose limit is
160 mA (70% is 112 mA), so one pad for each rail would meet the current density. The number of
pads is set by the drop along the ring instead. The ring's TopMetal1 and TopMetal2 lines, 10 um
each, give 0.86 mOhm/um. With *n* pads spread over the 10,240 um of ring, each stretch between
two pads feeds 1/*n* of the current over 10,240/*n* um, and its middle drops

   39.4 mA x 0.86 mOhm/um x 10,240 um / (8 x n\ :sup:`2`) = 43.4 mV / n\ :sup:`2`,

which is 2.7 mV with one pad on each side and 1.2 mV with six. Six pads for each rail are used,
one on the north and west sides and two on the east and south sides, where the SRAM columns,
the spine and the 32 vector pads draw most.

Mesh. TopMetal1 straps 6 um wide and TopMetal2 straps 5 um wide, each at 75.6 um (20 rows) for
each rail, give the core a sheet resistance of 0.021 x 75.6 / 6 = 0.26 Ohm (along y) and
0.0145 x 75.6 / 5 = 0.22 Ohm (along x), 0.24 Ohm on average. A square sheet fed on all four
edges drops 0.074 x current x sheet resistance at its centre, so the mesh adds
0.074 x 39.4 mA x 0.24 Ohm = 0.7 mV. The straps' width is set by TopMetal2's spacing rule and the
vias under them, not by the drop. Even a pad's whole current at 1.25 times the workload's power,
6.6 mA on average, would use 8% of one 5 um TopMetal2 strap's 80 mA limit.

Rails. Metal1 rails 0.44 um wide are fed by via stacks under every TopMetal1 strap, every
75.6 um. One rail collects 3.6 uA for each stack on average, so its drop is below 0.01 mV and its
current far under its 0.44 mA limit. Local density is set by large cells, clock buffers most,
and is left to the check.

SRAMs. The Metal5 straps over the SRAMs are 2 um wide at 20 um for each rail and cross every
Metal4 supply pin of the macro. They stop at the macro's outline. Each macro's read bus, 64 bits
for the 1024x64 macro, leaves its pin edge into the 130 um logic channel below it and is routed
there, so the straps take no track from it. The SRAMs draw far less than a 2 um strap's
2.8 mA at 70%.

The derived worst drop at 1.25 times release 1.1's workload power is 1.2 + 0.7 = 1.9 mV, 0.18%
of the supply, and 2.0 mV at 1.25 times release 2.0's BIST run.

Measured
--------

The figures below are from run release-2, from sign-off's ir check with the BIST run as the
workload and the project's reports on it (``make reports``). The sustained workload's drops are
a third of these. Places are in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity, at 1.25 times the BIST run's power unless stated
     - Derived
     - Measured
   * - Current on each core rail, at the BIST run's power
     - 32.4 mA
     - 32.36 mA (VDD and VSS), summed over the six pads of each rail; 9.88 mA in the
       sustained workload
   * - Current of one pad, at the BIST run's power
     - 5.4 mA on average
     - 4.13 to 7.84 mA (VDD), 4.06 to 6.62 mA (VSS)
   * - Worst static drop
     - 2.0 mV (0.18%)
     - 2.284 mV (0.211%) on VDD, at a clock buffer at (1970.64, 1731.75), and 1.776 mV
       (0.164%) on VSS, at a channel 4 flip-flop at (1726.98, 1371.84). The drops at the BIST
       run's power are 1.827 mV and 1.421 mV, and in the sustained workload 0.850 mV and
       0.602 mV.
   * - Worst current density, Metal1 rails
     - far under the limit on average
     - 24.0% (VDD), 13.7% (VSS) of the limit, at flip-flop supply pins
   * - Worst current density, Metal2 to Metal4
     - far under the limit
     - 2.8% (VDD), 2.1% (VSS), at SRAM supply pins
   * - Worst current density, Metal5 straps over the SRAMs
     - far under the limit
     - 4.8% (VDD), 3.5% (VSS)
   * - Worst current density, Metal5 via stacks
     - far under the limit
     - 0.3% (VDD), 0.3% (VSS)
   * - Worst current density, TopMetal1 and TopMetal2 straps
     - 8% at a pad's whole current
     - 1.0% and 1.5% (VDD), 0.8% and 1.7% (VSS)
   * - Worst current density, core ring
     - under 2%
     - 1.2% (VDD), 0.9% (VSS)
   * - Worst current density, vias
     - far under the limit
     - 2.8% (TopVia1, VDD), every via layer under 3%
   * - Worst current density, pad connections
     - 4% of the stub's 160 mA limit at a pad's whole current
     - 2.4% (VDD), 1.7% (VSS)

The worst drop is about a tenth of its limit, and the densest items are single cell pins at
about a quarter of theirs. The measured worst drop on VDD is 0.3 mV above the derived figure
because the derivation stops at the straps, and the rails' share, from the highest-current cells
up a via stack to the straps, is not in it. The path inside the pad cells and bond pads has no
segment in sign-off's network and is not checked, nor are the bond wires and the package.

Test
====

Scan uses the kit's mux-D flip-flops with reset. Sixteen chains run from the compare pins to
the drive pins: ``ch_compare[i]`` to ``ch_drive[i]`` for chains 0 to 7 and ``par_compare[i]`` to
``par_drive[i]`` for chains 8 to 15. In ``shift`` each drive pin outputs its chain's end through
a mux selected by ``test_mode``. The chains are balanced and stitched after placement, with a
lock-up latch where a chain passes between clock-tree branches, and no chain ends on a
synchronizer's first stage. Each chain starts at the start-phase strobe flop of its own compare
pin, so the scan-in path is that pin's own input path on ``vec_clk`` and needs no exception. In
test mode every reset comes from ``rst_n`` through a kit mux cell, also the reset of the
load-clock reset synchronizer, whose functional source is itself a chain flop. The clock gates
are ``sg13g2_slgcp_1``, whose test enable is driven by ``test_mode``, so in test mode every gate
passes every edge and a chain passes a register gate as it passes a clock buffer.

Release 2.0 has 7,180 flip-flops, 19 more than release 1.1: a ``read_done`` flag in each of
the ten collars, a ``drive_moved`` flag in each of the eight channels and ``stage_pending`` in
the parallel sequencer. The chains are stitched afresh and hold 448 or 449 flip-flops each, with
41 lock-up latches.

Release 2.1 keeps the 7,180 functional flip-flops on the 16 chains, 448 or 449 each, with 49
lock-up latches (section Clock tree). Its 23 spare flip-flops are scan flip-flops on no chain,
with ``SCD`` and ``SCE`` tied low (section Spare cells and revision).

BIST. The controller runs March C- on all ten macros in parallel through their BIST ports:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with all-zero and all-one
backgrounds over addresses 0 to 1,023 (the 512x32 macro sits out addresses 512 and above). It
keeps one idle cycle before and after every change of ``A_BIST_EN``, as the macro requires, and
tells the functional owners to stop their own accesses at least 2 cycles before ``A_BIST_EN``
rises and until 2 cycles after it falls. The load-port reset is held for the whole run, so
that the ring buffers' pointers and the FPGA's credits do not outlive the data that BIST
overwrites. A run takes 10,248 core cycles, 10,240 of them for the ten operations at each of
1,024 addresses and the rest for the idle cycles around ``A_BIST_EN``. Each macro reports a pass
flag. The injection self-test makes the BIST of one selected macro expect inverted data at
address 0 in its first read element, so that macro must report a fail. This is the only way to see, at the pins, that the compare path can fail.

Spare cells and revision
========================

Release 2.1 holds spare cells, so that a fault found after tapeout can be mended by a change of
metal and vias alone, and a read-only REVISION register whose value such a change can also move.
Both are instantiated in the RTL behind wrappers, ``pseq_spare_cluster`` and ``pseq_revision``.
Every spare cell lies below an instance of ``pseq_core`` whose name begins with ``spare_``, and
the revision cells lie below ``revision_cells``, so that a later check of a metal-only change
can except exactly these cells. Synthesis keeps every one of them with its tie nets (dont_touch),
and the floorplan places and fixes them before global placement.

Kinds
-----

A fix of this design's logic is most often a changed decode, enable or select, a term added to a
condition, one more register bit, or a signal taken to new loads. Each cluster holds the cells
for such a fix:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_2``
     - 3
     - decode and gating terms, and with an inverter an AND
   * - ``sg13g2_nor2_2``
     - 3
     - decode and gating terms, and with an inverter an OR
   * - ``sg13g2_inv_2``
     - 2
     - polarity
   * - ``sg13g2_a21oi_2``
     - 2
     - a term added to an existing condition, or a two-input select
   * - ``sg13g2_mux2_2``
     - 1
     - a register's hold or load select
   * - ``sg13g2_buf_4``
     - 1
     - a new load on a net whose buffer tree is full, or a long ECO wire
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new register bit, with reset, able to join a scan chain
   * - ``sg13g2_slgcp_1``
     - 1
     - the spare flip-flop's clock gate
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - the ties of every input

The logic gates have drive 2, because an ECO wire to a spare is long (section Distance). An XOR
is left out: the kit's XOR has drive 1 only, and four NAND2 gates make one. Each cluster is 14
logic cells and 5 tie cells, 274.0 um\ :sup:`2`. The chip holds 23 clusters, 437 cells or 2.0% of
release 2.0's 21,632 logic cells, and 6,301 um\ :sup:`2` of cell area. The revision adds 32 tie
cells, 232 um\ :sup:`2`.

Ties. Every input of a spare cell is tied, low but for the flip-flop's reset, and every output
is left open. Each tie cell holds at most 8 inputs, the fanout limit of the kit's Liberty, which
sign-off's ``electrical`` check applies: four tie-low cells take the 29 low inputs of a cluster
and one tie-high cell the reset. A change takes an input off its tie and onto a signal, and may
tie an input high by moving it to the cluster's tie-high cell.

Spare flip-flop. The spare flip-flop is the kit's scan flip-flop with reset. Its ``D``, ``SCD``
and ``SCE`` inputs are tied low and ``RESET_B`` is tied high, so it is on no chain and holds
whatever it powered up with. Its clock comes from the cluster's own clock gate, whose ``CLK``,
``GATE`` and ``SCE`` are all tied low, so neither cell is a sink of the clock tree and neither
ever switches:

* On the trial layouts the gates took the core clock. Their 18 and 23 sinks cost 0.5 and 0.7 mW
  of clock power (runs spare-2 and spare-4, against release 2.0's clock trees), about twice the
  3% that the release allows for the spare cells, so the gates were taken off the tree.
* A change that uses the flip-flop draws one clock wire from the gate's ``CLK`` to a leaf net of
  the core clock tree nearby with fewer than 8 loads, and moves ``GATE`` to the cluster's
  tie-high or to an enable. The gate then adds its own insertion delay, about 0.25 ns at the slow
  corner, which the change's timing must allow for. The gate also serves as the flip-flop's
  load enable, as in the worked example below, without a hold multiplexer.
* A flip-flop that needs reset moves ``RESET_B`` to the unit's reset net, which runs through every
  unit. A flip-flop that joins a scan chain takes ``SCD`` from its neighbour on the chain and
  ``SCE`` from the scan enable tree, passes its ``Q`` to the next flip-flop of the chain, and
  must have its gate open in shift, with ``GATE`` on the tie-high or ``SCE`` on ``test_mode``.

The timer sees the tied gate's output as a constant, so sign-off takes the spare flip-flops'
clock pins as tied and leaves them out of its clock checks. Spare and revision cells carry the
dont_touch mark in the layout database, which a change script clears on the cells it rewires.

Distance
--------

A change joins a spare by a wire that is not buffered, and its length is the Manhattan distance
from the logic it serves. At the slow corner the weakest spare outputs, those of
``sg13g2_nor2_2`` and ``sg13g2_a21oi_2``, have a load slope of 4.56 ns/pF. With the platform's
signal wire figures, c = 0.173 fF/um and r = 2.07 ohm/um, a wire of 650 um from such an output to
a drive-1 NAND gate adds 0.66 ns from its capacitance, timed with the slower edge at the
receiving gate, and 0.08 ns from its own resistance (r c L\ :sup:`2` / 2), 0.74 ns in all. A
change may add at most 0.75 ns, 7.5% of the clock period, on such a wire, so every logic cell
must lie within 650 um of wire of a spare of each kind (``make spare-distance`` times it). A
wire into a spare from an existing drive-1 gate adds up to twice as much (``sg13g2_o21ai_1``,
10.6 ns/pF). Where a path cannot take that, the cluster's ``sg13g2_buf_4`` drives the wire.

Placement and budgets
---------------------

Each cluster is a block of 36 um rows, fixed at a point that the floorplan script finds by query:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Clusters
     - Place
   * - ``spare_channel_0`` to ``_7``
     - the middle of the logic channel below the pin edge of the channel's SRAM
   * - ``spare_fail_log``, ``spare_parallel_0``
     - the same below the fail-log SRAM and the parallel SRAM
   * - ``spare_parallel_1``, ``spare_parallel_2``
     - the south band, level with the pads of ``par_drive[4]`` to ``[7]``, and halfway between
       the parallel SRAM's east edge and the spine
   * - ``spare_bist``, ``spare_vector_io``, ``spare_load_port_3``
     - the spine, in the logic channels of rows 1 to 3
   * - ``spare_regs``
     - the west column, three quarters of the way from the core edge to the centre column, level
       with the logic channel of row 1, where the register unit's logic lay on every trial layout
   * - ``spare_spi``, ``spare_clkrst``, ``spare_regs_1``, ``spare_fail_log_1``
     - the west column, three eighths of the way from the core edge to the centre column, level
       with the middles of the macros of rows 0 to 3
   * - ``spare_load_port_0`` to ``_2``
     - the north band, below the pads of ``ld_data[8]`` to ``[15]``, below ``ld_clk`` and below
       ``ld_data[0]`` to ``[7]``

The trial layouts showed that no unit keeps one place from run to run, and that the pads pull
input and output buffers to the core's edges. The clusters therefore follow the plan's regions,
and every region has one within reach: on the logic of runs spare-1 and spare-4 the farthest
logic cell lies 572 um of wire from the middle of the nearest cluster of these places.

A unit's budget is counted in clusters, each of the kinds and counts above, within 650 um of wire
of the unit's centre, the mean position of its named cells. The register unit has two, because
the register map is where most changes land and the worked example below takes more than one
cluster's NOR gates. The parallel sequencer and the load port have two, because their logic spans
the south and north bands. Every other unit has one.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Unit
     - Clusters
     - Cells within 650 um, at least
   * - each channel (``g_channel[i]``)
     - 1
     - 19, of the kinds above
   * - parallel sequencer, load port, registers
     - 2
     - 38
   * - fail log, SPI, BIST controller, vector I/O, clock and reset
     - 1
     - 19

``make reports`` writes the spare-cell report. It checks that each spare and revision cell is
still its own kind, at its floorplan place, with its ties, and on no chain, counts by kind the
spares within 650 um of wire of each unit's centre against the unit's budget, and gives the
worst distance from a logic cell to the nearest spare of each kind. A short count or a distance
over 650 um fails it.

The flow's spare-reach stage (``flow/spare_reach.tcl``), between detailed routing and fill, keeps
every logic cell within that distance. A logic cell that lies more than the distance less 20 um
from a spare of some kind moves to the nearest point inside the box of the pins that its nets
reach from which every kind lies within the distance less 20 um, so that its nets' half-perimeter
does not grow. It is legalized with every other cell in place, and only its nets are routed again.
The stage fails if no such point exists or the legalized cell lies beyond the distance. On release
4.1's 2K layout it moves one inverter, and on the standard die none (run reach-41).

On the layout of a metal-only change the report also reads the change list, and every spare that
a step names counts as used. Each pin that a step moves must be on the net of the driver that the
step names, and for a redrive on the net that the other driver had before the change. A net that
has left its driver is known by its name in the floorplan stage, or else by the loads that it
keeps. The used cell stays at its floorplan place, its other inputs keep their ties, and its
flip-flop may sit on a scan chain. The revision bits must read the code that the change list
gives, and the report prints the code read from the layout. Budgets and distances are then
counted on the free spares. A unit that falls short only because the change used its spares is
named on a ``below budget`` line and does not fail the report, and the same holds for a logic
cell that is beyond 650 um of a free spare. A shortfall that remains with every spare counted
still fails it. The report also gives the used spares by cluster and kind and the free spares of
every cluster.

Worked example
--------------

Release 1.1's stop on fail, redone by hand as a metal-only change on release 1.0's routed layout,
shows what a change of that size takes. RUN_OPTIONS (0x12) bit 0 is loaded by a write while the
sequencer stops, a write while it runs is refused and sets STATUS.ACCESS_ERROR, a read returns
the bit, and while the bit is set the fail log's ``fail_any`` flag also sets the STOP pulse.
Release 1.0's address decode already holds the terms ``a4 & ~a5 & ~a6 & ~a7``, ``~a2 & ~a3`` and
``~(~a0 & a1)``, so the change needs these cells of the register unit's two clusters:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_2``
     - 2
     - address 0x10 to 0x13 from two decode terms, and the access strobe with ``reg_wr``
   * - ``sg13g2_nor2_2``
     - 4
     - address 0x12, the accepted write (with ``running``), the refused write (with its
       inverse), and the refused write into ACCESS_ERROR's set term
   * - ``sg13g2_a21oi_2``
     - 2
     - the option into read data bit 0 at 0x12, and ``fail_any`` into the STOP pulse
   * - ``sg13g2_inv_2``
     - 2
     - the polarity of the read term and of the STOP term
   * - ``sg13g2_sdfrbpq_1``, ``sg13g2_slgcp_1``
     - 1, 1
     - the option flip-flop, ``D`` on write data bit 0, ``RESET_B`` on a reset net of the
       register unit, clocked through the cluster's gate, whose ``CLK`` joins a clock leaf of
       the register unit and whose ``GATE`` takes the accepted write

No buffer is needed. In release 1.0's routed netlist every tapped net keeps at most 7 loads, the
address bits are not tapped directly, and the flip-flop's reset joins a reset net with 5 loads,
since the nets of ACCESS_ERROR and STOP already hold 8. The resynthesized ECO of release 1.1 took
183 gates, 7 buffers and a register for the same function. All taps lie within 289 um of the
register unit's centre in release 1.0's layout, inside the 650 um distance, and the example fits
the register unit's budget of two clusters: it takes 4 of their 6 NOR2 gates, 2 of 6 NAND2, both
AOI21 of one cluster, 2 of 4 inverters and one flip-flop with its gate. Held by a
``sg13g2_mux2_2`` behind an open gate instead, the bit also keeps its gate open in shift, so the
flip-flop can join a scan chain. The example was worked out on release 1.0's netlist only, with
the gate's clock taken from the tree as in release 2.1. It was not laid out, simulated or timed,
and the clock leaf that the gate would join was not chosen.

Revision register
-----------------

REVISION (0x13, *Vostok-PSEQ Interface*) reads the release's major number in bits 15 to 8 and
its minor number in bits 7 to 0. Release 2.1 reads 0x00000201, release 2.2 0x00000202, release
3.0 0x00000300, and the standard die of release 4.1 0x00000301, which the RTL sets on the same
tie cells. Each of the 16 bits has a
tie-high and a tie-low cell placed side by side, and takes one of them. The 16 pairs sit in one
block in the west column, two thirds of the way to the centre column and level with the top edge
of row 0's macros, by the register unit's read logic. Synthesis keeps the cells and their nets,
so the read logic has a pin on each bit's net and folds in no constant, which the netlist shows.

A metal-only change of the revision moves each changed bit's wire from one cell's output to its
neighbour's, 3.84 um away. Release 2.2, for example, changes bits 0 and 1 (minor 2): bit 0 moves
to its tie-low and bit 1 to its tie-high. Where another net's wire passes over the unused cell's
output, that wire moves too, also on metal alone. On run spare-2 this was so at four of the 16
bits.

Hold fail
=========

RUN_OPTIONS bit 1, HOLD_FAIL, keeps ``pass_fail`` high from the first failing compare of a run
until the next START is accepted, until HOLD_FAIL is written 0 or until a chip reset
(*Vostok-PSEQ Interface*, section Hold fail). Release 2.2 added it as a change of metal and vias
on release 2.1's layout. Release 3.0 carries the same function, cycle for cycle, as ordinary
logic in its RTL, and leaves every spare cell free.

Function
--------

Two register bits are added, both cleared by the core reset only. Each line gives the value at
the next ``clk`` edge from the values in the present cycle:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bit
     - Next value
   * - HOLD_FAIL
     - ``reg_wdata[1]`` on an accepted write of 0x12 (the load of STOP_ON_FAIL, which a write while
       the sequencer runs does not give), else held
   * - held fail
     - HOLD_FAIL and not the start pulse, and either held fail or ``fail_any``
   * - ``pass_fail``
     - ``fail_any`` or held fail (release 2.1: ``fail_any``)

``fail_any`` is the fail log's flag of a failing compare in the present cycle, and the start
pulse is the register unit's one-cycle pulse that follows an accepted START. The first failing
compare of a run therefore raises ``pass_fail`` on the same edge as in release 2.1 and sets held
fail on that edge, so the pin stays high. With HOLD_FAIL at 0 held fail is 0 and the pin is
release 2.1's. A read of 0x12 returns HOLD_FAIL in bit 1.

Release 2.2's metal-only change
-------------------------------

Release 2.2 made the function from the spare cells of section Spare cells and revision, on
release 2.1's routed database with release 2.1's RTL, flow and settings unchanged, and moved
REVISION to 0x00000202. Its RTL, testbench and model were release 2.1's with the patches in
``eco/hold_fail``, which the build applied to a copy. The rest of this section records that
change. It does not apply to release 3.0's layout.

Cells
~~~~~

The change takes the spares of two clusters, each within 650 um of the logic it joins:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Cluster
     - Cells
     - Use
   * - ``spare_regs``
     - ``spare_flop_0``, ``spare_clock_gate``
     - HOLD_FAIL, loaded through its gate on the accepted write of 0x12
   * -
     - ``spare_nand2_0``, ``spare_nor2_0``, ``spare_nor2_1``, ``spare_inv_0``
     - read data bit 1: release 2.1's term or HOLD_FAIL at address 0x12, unless the fail-log
       read answers in that cycle
   * - ``spare_spi``
     - ``spare_flop_0``, ``spare_clock_gate``
     - held fail, loaded through its gate at ``fail_any``, at the start pulse and while it is set,
       with HOLD_FAIL and no start pulse as its data
   * -
     - ``spare_inv_0``, ``spare_nor2_0``, ``spare_nand2_0``, ``spare_nand2_1``, ``spare_nor2_1``
     - the gate's enable and the flip-flop's data (``spare_nand2_1``, both inputs on held fail,
       serves as an inverter)
   * -
     - ``spare_nor2_2``, ``spare_inv_1``
     - held fail into the ``pass_fail`` path, ahead of the flop's input net

The ``pass_fail`` flop sits by its pad, 1,300 um of wire from the fail log, and takes
``fail_any`` through a buffer by the fail log (``rebuffer573``). The new OR drives the buffer's
old output net, which keeps its wire to the flop, and the buffer's output becomes one input of
the OR and of the enable. The flop's input takes the hold term, and its clock pin and its output
net, which reaches the pad through the status flops' clock advance, are not touched.

Each new connection taps a net of its signal that has a free load (at most 8 with the new one)
and runs on Metal1 to Metal3 only, the nearest such net within 650 um. Only the address decode
of 0x12 and the ``pass_fail`` path have no such net, and their taps run on Metal4 (section
Routing and masks). The ``test_mode`` taps are therefore not the nearest nets of that signal: the
gate of ``spare_spi`` joins a net 578 um away, whose slew at the gate's ``SCE`` is 0.81 ns on
sign-off's slow-corner parasitics (run eco-2), within the kit's limit, and ``test_mode`` is static
in every mode. The change
list ``eco/hold_fail/changes.txt`` names every pin, the driver whose net it joins, and the
cluster.

Clocking and scan
~~~~~~~~~~~~~~~~~

Each gate passes an edge only where its bit can change: HOLD_FAIL's on an accepted write of 0x12,
and held fail's at ``fail_any``, at the start pulse and while held fail is set, so that the bit
clears once HOLD_FAIL is 0. With HOLD_FAIL at 0 and no failing compare both gates stay shut.

Each gate's ``CLK`` joins a leaf net of the core clock tree near its cluster, leaf 97 by the
register unit's control flops and leaf 101 by the SPI unit's core-clock flops, which have 7 and 6
sinks. ``GATE`` takes the bit's load condition and ``SCE`` takes ``test_mode``, so the gate is
open in ``shift`` and in capture. The flip-flop's ``RESET_B`` takes a net of the core reset tree.

Each flip-flop joins a scan chain after a flop of its own leaf, between two flops that follow each
other on the chain: ``prog_load`` and ``ending``, both on leaf 97, and ``read_seen`` on leaf 101 and
``repeat_max[11]``, whose gated branch release 2.1's chain already joins to leaf 101 without a
lock-up latch. ``SCE`` takes the scan-enable tree. The gate adds about 0.25 ns of insertion delay at
the slow corner, so the flop's scan input is a hold path from an earlier clock. Its hold is timed in
``shift`` at the fast corner, and a miss would be mended with the cluster's buffer, the only cell
that the change may add on such a path. No lock-up latch is needed, since the neighbours are on the
same clock and balanced branches of its tree.

Patched RTL
~~~~~~~~~~~

A cluster that a change uses is instantiated from a module of its own, a copy of
``pseq_spare_cluster`` that takes the change's signals on ports: ``pseq_spare_cluster_option`` for
``spare_regs`` and ``pseq_spare_cluster_held`` for ``spare_spi``. The flip-flop and the gate keep
their instance names and connections, so the patched RTL's netlist and the changed layout name
both registers alike (``u_core.spare_regs.spare_flop_0`` and ``u_core.spare_spi.spare_flop_0``).
The logic cells that the change takes are left out of the copy and written as logic in the units
that they serve (the read term in ``pseq_regs``, the OR in ``pseq_fail_log``, the enable and data
of held fail in ``pseq_core``). Every other spare keeps its name and ties. Sign-off's ``equiv``
and ``rtl`` checks then compare the changed netlist with the patched RTL register by register.

Routing and masks
~~~~~~~~~~~~~~~~~

The change moves no cell and adds none. Only the nets whose connections change are routed again, and
the router keeps what still serves of their wires and adds the new branches. Every other net is
marked dont_touch for the step, and the router moves such a net only to make way for a new branch
(``make eco-wire`` lists each one with the changed nets beside it). Each changed net keeps its new
wire within the layers of its old one, and at least Metal2 and Metal3, so the change reaches no mask
above the highest layer of the nets that it taps. Two taps run on Metal4: the address decode of
0x12, which the read term joins by a new Via3 on its Metal4 wire, and the net into the ``pass_fail``
flop, whose Metal4 wire the new driver south of the old one lengthens by 34 um. Beside the
``spare_spi`` cluster the router also moved a neighbouring net onto a 4 um jump on Metal4 to make
way. The change therefore uses the masks of Metal2 to Metal4 and Via1 to Via3. Its vias land on
Metal1 inside the cells' pin shapes, so Metal1 is unchanged, and so are Metal5, Via4 and the top
layers, which carry the core grid. The masks that differ from release 2.1 are listed in *Vostok-PSEQ
Integration Notes* from a by-layer comparison of the two releases' GDS.

The base database is rebuilt by make from the locked RTL and the committed flow, and its routed
DEF must equal release 2.1's byte for byte (a committed SHA-256), or the change stops there.

2K derivative
=============

The 2K die serves testers whose board FPGA pauses refills for longer than a 1,024-word ring
covers, and programs longer than 1,024 words. It is built from the standard die's RTL with the
kit's ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` in place of each of the nine 1024x64 macros, the eight
channel rings and the parallel vector SRAM, and it keeps the 512x32 fail log. Its function, pins,
pad cells, pad order and sides, modes, clocks and board timing are those of the standard die at
100 MHz, cycle for cycle, except where the deeper memories change what a board sees.
*Vostok-PSEQ Interface*, section Differences between the dies, lists each such change. The 2K die
is signed off at level ``pseq_chip_2k`` against the 100 MHz limits of ``pseq_chip`` and a die
area of at most 15,600,000 um\ :sup:`2`. The standard die's netlist and layout stay release 3.0's.

Per-die settings
----------------

The buffer depth, ID and REVISION are set for each die by the defines of its design file.
``design_2k.json`` sets them for the 2K die. ``design.json`` and ``design_125.json`` set none,
and the RTL's defaults, the standard die's values, then give release 3.0's netlist unchanged.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Define
     - Standard die (default)
     - 2K die
   * - ``PSEQ_BUFFER_ADDR_BITS``
     - 10
     - 11
   * - ``PSEQ_ID_VALUE``
     - 0x50534551 ("PSEQ")
     - 0x5053324B ("PS2K")
   * - ``PSEQ_REVISION_MAJOR``, ``PSEQ_REVISION_MINOR``
     - 3, 1 (REVISION 0x00000301)
     - 4, 1 (REVISION 0x00000401)

Every width of section Address widths follows from ``PSEQ_BUFFER_ADDR_BITS``, and so does the
choice of macro wrapper, ``pseq_sram_1024x64`` or ``pseq_sram_2048x64``. The ID differs so that
board software can tell the dies apart before it loads anything. The revision tie cells of section
Spare cells and revision take the major and minor numbers from the defines, not from constants in
``pseq_core``, because a shared change of those constants would move three tie connections of the
standard die (*Vostok-PSEQ Design Review*, release 4.0 plan finding U3). The spare-cell report
checks each die against its own revision code (0x0301 or 0x0401), so a 2K build that missed its
defines does not pass it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Macro
     - Standard die
     - 2K die
   * - Channel rings and vector SRAM (nine)
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 784.48 x 336.46 um, 263,946 um\ :sup:`2`
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``, 784.48 x 626.70 um, 491,634 um\ :sup:`2`
   * - Fail log
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um, 79,720 um\ :sup:`2`
     - the same
   * - All ten macros
     - 2,455,235 um\ :sup:`2`
     - 4,504,422 um\ :sup:`2`
   * - Read clock-to-output, slow corner
     - 7.35 ns
     - 9.05 ns

The clock-to-output figures are the kit's Liberty tables at 1.08 V and 125 C for a rising output,
the slower edge, at a clock slew of 0.107 ns and a load of 10 fF. Over the whole table the 2048x64
macro gives 8.88 to 9.29 ns. It has the width of the 1024x64 macro and the same pins at the same
places along its lower edge, with one more address bit on the functional and the BIST port, and
is 626.70 um tall instead of 336.46 um.

Deeper buffers
--------------

Each ring holds 2,048 words, 256 blocks of eight words. Entry *e* lives in word (*e* / 21) mod
2,048, and word pointers are 12 bits, a ring of 2,048 words and a wrap bit. The initialization
frame hands the FPGA all 256 blocks of each ring. Credits, credit frames and the rates of section
Data flow and rates count blocks and cycles, so they do not change.

Pad count limit. The limit is derived as in section Pointer engine and descriptors. The ring holds
2,048 x 21 = 43,008 entries, and the compare pointer can reach only words in the 255 blocks ahead
of the drive pointer's own block, 255 x 168 = 42,840 entries. The 1,336 entries kept for the
pointers' positions within their words and blocks and for the prefetch queues do not depend on the
depth, so the limit is

   255 x 168 - 1,336 = 41,504,

which fits the 16 bits of CH_PAD. START is refused with ``DESC_ERROR`` if an enabled channel has
*P* > 41,504. The longest pattern, 65,535 + 41,504 = 107,039 vectors, still fits the 17 bits of
the channel's pattern length and vector index (``chain_total``, ``upcoming``).

Program space. The vector SRAM holds 2,048 program words. Buffer 8 takes words at addresses 0 to
2,047 and drops words beyond, the program counter wraps from 2,047 to 0, and the LOOP target is
bits [42:32] of the program word. The loop table keeps its eight LOOP words, and the fetch of
section Program fetch is unchanged because a read still takes one cycle (section Read timing of
the 2K die). The standard die stores bit 42 of a program word but never reads it, so a program of
at most 1,024 words that keeps the unused bits at 0 plays the same on both dies, unless it relies
on the wrap from word 1,023 to 0. That program runs on into word 1,024 on the 2K die, and is loaded
there twice over, as the interface says.

Address widths
--------------

Every register that holds a word address or a word count of a buffer has one more bit on the 2K
die. Two of them are seen at the interface. At ten bits the LOOP target would send a LOOP at word
1,599 with target 1,200 to word 176, and at eleven bits CH_STATUS's words held would read 0 for a
full ring of 2,048 words (*Vostok-PSEQ Design Review*, release 4.0 plan finding U1).

.. list-table::
   :header-rows: 1
   :widths: 44 20 18 18

   * - Register
     - Unit
     - Standard die
     - 2K die
   * - ``write_ptr``, ``drive_ptr``, and each prefetch queue's ``fetch``
     - channel
     - 11 bits
     - 12 bits
   * - ``mem_addr``
     - channel
     - 10 bits
     - 11 bits
   * - Ring full: block number and wrap bit of both pointers
     - channel
     - [9:3], [10]
     - [10:3], [11]
   * - ``words``, and CH_STATUS words held
     - channel, registers
     - 11 bits, [26:16], 0 to 1,024
     - 12 bits, [27:16], 0 to 2,048
   * - ``prog_addr``, with its top bit marking a full program space
     - parallel sequencer
     - 11 bits
     - 12 bits
   * - ``mem_addr``, ``walk_pc``
     - parallel sequencer
     - 10 bits
     - 11 bits
   * - LOOP target in the program word, ``slot_target``, the target in the loop table
     - parallel sequencer
     - 10 bits, [41:32]
     - 11 bits, [42:32]
   * - Preloaded LOOP words (``slot_word``, ``table_word``)
     - parallel sequencer
     - 36 bits
     - 37 bits
   * - BIST broadcast address, and the march's last address
     - BIST controller, collars
     - 10 bits, 1,023
     - 11 bits, 2,047
   * - Pending credits of each buffer
     - load port
     - 8 bits, 0 to 128 blocks
     - 9 bits, 0 to 256 blocks

A pending count of 256 blocks needs a whole ring to be released while no credit frame leaves. With
``ld_clk`` running that cannot happen, since a frame leaves every 21 cycles and the eight channels
release at most one block every 42. The count is still widened, so that it stays exact whatever
the load clock does, at the cost of eight flip-flops.

These fields keep their widths. The descriptor fields and the patterns remaining are 16 bits and
the pad limit fits them. Entry positions, read tags and queue counts count entries of one word and
words of one prefetch queue. The fail log keeps 512 entries, so FAIL_LOG_COUNT and FAIL_LOG_ADDR
stay as they are. The burst header's word count and the buffer numbers of bursts and credit frames
count words of one burst and buffers. The widened registers add about 90 flip-flops. The counts of
flip-flops in sections Clock gating and Test are the standard die's.

BIST of the 2K die
------------------

The controller runs the March C- of section Test over addresses 0 to 2,047, and the 512x32 macro
sits out addresses 512 and above. A run takes

   10 x 2,048 + 8 = 20,488 core cycles, 204.9 us at 100 MHz,

against 10 x 1,024 + 8 = 10,248 core cycles on the standard die. The idle cycles around
``A_BIST_EN``, the load-port reset held for the whole run, the injection self-test at address 0
and the macro indices of BIST_RESULT are unchanged.

The testbench simulates the 2048x64 macro with a stand-in that has the function of the kit's
behavioural model (a bit-masked write, a write-through read and the BIST port taking every input
while ``A_BIST_EN`` is high). In one BIST run the stand-in can hold one bit of one word at 1 in
one macro. The chip itself has no means to plant a fault above word 1,023, because the injection
self-test fails a macro at address 0 only (*Vostok-PSEQ Design Review*, release 4.0 finding R2).
``make sram-standin`` holds the stand-in equal to the kit's model cycle by cycle, on both ports
and over all 2,048 words, and shows that a planted bit changes that bit alone, in its own word,
macro and run.

Read timing of the 2K die
-------------------------

SRAM reads stay one-cycle. Read data goes straight from the macro into its collar's capture
register at the pin edge, and the macros take their clock ahead of the flip-flops around them, as
on the standard die (section Timing budgets). A two-cycle read is not an option, because the
program fetch and the channel port both rest on one read per cycle of the port. With one more
cycle of fetch latency, a LOOP whose target is again a taken LOOP (word 0 a VECTOR, word 1 a LOOP
to word 0) brings each pair of words in 5 cycles but plays it in 4, and about one vector in four
is lost to underruns. A load-bus write has no back-pressure and would find no free cycle of the
channel's port after a read (*Vostok-PSEQ Design Review*, release 4.0 plan finding U2).

Clock advance. Run trial-8ns timed the parallel collar's read at +0.28 ns with an 8 ns period, the
1024x64 macro and an advance of 0.9 ns, so the same path has +2.28 ns at 10 ns. The 2048x64
macro's clock-to-output is 1.70 ns longer, 1.79 ns with the 5% late derate, which leaves

   2.28 - 1.79 = +0.49 ns at 10 ns with a 0.9 ns advance.

The read slack moves one for one with the advance, so the 100 MHz setup goal of +0.174 ns needs an
advance of at least 0.9 - (0.49 - 0.174) = 0.58 ns, about 0.6 ns.

The advance also sets the hold of the macro's inputs, whose flip-flops launch on the later clock.
The kit's Liberty asks about 1.03 ns of hold on the data inputs and 0.89 ns on the address at the
slow corner (0.107 ns clock slew, 0.06 ns data slew), and 0.40 ns and 0.36 ns at the fast corner,
the same as for the 1024x64 macro. The bit masks are tied. A launching flip-flop's own
clock-to-output is about 0.4 ns at the slow corner, so a 0.9 ns advance meets the slow corner's
hold with about 0.2 ns to spare, while 0.6 ns would leave the data inputs short and need delay
cells on them. The macro's address, data and enable setup lose the advance, which leaves more
than 8 ns at 10 ns for flip-flops placed at the pin edge.

The 2K die therefore keeps the standard die's 0.9 ns advance, built into the clock tree as skew.
It may be lowered only as far as 0.6 ns, and only where the layout shows the inputs' hold met
without delay cells. BIST reads take the same path at the same period. The run records give the
read's slack at the slow corner and the inputs' setup and hold at both corners, for functional
and BIST reads alike.

One grade. At 8 ns and a 0.9 ns advance the 2048x64 read has 0.28 - 1.79 = -1.51 ns, so it
would need an advance of about 2.4 ns. That is more than the clock's whole insertion delay from
its pad to the flip-flops, about 2 ns, so the 2K die runs at 100 MHz only, and 125 MHz stays the
standard die's.

Outline of the 2K die
---------------------

The outline follows the 52% core utilization of section Floorplan, the area of cells and macros
without fill over the core less the 350 x 350 um keep-out, and is fixed at the 2K die's RTL freeze
from its placed area. With *M* the macros' area and *C* the cells' area,

   core area = (*M* + *C*) / 0.52 + 350 x 350.

Release 3.0's layout holds 770,309 um\ :sup:`2` of cells (run record30). With the widened
registers and the repeaters of a wider core about 790,000 um\ :sup:`2` are expected, so

   (4,504,422 + 790,000) / 0.52 + 350 x 350 = 10,304,081 um\ :sup:`2`, a core of 3,210 um square.

The standard die's pad ring, seal-ring space, bond pad, pad cell and core ring take 360.5 um on
each side, which gives a die of about 3,931 um square, 15,450,000 um\ :sup:`2`. The ceiling of
15,600,000 um\ :sup:`2` (3,949.7 um square) holds a core of 3,228.7 um, which at 52% leaves room
for up to about 850,000 um\ :sup:`2` of cells. The core is 27% wider than the standard die's
2,520 um, and the die 21% wider than its 3,241 um.

At RTL freeze the outline is the larger of the placed area's core, by the formula above, and the
floorplan's minimum, as for the standard die. The committed outline is the floorplan's.

Floorplan of the 2K die
-----------------------

The standard die's arrangement does not fit. Four rows of 626.70 um macros, each with its 130 um
logic channel, take about 3,030 um of height before the parallel SRAM and its sequencer below
them. The floorplan is therefore designed again from the data flow, in floorplan scripts that
find every object by query. Each channel's logic is placed by its macro's pin edge and by its
pads. The load distribution bus and the end-of-chain flags run in spines between the macro
columns, and the parallel sequencer sits central to the channels' flags and by its south pads. No
bus crosses a macro, so Metal5 over the macros stays free for the power straps.

The pads keep the standard die's order and sides and are spread over the longer edges. Their
positions and the die are the 2K die's committed figures, which the floorplan check holds for that
die, while the standard die's check keeps its own. The keep-out, the grid over the SRAMs on
Metal5 and TopMetal1, TopMetal2 spacing, the seal ring and fill are as on the standard die. The
23 spare clusters and the revision cells are placed by query in the regions that they serve.

The regions are given in core coordinates, from the core's lower-left corner. The core is
3,210.24 x 3,213.00 um (6,688 sites, 850 rows), and the die 3,933 um square, 15,468,489
um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Region
     - Place (um)
     - Holds
   * - macro columns 0, 1 and 2
     - x from 556.56, 1,491.04 and 2,425.52, each 784.48 wide; column 2 is flush with the east
       edge
     - three macros each, pin edges down
   * - tiers 0, 1 and 2
     - macro bottoms at y 430.0, 1,356.7 and 2,283.4, each 626.70 tall
     - tier 0: channel 4, the parallel SRAM, channel 0; tier 1: channels 2, 5 and 1; tier 2:
       channels 6, 7 and 3 (west to east)
   * - south band
     - y 0 to 430
     - the parallel sequencer below its SRAM and by its south pads, and the logic of channels 4
       and 0
   * - logic channels
     - y 1,056.7 to 1,356.7 and 1,983.4 to 2,283.4
     - the logic of the tier above, by its macro's pin edge
   * - north band
     - y 2,910.1 to 3,213.0
     - the load port and its capture flops by the north pads
   * - spines
     - x 1,341.04 to 1,491.04 and 2,275.52 to 2,425.52
     - the load distribution bus, the end-of-chain flags and their repeaters
   * - west strip
     - x 0 to 556.56
     - the keep-out (0 to 350 both ways), the fail-log SRAM at (70, 560), and the clock, reset and
       SPI logic by the west pads

The channels take the tiers in the order of their pads on the east side: 0 and 4 lowest, then 1,
5 and 2, then 6, 3 and 7.

Spare cells of the 2K die. The 23 clusters keep their kinds and counts. Those of the eight
channels, the fail log and the parallel SRAM sit in the middle of the logic channel below their
macro's pin edge, as on the standard die. The other thirteen take points of the core that the 2K
settings list, found by a search over the trial layouts of the 2K die that brings the farthest
logic cell as near as it can to a cluster of every kind: the west strip's edge at three heights,
the south band below column 0 and by the pads of ``par_drive[7:4]``, two points beside the parallel
sequencer, the register unit's and the BIST controller's logic in the tier 1 channel, the load
port's registers east of column 1, the spine and the north band. With these 23 clusters no
placement brought every logic cell of this core within 650 um (the best found left about 690 um),
so the 2K die's distance is 750 um. An unbuffered wire of 750 um behind the weakest spare output
adds 0.85 ns, more than the 0.75 ns that a change may add, so a change that joins a spare beyond
650 um drives the wire from the cluster's ``sg13g2_buf_4``, which with its 750 um wire adds
0.46 ns (``make spare-distance`` times both). The units' budgets are counted within the same 750
um.

Timing and supplies of the 2K die
---------------------------------

Cross-die paths. The end-of-chain path of section Timing budgets, about 2.6 mm on the standard
die, grows with the core to about 3.3 mm, about 4 ns with repeaters against the 10 ns cycle. The
compare-to-``pass_fail`` latency keeps its derivation, 4.5 core cycles, as long as the merged
flag reaches the ``pass_fail`` flip-flop within its cycle across the wider core. The run records
give both paths at the slow corner, with their wire delay, before and after the floorplan is
settled.

Constraints. The 2K die uses the standard die's constraint files unchanged, at the 100 MHz
grade (``SPEED_GRADE`` = 100). Every port, register and pin that they name is the same on both
dies, so they need no variable of the die, which the flow and sign-off take from ``DIE`` and the
design file. The registers clocked apart of section Speed grades keep their own
branches and stand as timing offsets, with the same reasons, in the 2K configuration. No exception
is added or widened for the larger die.

Supplies. The grid follows section Power grid, and its limits are held at 1.25 times the 2K die's
own peak, the larger of its workload run and its BIST run.

Sign-off targets
================

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Target
     - Value
   * - Corners
     - setup at the slow corner (1.08 V, 125 C) with 5% OCV, hold at slow and fast, with the
       models of the table below
   * - Clock uncertainty
     - 300 ps setup, 50 ps hold
   * - Core utilization
     - 52%, over the core less the keep-out, fixing the outline at RTL freeze
   * - Static IR drop per core rail
     - at most 2% at 1.25 times the workload's power
   * - DC current density, every supply wire and via
     - under 70% of the technology limit at 1.25 times the workload's power
   * - Last chain end to capture vector
     - at the parallel drive register within one core cycle
   * - Compare pin to ``pass_fail`` pin
     - at most 5 core cycles
   * - Sustained workload
     - one vector every two core cycles, no underrun, at both grades

The corners pair these models. The fast corner pairs the standard cells at -40 C with the SRAM
model at -55 C, the nearest that the kit ships.

.. list-table::
   :header-rows: 1
   :widths: 12 22 24 20 22

   * - Corner
     - Standard cells
     - Pads (core, pad ring)
     - SRAMs
     - Used for
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 3.0 V, 125 C
     - 1.08 V, 125 C
     - setup, hold, power, IR drop
   * - typical
     - 1.20 V, 25 C
     - 1.2 V, 3.3 V, 25 C
     - 1.20 V, 25 C
     - sign-off's timing only
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, 3.6 V, -40 C
     - 1.32 V, -55 C
     - hold

Process monitor keep-out
========================

The south-west corner of the core, 350 x 350 um, is kept clear of cells, macros and signal
routing on Metal1 to Metal4 for a process monitor that the next revision adds. The power grid
and fill cover it. The monitor's black-box view (LEF, Liberty and a Verilog stub) is written for
that revision and is not instantiated in this one.
