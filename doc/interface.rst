=====================
Vostok-PSEQ Interface
=====================

This is what Vostok-PSEQ shows at its pins and in its registers. The design itself is described
in *Vostok-PSEQ Specification*, which defines the descriptor, the stream, the vector pin formats
and the resets referred to here.

Vostok-PSEQ is built as two dies. The standard die (release 3.1) runs at either of two speed
grades, with a core clock of 100 MHz or 125 MHz. Every count of cycles in this document holds at
both grades, and the two differ only in the pin timing of section Pins and in the times that
follow from it. At 100 MHz the standard die behaves as release 2.2, cycle for cycle, apart from
REVISION and the six faults that release 4.1 mends in both dies (*Vostok-PSEQ Design Review*,
section Release 4.1).

The 2K die (release 4.1) has ring buffers and a program space of 2,048 words in place of 1,024,
and runs at 100 MHz only. At its pins and in its registers it is the standard die at 100 MHz,
cycle for cycle, apart from the items of section Differences between the dies. Where a register,
a field or a limit differs, its description below gives both dies.

Pins
====

The chip has 61 signal pins and 20 supply pads. Input pads are ``sg13g2_IOPadIn``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 32 22

   * - Pin
     - Dir
     - Side
     - Pad cell
     - Clock
   * - ``clk``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - ``clk``
   * - ``rst_n``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - ``clk``
   * - ``test_mode``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - none
   * - ``scan_en``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - ``clk``
   * - ``ld_clk``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - ``ld_clk``
   * - ``ld_valid``, ``ld_data[15:0]``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - ``ld_clk``
   * - ``ld_credit``
     - out
     - north
     - ``sg13g2_IOPadOut16mA``
     - ``ld_clk``
   * - ``spi_sclk``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
   * - ``spi_miso``
     - out
     - west
     - ``sg13g2_IOPadOut16mA``
     - ``spi_sclk``
   * - ``ch_drive[7:0]``
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - vector
   * - ``ch_compare[7:0]``
     - in
     - east
     - ``sg13g2_IOPadIn``
     - vector
   * - ``par_drive[7:0]``
     - out
     - south
     - ``sg13g2_IOPadOut30mA``
     - vector
   * - ``par_compare[7:0]``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - vector
   * - ``pass_fail``
     - out
     - west
     - ``sg13g2_IOPadOut16mA``
     - ``clk``
   * - ``busy``
     - out
     - west
     - ``sg13g2_IOPadOut16mA``
     - ``clk``

Drive pins 0 to 7 are ``ch_drive[7:0]`` and 8 to 15 are ``par_drive[7:0]``. Compare pins are
numbered the same way. The vector pins are launched and sampled at the vector-start and
mid-vector ``clk`` edges defined in *Vostok-PSEQ Specification*, section Clocks and vector phase.
A drive pin changes only at edges of played vectors, as its format in DRIVE_FORMAT_CH or
DRIVE_FORMAT_PAR sets, and holds while the sequencer is stopped or stalled. Every drive pin is
low after a chip reset. In ``shift`` each drive pin outputs the end of its scan chain (chain *i*
from compare pin *i* to drive pin *i*).

Compare. For played vector *n* and compare pin *p*, the pin fails if its mask bit is 0 and the
sample differs from its expect bit. The sample is taken at vector *n*'s start edge if the pin's
STROBE bit is 0, and at its mid edge if it is 1.

``pass_fail`` is high for one core cycle for every compare that found a failing pin, in the cycle
that begins two ``clk`` edges after the strobe edge of the failing sample. A vector that fails at
both strobe phases gives two high cycles. It is low otherwise and after reset. With
RUN_OPTIONS.HOLD_FAIL set, the pin stays high after the first of these cycles, as section Hold
fail describes (new in release 2.2). In ``shift`` it shows the scan data that passes through its
flip-flop.

``busy`` marks the window of played vectors. It rises at the start edge of the first played vector
of a run and falls at the start edge that ends the run's last slot, played or stalled. Stalled
vectors inside the window keep it high. Between the acceptance of START and the first played vector,
and while a stopped run waits to leave STATUS.RUNNING, it is low. STATUS.RUNNING is the wider flag,
from the acceptance of START until the run has ended by STOP or HALT. STATUS.RUNNING falls at the
vector-start edge that ends the run, the edge at which ``busy`` falls if a vector has played.

Timing
------

Times are at the pins, against the rising edge of the named clock at its pin. The board's
figures in nanoseconds are the same at both grades, and only the periods differ. The 2K die has
the 100 MHz grade only.

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - Pin
     - Clock
     - 100 MHz grade
     - 125 MHz grade
   * - ``clk``
     - ``clk``
     - 10 ns in ``func`` and ``bist``, 50 ns in ``shift``
     - 8 ns in ``func`` and ``bist``, 50 ns in ``shift``
   * - ``rst_n``
     - ``clk``
     - asserts asynchronously and stays low for at least 100 ns, released 2 ns to 6 ns after a
       ``clk`` edge
     - as at 100 MHz
   * - ``test_mode``
     - none
     - static, 0 in ``func`` and ``bist``, 1 in ``shift``
     - as at 100 MHz
   * - ``scan_en``
     - ``clk``
     - static 0 in ``func`` and ``bist``, scan shift enable in ``shift``
     - as at 100 MHz
   * - ``ld_clk``
     - ``ld_clk``
     - 10 ns nominal, never shorter than 9.71 ns nor longer than 10.3 ns (within 3% of ``clk``)
     - 8 ns nominal, never shorter than 7.77 ns nor longer than 8.24 ns (within 3% of ``clk``)
   * - ``ld_valid``, ``ld_data[15:0]``
     - ``ld_clk``
     - change 0 ns to 4.5 ns after an edge, sampled at the next edge
     - as at 100 MHz
   * - ``ld_credit``
     - ``ld_clk``
     - 5 pF, changes no earlier than the launching edge and is valid 4.5 ns before the second
       edge after it, where the FPGA samples it, at most 14.92 ns after the launching edge
     - as at 100 MHz, at most 11.04 ns after the launching edge
   * - ``spi_sclk``
     - ``spi_sclk``
     - 40 ns or longer (25 MHz at most), idle low
     - as at 100 MHz
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - change 0 ns to 18 ns after a rising edge, sampled at the next rising edge
     - as at 100 MHz
   * - ``spi_miso``
     - ``spi_sclk``
     - 5 pF, launched on a rising edge, valid at most 22 ns after it, sampled by the master at
       the next rising edge
     - as at 100 MHz
   * - ``ch_drive[7:0]``, ``par_drive[7:0]``
     - vector
     - 10 pF, changes 2 ns to 12 ns after the launching ``clk`` edge, sampled by the board 20 ns
       after it
     - as at 100 MHz, sampled by the board 16 ns after the launching edge
   * - ``ch_compare[7:0]``, ``par_compare[7:0]``
     - vector
     - changes 2 ns to 12 ns after a ``clk`` edge of the strobe's phase, sampled at the next edge
       of that phase, 20 ns later
     - as at 100 MHz, sampled 16 ns later
   * - ``pass_fail``, ``busy``
     - ``clk``
     - 5 pF, changes no earlier than a ``clk`` edge and at most 7.4 ns after it
     - 5 pF, changes no earlier than a ``clk`` edge and at most 5.4 ns after it
   * - Every signal pin in ``shift``
     - ``clk``
     - inputs change 2 ns to 12 ns after the edge, outputs change no earlier than 2 ns after the
       edge and settle 8 ns before the next, into the loads above
     - as at 100 MHz

The ``ld_clk`` limits are the periods at which the chip is timed, so a board must keep the
forwarded clock inside them, also where 3% of ``clk`` would allow a few picoseconds more.

SPI frames
==========

The SPI slave works in mode 0 (``spi_sclk`` idle low). Frame bits are numbered from 0 at the first
rising edge of ``spi_sclk`` after ``spi_cs_n`` falls. ``spi_mosi`` bit *i* is sampled at rising edge
*i*. A bit that the chip sends at frame position *i* is launched on ``spi_miso`` at rising edge
*i* - 1 and sampled by the master at rising edge *i*. Bytes are sent MSB first. ``spi_cs_n`` falls
at least 22 ns before the first rising edge. ``spi_sclk`` may run while ``spi_cs_n`` is high, and
the chip ignores it then.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Frame bits
     - Line
     - Content
   * - 0 to 7
     - MOSI
     - command: 0x02 write, 0x03 read, any other value makes the chip ignore the frame
   * - 8 to 15
     - MOSI
     - register address
   * - 16 to 47
     - MOSI
     - write: data bits 31 to 0
   * - 16 to 23
     - MISO
     - read: dummy byte, low
   * - 24 to 55
     - MISO
     - read: data bits 31 to 0

``spi_miso`` is low at all other times, including while ``spi_cs_n`` is high. It is never
high-impedance. Bits after bit 47 of a write frame and after bit 55 of a read frame are ignored.

Write. The write is applied by the core within 5 core cycles after ``spi_cs_n`` rises, if at
least 48 bits were clocked. A shorter frame writes nothing. A CONTROL write acts at that moment.

Read. After bit 15 the read request crosses to the core, which reads the register once and
returns the value with an acknowledge, at most four SPI periods later. The value is loaded into
the output shift register only after the acknowledge. A read's side effect (the advance of
FAIL_LOG_ADDR) happens at that register read, even if the master clocks no data out. A read
frame that ends after bit 15 and before bit 24 reads the register once, with its side effect, or
not at all.

``spi_cs_n`` must stay high for at least 200 ns between frames. After power-up it must be high at
least once before the first chip reset ends, because the frame logic has no other reset.

Core reset. The SPI frame logic is reset by ``spi_cs_n`` alone, so a frame can overlap a chip
reset. The outcomes are:

* A read whose acknowledge has not arrived when bit 24 is launched returns all ones
  (0xFFFFFFFF) in all 32 bits. This is certain if the core is in reset from bit 15 to bit 23. If
  the core is out of reset from bit 15 to bit 23 the register value is returned. Otherwise
  either outcome is correct, never a mix of the two. If the core leaves reset while the read
  request is raised, it reads the register once, with its side effect, whatever the master
  receives.
* A write is dropped if the core is in reset when ``spi_cs_n`` rises, and applied if the core is
  out of reset from the rise for 5 core cycles. A reset release alone never applies a write,
  whatever the state of ``spi_cs_n``.

Registers
=========

Registers are 32 bits wide at 8-bit addresses and are accessed in the ``clk`` domain. Access
types are R (read only), RW (read and write) and W1 (write one to act, self-clearing, reads 0).
Unused bits read 0 and ignore writes. A read of an unmapped address returns 0, and writes to
unmapped addresses and to read-only registers are ignored. Every register resets to 0 except ID,
REVISION and FAIL_LOG_DATA. ID and REVISION are constants, and REVISION is driven by tie cells,
so no reset acts on it. FAIL_LOG_DATA reads the fail-log SRAM, which no reset clears.

.. list-table::
   :header-rows: 1
   :widths: 9 19 7 11 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x00
     - ID
     - R
     - see fields
     - chip identifier, 0x50534551 ("PSEQ") on the standard die and 0x5053324B ("PS2K") on the
       2K die
   * - 0x01
     - CONTROL
     - W1
     - 0
     - commands, see CONTROL below
   * - 0x02
     - STATUS
     - R
     - 0
     - see STATUS below
   * - 0x03
     - CHANNEL_ENABLE
     - RW
     - 0
     - [7:0] enable per channel
   * - 0x04
     - PAD_VALUE
     - RW
     - 0
     - [7:0] pad value per channel
   * - 0x05
     - DRIVE_FORMAT_CH
     - RW
     - 0
     - [2i+1:2i] format of ``ch_drive[i]``: 0 NRZ_START, 1 NRZ_MID, 2 RZ, 3 RO
   * - 0x06
     - DRIVE_FORMAT_PAR
     - RW
     - 0
     - [2i+1:2i] format of ``par_drive[i]``, codes as above
   * - 0x07
     - STROBE_CH
     - RW
     - 0
     - [7:0] strobe of ``ch_compare[i]``: 0 start edge, 1 mid edge
   * - 0x08
     - STROBE_PAR
     - RW
     - 0
     - [7:0] strobe of ``par_compare[i]``
   * - 0x09
     - UNDERRUN_COUNT
     - R
     - 0
     - [31:0] vectors lost to stalls since START, saturating
   * - 0x0A
     - VECTOR_COUNT
     - R
     - 0
     - [31:0] vectors played since START, wrapping
   * - 0x0B
     - FAIL_COUNT
     - R
     - 0
     - [31:0] failing vectors, saturating
   * - 0x0C
     - FAIL_LOG_COUNT
     - R
     - 0
     - [9:0] fail-log entries written, 0 to 512
   * - 0x0D
     - FAIL_LOG_ADDR
     - RW
     - 0
     - [8:0] fail-log entry read next
   * - 0x0E
     - FAIL_LOG_DATA
     - R
     - entry at FAIL_LOG_ADDR, undefined until written
     - [31:0] entry at FAIL_LOG_ADDR, then FAIL_LOG_ADDR advances by one (511 wraps to 0)
   * - 0x0F
     - PARITY_ERROR
     - R
     - 0
     - [7:0] sticky parity error per channel
   * - 0x10
     - BIST_RESULT
     - R
     - 0
     - [9:0] pass flag per macro, [16] done, [17] running
   * - 0x11
     - BIST_CONTROL
     - RW
     - 0
     - [3:0] macro index, [4] inject
   * - 0x12
     - RUN_OPTIONS
     - RW
     - 0
     - [0] STOP_ON_FAIL, see Stop on fail below (new in release 1.1), [1] HOLD_FAIL, see Hold
       fail below (new in release 2.2)
   * - 0x13
     - REVISION
     - R
     - see fields
     - [15:8] major and [7:0] minor release number, 0x00000301 on the standard die (release 3.1)
       and 0x00000401 on the 2K die (release 4.1) (new in release 2.1, 0x00000201 there,
       0x00000202 in release 2.2, 0x00000300 in release 3.0 and 0x00000400 in release 4.0)
   * - 0x20 + 4c
     - CH_LENGTH[c]
     - RW
     - 0
     - [15:0] chain length *L* of channel *c* (0 to 7)
   * - 0x21 + 4c
     - CH_PAD[c]
     - RW
     - 0
     - [15:0] pad count *P*
   * - 0x22 + 4c
     - CH_REPEAT[c]
     - RW
     - 0
     - [15:0] repeat count *R*
   * - 0x23 + 4c
     - CH_STATUS[c]
     - R
     - 0
     - [15:0] patterns remaining. Words held, the write pointer minus the drive pointer, in
       [26:16] (0 to 1,024) on the standard die, which reads 0 in bit 27, and in [27:16] (0 to
       2,048) on the 2K die. The drive pointer moves to the next word when the word's last entry
       (entry 20) is loaded for driving.

Writes to 0x03 to 0x08, 0x12 and 0x20 to 0x3F, CH_STATUS included, while the sequencer runs are
refused and set STATUS.ACCESS_ERROR, because the descriptors, timing sets and run options are
static during a run. A write to BIST_CONTROL while BIST runs is refused the same way. Every
register can be read at any time.

Macro index. BIST_RESULT bit *k* and BIST_CONTROL index *k* name the macro: 0 to 7 the channel
SRAMs, 8 the vector SRAM, 9 the fail-log SRAM. Indices 10 to 15 select no macro.

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 7 16 44 33

   * - Bit
     - Command
     - Effect
     - Refused (error set)
   * - 0
     - START
     - Clears VECTOR_COUNT, UNDERRUN_COUNT, FAIL_COUNT and FAIL_LOG_COUNT, closes the program
       load, loads every channel's patterns remaining with *R*, starts the program at address 0
     - while running, during the load-port reset, during BIST or with STOP in the same write
       (ACCESS_ERROR), and with a descriptor error (DESC_ERROR). Each reason that applies sets
       its bit
   * - 1
     - STOP
     - Ends the run one or two vector slots later, see Stop timing below. No effect while
       stopped. A run stopped inside a pattern leaves each channel's drive and compare pointers
       apart by up to its pad count, so a LOAD_RESET must come before the next START
     - never
   * - 2
     - LOAD_RESET
     - Starts the 32-cycle load-port reset, or restarts it if it is running
     - while running (ACCESS_ERROR)
   * - 3
     - PROG_LOAD
     - Sets the program write address to 0 and opens buffer 8 for writes
     - while running, during the load-port reset, during BIST (ACCESS_ERROR)
   * - 4
     - BIST_START
     - Starts BIST, clears BIST_RESULT and BIST_DONE
     - while running, during BIST (ACCESS_ERROR)
   * - 5
     - CLEAR_STATUS
     - Clears FAIL_COUNT, FAIL_LOG_COUNT, the sticky STATUS bits 4 to 9 and PARITY_ERROR
     - never

Stop timing. A STOP write raises the sequencer's stop pulse for one core cycle, one cycle after
the core applies the write. A pulse in cycle A of vector slot *k* makes *k* + 1 the run's last
slot, and a pulse in cycle B makes it *k* + 2. Slots up to the last one play as in any run, a
stalled one included, and a vector that is still waiting at the end is not played. Since the
host cannot place its write in a given cycle, the run ends one or two vectors after the current
one. Slots spent waiting for the first vector count, so a STOP then can end the run before any
vector plays.

A descriptor error is an enabled channel with *L* = 0, *R* = 0 or *P* above the pad limit, which
is 20,000 on the standard die and 41,504 on the 2K die. Several commands in one write act in this
order, each seeing the state that the ones before it left: CLEAR_STATUS, LOAD_RESET, PROG_LOAD,
STOP, START, BIST_START.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 7 24 69

   * - Bit
     - Name
     - Meaning
   * - 0
     - RUNNING
     - the sequencer runs
   * - 1
     - LOAD_RESET_ACTIVE
     - the load-port reset is active (also for the whole of a BIST run)
   * - 2
     - BIST_RUNNING
     - BIST runs
   * - 3
     - BIST_DONE
     - a BIST run has ended since the last BIST_START
   * - 4
     - DESC_ERROR
     - sticky, START refused for a descriptor error
   * - 5
     - ACCESS_ERROR
     - sticky, a write or command was refused, or the fail log was read during BIST
   * - 6
     - PARITY_ERROR
     - sticky, OR of the PARITY_ERROR register
   * - 7
     - LOAD_ERROR
     - sticky, the load port dropped a beat, a burst or a word, or a program held a ninth LOOP
       word (see Load port)
   * - 8
     - FAIL_SEEN
     - sticky, a compare has failed
   * - 9
     - FAIL_LOG_FULL
     - sticky, a fail-log entry was dropped because the log held 512 entries
   * - 10
     - PROG_LOAD_OPEN
     - buffer 8 is open for a program load

An event that sets a sticky bit or counts in the same cycle as CLEAR_STATUS is kept: the bit
stays set and the counter reads 1.

Stop on fail
------------

New in release 1.1. While RUN_OPTIONS.STOP_ON_FAIL is 1, the first failing compare of a run ends
the run as a STOP would. The failing strobe raises the stop pulse of section Stop timing at a
fixed point, so the run's last slot is a fixed count of slots after the slot in which the failing
vector plays.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - First failing strobe
     - Stop pulse
     - Last slot of the run
   * - start strobe (STROBE bit 0)
     - cycle A of the next slot
     - the second slot after the failing vector's
   * - mid strobe (STROBE bit 1)
     - cycle B of the next slot
     - the third slot after the failing vector's

The count is the same on a channel pin and on a parallel pin. If both strobes of one vector
fail, the start strobe sets the count. Slots up to the last one play as in any run. A slot that
stalls plays no vector, counts toward the limit and is counted in UNDERRUN_COUNT, and no later
slot replaces it. With no stall after the failing vector, the last vector played is the second
or the third after it, and VECTOR_COUNT reads the failing vector's index plus 3 or 4, where the
first vector of the run has index 0. FAIL_SEEN, FAIL_COUNT, the fail log and ``pass_fail`` behave
as with STOP_ON_FAIL at 0, so the failing vector and every vector played after it are compared,
counted and logged. ``busy`` falls at the start edge that ends the last slot.

A run ended this way inside a pattern leaves the channels' pointers as a STOP does, so a
LOAD_RESET must come before the next START. STOP_ON_FAIL has no effect during BIST or while the
sequencer is stopped. The chip reset clears it, and the load-port reset and BIST leave it.

Hold fail
---------

New in release 2.2. A board whose monitor samples ``pass_fail`` slowly can miss its one-cycle
pulses. While RUN_OPTIONS.HOLD_FAIL is 1, ``pass_fail`` rises at the first failing compare exactly
as with HOLD_FAIL at 0, two ``clk`` edges after the strobe edge, and then stays high until START is
next accepted, until HOLD_FAIL is written 0, or until a chip reset. The latency from the compare
pin to ``pass_fail`` is therefore unchanged. With HOLD_FAIL at 0 the pin behaves as in release 2.1,
cycle for cycle.

HOLD_FAIL is written under the rule of STOP_ON_FAIL. A write to RUN_OPTIONS while the sequencer
runs is refused and sets STATUS.ACCESS_ERROR, and neither bit changes. The load-port reset and
BIST leave HOLD_FAIL.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event, with HOLD_FAIL at 1
     - ``pass_fail``
   * - First failing compare of a run, channel or parallel pin, either strobe
     - High from the cycle that begins two ``clk`` edges after its strobe edge
   * - Later failing compares
     - Stays high. They are counted and logged as usual.
   * - Fail in the capture vector
     - As in any other vector
   * - Fail in the last vector of a run
     - Rises as usual, after ``busy`` has fallen if the mid strobe fails, and stays high after
       the run
   * - Run ended by STOP_ON_FAIL, a host STOP or a HALT
     - Stays high
   * - CLEAR_STATUS
     - Stays high, while FAIL_SEEN, FAIL_COUNT and the fail log are cleared
   * - Load-port reset
     - Stays high
   * - BIST run
     - Stays as it was. BIST plays no vectors, so it raises nothing.
   * - START accepted
     - Low from cycle *W* + 3 (below), until a failing compare of the new run
   * - HOLD_FAIL written 0
     - Low from cycle *W* + 3
   * - RUN_OPTIONS written while the sequencer runs
     - Refused, no change
   * - Chip reset
     - Low, and HOLD_FAIL reads 0
   * - ``shift``
     - Scan data. HOLD_FAIL and the held level sit in scan flip-flops like every register, so
       shift and capture overwrite them.

Release timing. Let *W* be the core cycle in which the core applies a write of START or of
HOLD_FAIL (section SPI frames). After START or HOLD_FAIL = 0, ``pass_fail`` is high up to the end
of cycle *W* + 2 and low from cycle *W* + 3, unless a failing compare near *W* gives its own
pulse (section Conflicts). Counted from the
rise of ``spi_cs_n`` that ends the frame, cycle *W* begins at the third ``clk`` edge, or at the
fourth if the SPI synchronizer resolves late, so ``pass_fail`` falls at the sixth or seventh
``clk`` edge after that rise.

BIST
----

BIST_START runs March C- on all ten macros (*Vostok-PSEQ Specification*, section Test). While it
runs, STATUS.BIST_RUNNING and STATUS.LOAD_RESET_ACTIVE are 1. At the end BIST_RESULT holds a
pass flag (1 = pass) for every macro and BIST_DONE is set. The load-port reset then ends and the
load port sends an initialization frame. Every ring buffer and the vector SRAM hold BIST data
afterwards, so the channels and the program must be loaded again, and the fail-log entries are
undefined.

With BIST_CONTROL.inject set, the BIST of the macro selected by BIST_CONTROL.index expects
inverted data at address 0 in its first read element, so that macro must report a fail and every
other macro a pass.

Load port
=========

A beat is a rising ``ld_clk`` edge at which ``ld_valid`` is high, and ``ld_data`` is its data. A
beat follows an idle cycle if ``ld_valid`` was low at the previous edge. The FPGA launches a beat at
one rising edge and the chip samples it at the next.

Bursts. A burst is a header beat that follows an idle cycle, then four beats for each word, on
consecutive edges. The FPGA leaves at least one idle cycle after every burst.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Header bits
     - Content
   * - [15:8]
     - marker, 0xA5
   * - [7:4]
     - number of words minus 1: 0 to 7 for 1 to 8 words, 8 to 15 invalid
   * - [3:0]
     - buffer: 0 to 7 the ring buffer of that channel, 8 the vector SRAM, 9 to 15 invalid

The beats of a word carry its bits [15:0], [31:16], [47:32] and [63:48], in that order. A word
for buffer 0 to 7 is written at that channel's write pointer, which then advances by one word. A
word for buffer 8 is written at the program write address, which then advances by one.

Errors. Each of these sets STATUS.LOAD_ERROR. Words completed before the error are kept.

* An invalid header (marker, word count or buffer). The beats of that burst are dropped.
* A beat that follows an idle cycle where a data beat is expected (a cut burst). The partial word
  is dropped, and the beat is decoded as a new header.
* A beat that does not follow an idle cycle where a header is expected. It is dropped, and so is
  every beat up to the next one that follows an idle cycle.
* A word for a channel whose ring has no released word left at the write pointer. The word is
  dropped and the write pointer stays.
* A word for buffer 8 while the program load is closed, while the sequencer runs, or beyond the
  program space (address 1,023 on the standard die, 2,047 on the 2K die). The word is dropped.
* A ninth LOOP word in one program load. The word is written, but its jumps are outside the
  limit given in section Program word.

Credit frames. ``ld_credit`` is low when idle. A frame is six bits, each held for exactly 3
``ld_clk`` cycles, and at least 3 idle cycles separate frames.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Value
   * - 0
     - start
     - 1
   * - 1 to 4
     - buffer[3:0]
     - buffer number, MSB first
   * - 5
     - parity
     - set so that buffer[3:0] and the parity bit together hold an odd number of ones

With the start bit launched at ``ld_clk`` edge E, bit *k* is launched at edge E + 3\ *k*, the FPGA
samples it at edge E + 3\ *k* + 2, and ``ld_credit`` is low again from edge E + 18. A frame for
buffer 0 to 7 returns one block of eight words of that ring buffer. Buffer numbers 8 to 14 are
never sent. The testbench asserts that
``ld_credit`` changes only at these bit boundaries.

Initialization frame. Buffer number 15 (all six bits 1) is the initialization frame. It is the
first frame after every release of the load clock domain's reset (chip reset, load-port reset,
end of BIST), and no credit frame precedes it. It tells the FPGA that it owns every block of each
of the eight ring buffers (128 on the standard die, 256 on the 2K die), that every write pointer
is at word 0, and that every earlier credit is void, including a frame cut short by the reset.

Quiet window. The load port ignores every beat while its ``ld_clk`` side is in reset, during the
initialization frame and for 32 cycles after it, without an error. Counting the edge at which
``ld_credit`` falls at the end of the initialization frame as edge 0, a header that the FPGA
launches at edge 32 or later is accepted, and every beat launched earlier is dropped.

FPGA obligations:

* Keep ``ld_clk`` running at the rate of ``clk``, within the limits of section Timing.
* Send the beats of a burst on consecutive cycles, start every burst after an idle cycle, and
  leave at least one idle cycle after it.
* Write a channel only into blocks that it owns, counting words per buffer. A block is owned
  from the initialization frame, or from the credit frame that returns it, until the eighth word
  has been written into it.
* On an initialization frame, stop sending, drop every credit and every burst in progress, take
  every block of each buffer as owned (128 or 256) with the write pointers at word 0, and resume
  no earlier than edge 32 of the quiet window.
* Discard a frame whose parity is wrong.
* Load the program only while buffer 8 is open (after PROG_LOAD), from address 0 in order, and
  finish before START is written. Buffer 8 takes no credits.

Data formats
============

Channel word
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 3k
     - drive bit of entry k (k = 0 to 20)
   * - 3k + 1
     - expect bit of entry k
   * - 3k + 2
     - mask bit of entry k, 1 = not compared
   * - 63
     - odd parity: the 64-bit word holds an odd number of ones

Entry *e* of a channel's stream is entry *e* mod 21 of word *e* / 21 in the order the words are
written. A parity error on a read sets the channel's bit in PARITY_ERROR, and the word is still
used.

Program word
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [7:0]
     - drive bits of ``par_drive[7:0]``
   * - [15:8]
     - expect bits of ``par_compare[7:0]``
   * - [23:16]
     - mask bits of ``par_compare[7:0]``, 1 = not compared
   * - [25:24]
     - opcode
   * - [41:32], on the 2K die [42:32]
     - jump target (LOOP). The standard die ignores bit 42.
   * - others
     - 0, ignored

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Code
     - Opcode
     - Action
   * - 0
     - VECTOR
     - play the vector once, then the next word
   * - 1
     - SHIFT
     - start the next pattern of every enabled channel with patterns remaining, play the vector
       once for every vector of the longest pattern started (at least once), and play the next
       word in the vector right after the last shift vector
   * - 2
     - LOOP
     - play the vector once, then jump to the target if any enabled channel has patterns
       remaining, else the next word
   * - 3
     - HALT
     - not played, the run ends after the previous vector

The program counter wraps from the last word of the program space to 0, from 1,023 on the
standard die and from 2,047 on the 2K die.

A run must reach only words written since the last PROG_LOAD, because the loop table is noted during
that load. A program holds at most eight LOOP words. With that, every word plays exactly its
vectors, in order, with no gap and no extra vector, for any sequence of words, LOOP chains and SHIFT
words included. A ninth LOOP word sets STATUS.LOAD_ERROR, and each taken jump of a LOOP whose target
is not among the first eight targets can lose one vector, counted in UNDERRUN_COUNT.

Fail-log entry
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [31:16]
     - VECTOR_COUNT[15:0] of the failing vector (the first vector played after START is 0)
   * - [15:8]
     - fail bits of ``par_compare[7:0]``
   * - [7:0]
     - fail bits of ``ch_compare[7:0]``

One entry is written for every failing vector, after its mid-strobe compare, with the fails of
both strobe phases merged. Entries are written at index FAIL_LOG_COUNT, which then advances. With
512 entries held, further entries are dropped and FAIL_LOG_FULL is set, while FAIL_COUNT goes on
counting. Entries at or above FAIL_LOG_COUNT hold no defined data.

Conflicts
=========

Wherever two requests can meet on one address or resource, the outcome is fixed as below, or the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Load-port write and channel read of one channel SRAM in one cycle
     - The write goes first and the read is retried in the next cycle. Not visible at the pins
       while the prefetch queues cover it.
   * - Two queues of one channel reading in one cycle
     - They alternate. Not visible at the pins.
   * - SPI write to a configuration register (0x03 to 0x08, 0x20 to 0x3F) while the sequencer runs
     - Refused, ACCESS_ERROR set. Reads of every register are free while running.
   * - Fail-log write and SPI read of FAIL_LOG_DATA in one cycle
     - The write goes first and the read is retried in the next cycle.
   * - BIST against functional access
     - BIST holds the load-port reset, so no load-port write reaches a macro. START, PROG_LOAD
       and BIST_START are refused with ACCESS_ERROR. Reads of FAIL_LOG_DATA return 0, set
       ACCESS_ERROR and do not advance FAIL_LOG_ADDR. Other register access is free.
   * - START during the load-port reset
     - Refused, ACCESS_ERROR set.
   * - Program load while the sequencer runs
     - PROG_LOAD is refused with ACCESS_ERROR, and words for buffer 8 are dropped with LOAD_ERROR.
   * - Words for buffer 8 and START
     - Words that reach the core after START is accepted, its own cycle included, are dropped
       with LOAD_ERROR. The FPGA must finish a program load 100 ns before it raises
       ``spi_cs_n`` at the end of the START frame.
   * - Several CONTROL bits in one write
     - Acted on in the order CLEAR_STATUS, LOAD_RESET, PROG_LOAD, STOP, START, BIST_START, each
       seeing the state left by the ones before. START with STOP is refused with ACCESS_ERROR.
       LOAD_RESET with PROG_LOAD or START refuses the later command, because the load-port reset
       is then running. START with BIST_START refuses BIST_START, because the sequencer then runs.
   * - LOAD_RESET while the load-port reset runs
     - The 32 cycles restart. During BIST the reset ends at the later of the end of BIST and the
       end of the 32 cycles.
   * - Channel credit and the load-port reset
     - The per-buffer credit counters and the channels' pending credits are cleared, and a
       credit pulse in the first cycle of the reset is dropped. A frame on ``ld_credit`` is cut
       (the pin goes low at once). The initialization frame that follows voids every earlier
       credit.
   * - Credits of several channels in one cycle
     - Each is counted for its own buffer, and frames are sent round robin over the buffers.
       The order of frames is free.
   * - Beats during the load-port reset or the quiet window
     - Dropped without error.
   * - Event and CLEAR_STATUS in one cycle
     - The event is kept (sticky bit set, counter at 1).
   * - STOP during a stall
     - Stalled slots count as slots. The run ends at the last slot of section Stop timing, and a
       vector that is still waiting then is not played.
   * - Stop on fail and a host STOP (release 1.1)
     - Both raise the same stop pulse. Pulses in one cycle are one stop. Otherwise the run ends at
       the earlier of the two last slots that section Stop timing gives.
   * - Stop on fail and a HALT word (release 1.1)
     - The run ends at whichever comes first. If the HALT word comes before the last slot of the
       stop, the run ends at the HALT exactly as without STOP_ON_FAIL, and the stop then meets a
       stopped sequencer and has no effect. A fail in the last vector before a HALT is such a
       case.
   * - Stop on fail in the capture vector (release 1.1)
     - The capture vector is the failing vector *n*. Vectors of the next pattern may play in the
       slots up to the last one, and a run that ends inside a pattern needs a LOAD_RESET before
       the next START.
   * - Stop on fail and a stall (release 1.1)
     - A stalled slot counts toward the last slot and is not replaced. A run whose last slot
       stalls ends at the next vector-start edge without playing the waiting vector.
   * - Write to RUN_OPTIONS while the sequencer runs (release 1.1)
     - Refused, ACCESS_ERROR set.
   * - START and a failing compare, HOLD_FAIL at 1 (release 2.2)
     - With *W* as in section Hold fail and *C* the cycle that the compare's strobe edge begins:
       for *C* <= *W* the compare's high cycle ends with the held level, and ``pass_fail`` is low
       from *W* + 3. For *C* >= *W* + 1 the compare is held again, high from *C* + 2.
   * - Write of HOLD_FAIL = 0 and a failing compare (release 2.2)
     - With *W* and *C* as above: for *C* <= *W* ``pass_fail`` is low from *W* + 3. For
       *C* >= *W* + 1 the compare gives its single high cycle, *C* + 2.
   * - Write of HOLD_FAIL = 1 and a failing compare (release 2.2)
     - With *W* and *C* as above: for *C* >= *W* the compare is held, high from *C* + 2. For
       *C* <= *W* - 1 it gives its single high cycle, *C* + 2.
   * - SPI frame and chip reset
     - As in SPI frames, Core reset.
   * - Two SPI frames
     - Cannot meet. Frames are serial and are applied in order.

Differences between the dies
============================

The table lists everything in which the 2K die differs from the standard die at its pins and in
its registers. *Vostok-PSEQ Specification*, section 2K derivative, derives each figure, and the
sections named in the last column are those of that document.

.. list-table::
   :header-rows: 1
   :widths: 22 22 24 32

   * - Item
     - Standard die
     - 2K die
     - Derivation
   * - ID (0x00)
     - 0x50534551 ("PSEQ")
     - 0x5053324B ("PS2K")
     - Set per die, so that board software tells the dies apart before it loads anything.
   * - REVISION (0x13)
     - 0x00000301 (release 3.1)
     - 0x00000401 (release 4.1)
     - Major and minor numbers on the revision tie cells, set per die.
   * - Ring buffer of each channel
     - 1,024 words
     - 2,048 words
     - One 1024x64 or 2048x64 macro.
   * - Blocks per buffer in the initialization frame
     - 128
     - 256
     - Ring words / 8.
   * - Pad limit (START refused with DESC_ERROR above it)
     - 20,000
     - 41,504
     - (Ring words / 8 - 1) x 168 - 1,336, sections Pointer engine and descriptors and Deeper
       buffers.
   * - Program space (buffer 8 addresses, program counter wrap)
     - 0 to 1,023
     - 0 to 2,047
     - One vector SRAM macro.
   * - LOOP target of the program word
     - [41:32], bit 42 ignored
     - [42:32]
     - One bit more for twice the program space, section Address widths.
   * - CH_STATUS words held
     - [26:16], 0 to 1,024, bit 27 reads 0
     - [27:16], 0 to 2,048
     - A full ring needs one bit more than its addresses, section Address widths.
   * - BIST run
     - 10,248 core cycles (102.5 us at 100 MHz, 82.0 us at 125 MHz)
     - 20,488 core cycles (204.9 us at 100 MHz)
     - 10 operations at each address and 8 idle cycles, sections Test and BIST of the 2K die.
   * - Die
     - 3,241 um square
     - about 3,931 um square, at most 15,600,000 um\ :sup:`2`, fixed at the 2K die's RTL freeze
     - 52% core utilization, sections Floorplan and Outline of the 2K die.
   * - Package
     - release 2.2's
     - one that takes the larger die, with the same 81 pads in the same order and on the same
       sides, spread over the longer edges
     - Section Floorplan of the 2K die.
   * - Speed grades
     - 100 MHz and 125 MHz
     - 100 MHz only
     - The 2048x64 macro's 9.05 ns clock-to-output at the slow corner, section Read timing of the
       2K die.

The register map, the pins, bursts and credit frames, and every latency counted in cycles are the
same on both dies. A program of at most 1,024 words that keeps the unused bits of its words at 0
plays the same on both, unless it relies on the program counter's wrap from word 1,023 to word 0
of the standard die. On the 2K die such a program runs on into word 1,024, which PROG_LOAD has not
written, and no error is raised, so it must be loaded there as its 1,024 words twice, which plays
the same vectors when it holds at most four LOOP words. An FPGA that counts 128 blocks for each buffer also loads the 2K die, with
half of each ring unused, because a credit returns one block and carries no address. Software
needs to tell the dies apart to use pads above 20,000 or programs above 1,024 words, and to allow
for the longer BIST run.
