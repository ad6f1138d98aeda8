# Vostok-PSEQ

Vostok-PSEQ is a scan pattern sequencer for the pin-electronics board of a digital tester, in
IHP SG13G2. Eight scan channels each play a serial pattern stream from their own SRAM ring buffer
onto a drive pin and compare a response pin, a parallel sequencer drives and compares eight more
pins and inserts the capture vector when every chain has ended, and a board FPGA refills the
buffers through a 16-bit load port with credit return. The core runs at twice the vector rate.
Each die is one flat level with 81 pads, ten SRAM macros, 23 clusters of spare cells and a
REVISION register made of tie cells. One RTL builds two dies:

* The standard die (release 3.1) has 1024x64 ring buffers and program SRAM on a 3,241 um square
  die. Its one routed layout is signed off at 100 MHz (level `pseq_chip`, the requirements'
  limits) and at 125 MHz (level `pseq_chip_125`), and REVISION reads 0x00000301.
* The 2K die (release 4.1) has the kit's 2048x64 macro in place of every 1024x64 one, for boards
  whose FPGA pauses refills for longer than a 1,024-word ring covers and for programs of up to
  2,048 words. It runs at 100 MHz only, on its own 3,933 um square die with the same pins, pad
  cells, pad order and sides, and is signed off at the level `pseq_chip_2k`. Its ID reads
  0x5053324B and REVISION 0x00000401, so that board software tells the dies apart before it loads
  anything (*Vostok-PSEQ Interface*, section Differences between the dies).

<img src="doc/images/pseq_chip_routed.png" width="400" alt="standard die after routing"> <img src="doc/images/pseq_chip_2k_routed.png" width="400" alt="2K die after routing">

*Routed layouts of the standard die (3,241 um square, left) and the 2K die (3,933 um square,
right), drawn by `make layout` and `make DIE=2k layout` with `flow/picture.tcl` in run
release-41b at commit 049dded, and scaled to 640 pixels.*

The specification is in [doc/specification.rst](doc/specification.rst), the pins and registers
in [doc/interface.rst](doc/interface.rst), the board's view of both dies and the hand-off views
in [doc/integration.rst](doc/integration.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the release notes in
[doc/release_notes.rst](doc/release_notes.rst). Run records are in [runs/](runs/).

## Release 4.1

Release 4.1 mends six faults that both dies shared: a write lost when `spi_sclk` runs between
frames, a write frame lost across a chip reset release, a stream that stalled behind a channel
waiting at the end of its chain, a BIST_CONTROL write taken during BIST, UNDERRUN_COUNT cleared
by CLEAR_STATUS and FAIL_LOG_FULL set by the 512th entry (*Vostok-PSEQ Design Review*, section
Release 4.1). Both dies were laid out again from the mended RTL, and the compare-to-`pass_fail`
figure is now taken pin to pin. After detailed routing, the flow's spare-reach stage
(`flow/spare_reach.tcl`) moves any logic cell that lies beyond the spares' reach and routes its
nets again. On the 2K die it moves one inverter 29 um, and on the standard die nothing (run
[reach-41](runs/reach-41.rst)).

From a clean checkout of commit 049dded with an empty `build`, `make signoff
SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS at `pseq_chip_2k`, `pseq_chip` and `pseq_chip_125`,
30 checks passed at each, and each die's own checks passed 12 of 12, after 119 minutes (run
[release-41b](runs/release-41b.rst)). Both dies are signed off: the standard die at both grades,
the 2K die at 100 MHz. Both netlists and the standard die's routed DEF are those of the figure
runs (run [signoff-41](runs/signoff-41.rst)), byte for byte, and the 2K die's routed DEF differs
from theirs by the one moved inverter and its two nets. Later commits change documents and run
records only.
The figures below are the release run's. The slack, power and bench figures are the sign-off
command's own, the IR and current-density figures come from the project's reports on its ir
solutions (`make reports`), and the own checks are those of `scripts/own_signoff.sh`.

| Target | Required | `pseq_chip`, standard die, 100 MHz | `pseq_chip_125`, standard die, 125 MHz | `pseq_chip_2k`, 2K die, 100 MHz |
|---|---|---|---|---|
| Sign-off verdict (run release-41b, commit 049dded) | SIGNOFF PASS with the release bars, nothing pending | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |
| Setup slack at the slow corner (1.08 V, 125 C, 5% OCV, 300 ps uncertainty) | at least +0.174 ns in `func` and `bist` at 100 MHz; at 125 MHz no failing path, status pins within 5.1 ns of the `clk` pin's edge | +0.991 ns | +0.231 ns, the status pins inside it | +0.519 ns |
| Hold slack at the fast corner (50 ps uncertainty) | at least +0.045 ns in every mode | +0.096 ns | +0.096 ns | +0.112 ns |
| Core power at the sustained workload | at most 11.0 mW at 100 MHz and 13.75 mW at 125 MHz on the standard die; none on the 2K die | 10.53 mW (run power-41) | 12.80 mW | 10.74 mW |
| Core cycles per vector, underruns, capture gap | 2.0, 0, 0 vectors | 2.0, 0, 0 | 2.0, 0, 0 | 2.0, 0, 0 |
| Compare pin to `pass_fail` pin | at most 5 core cycles | 4.54 cycles | 4.42 cycles | 4.54 cycles |
| Die area, utilization | at most 10,504,081 um2 (standard) and 15,600,000 um2 (2K), 52% of the core less the keep-out | 10,504,081 um2, 51.4% | the same layout | 15,468,489 um2, 51.6% |
| Static IR drop at 1.25 times the peak power (workload and BIST run) | at most 2% of each rail | 0.173%, 0.260% | 0.214%, 0.307% | 0.121%, 0.379% |
| DC current density at 1.25 times the peak power (workload and BIST run) | under 70% of the LEF limit | 17.9%, 19.0% | 22.2%, 21.2% | 19.6%, 54.3% |
| DRC with density, LVS | clean | 0 markers, LVS match | 0 markers, LVS match | 0 markers, LVS match |
| The kit's extra rule decks | clean in a recorded run | not run on this layout | the same layout | not run on this layout |
| Own checks on the layout | every check passes | 12 of 12 | the same run | 12 of 12 |
| Mutants | at least 85% of all, 70% of control logic | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| CI (`make ci`) | every check passes within 20 minutes | 13 passed, 0 failed in 10 minutes (commit 3e7d606) | the same run | the same run |

The compare-to-`pass_fail` figure is the testbench's, from the earliest legal change of a compare
pin to the `clk` edge at which the `pass_fail` flop changes, plus the status pin's latest change
after that edge as the Interface's Timing table bounds it (7.4 ns at 100 MHz, 5.4 ns at 125 MHz),
which sign-off's timing of the routed layout holds. Sign-off's goal takes that figure.

The own checks hold each die's floorplan with its committed die, pad cells, pad order and pad
positions (release 2.2's for the standard die, `scripts/pads_2k.txt` for the 2K die), TopMetal2
spacing, the current density of each level's workload and BIST run, scan shift through all 16
chains at both corners, BIST of all ten macros at both corners with planted faults (8 and 10 ns on
the standard die, 10 ns on the 2K die, with a stuck cell in the upper quarter of the vector SRAM),
the vector pins' windows against the `clk` pin's edges, the four-state reset check and the
spare-cell report (REVISION 0x0301 and 0x0401 read from the ties, every spare free). The faults'
cases before and after the mends are in run [faults-41](runs/faults-41.rst), and the clock-tree
change that brought the standard die's workload power under its target in run
[power-41](runs/power-41.rst).

## Earlier releases

Each earlier release is rebuilt and signed off from its own commit, in a clean clone with an
empty build folder, by `git checkout COMMIT && make signoff` with that release's commit below.
`SIGNOFF_FLAGS=--release` adds the release bars, as in each release run.

### Release 4.0

Release 4.0 added the 2K die beside release 3.0's unchanged standard die. Its release run
(release-40, commit 3ba8469, 130 minutes) ended in SIGNOFF PASS at `pseq_chip_2k`, `pseq_chip` and
`pseq_chip_125` with the release bars: on the 2K die setup +0.469 ns, hold +0.112 ns, core power
10.76 mW, IR drop 0.125% and 0.380%, current density 13.2% and 57.1% of the limit, mutants 27 of
30 and 19 of 20, DRC and LVS clean, and the kit's extra rule decks clean in run signoff-40 (runs
[signoff-40](runs/signoff-40.rst), [release-40](runs/release-40.rst)). It is rebuilt by `git
checkout 3ba8469 && make signoff`.

### Release 3.0

Release 3.0 was one die, laid out afresh from the RTL, for two speed grades, with release 2.2's
package, pads and die and REVISION 0x00000300. Its release run (release-30, commit de0bc64, 74
minutes) ended in SIGNOFF PASS at `pseq_chip` and `pseq_chip_125` with the release bars: setup
+1.215 ns at 100 MHz and +0.215 ns at 125 MHz, hold +0.106 ns, core power 10.33 and 12.55 mW,
mutants 27 of 30 and 19 of 20, DRC and LVS clean (runs [signoff-30](runs/signoff-30.rst),
[record30](runs/record30.rst), [release-30](runs/release-30.rst)). It is rebuilt by `git checkout
de0bc64 && make signoff`.

### Release 2.2

Release 2.2 added RUN_OPTIONS bit 1, HOLD_FAIL, which keeps `pass_fail` high from the first
failing compare of a run until the next START, a write of HOLD_FAIL = 0 or a chip reset. It was
made on release 2.1's routed database by metal and vias alone, with 15 spare cells and only the
masks of Metal2 to Metal4 and Via1 to Via3 changed, and REVISION read 0x00000202. Its release run
(release-22, commit c29dcaf, 65 minutes) ended in SIGNOFF PASS at `pseq_chip_eco2` with the
release bars: setup +0.466 ns, hold +0.117 ns, core power 10.73 mW, mutants 26 of 30 and 19 of
20, DRC and LVS clean (runs [eco-2](runs/eco-2.rst), [release-22](runs/release-22.rst)). It is
rebuilt by `git checkout 95b26ce && make signoff`, which rebuilds release 2.1's routed database,
checks it against release-21's DEF and makes the change on it. `make eco-route` at that commit
gave both routed DEFs byte for byte again (run [rebuild-22](runs/rebuild-22.rst)).

### Release 2.1

Release 2.1 put 437 spare cells in 23 clusters and a REVISION register (0x00000201) into release
2.0's chip, laid out afresh on the same outline and pins. Its release run (release-21, commit
0c3bc48, 53 minutes) ended in SIGNOFF PASS with the release bars: setup +0.466 ns, hold
+0.117 ns, core power 10.72 mW at the sustained workload and 35.06 mW in the BIST run, every
logic cell within 586 um of a spare of each kind, mutants 27 of 30 and 19 of 20, DRC and LVS
clean (runs [spare-3](runs/spare-3.rst), [release-21](runs/release-21.rst)). It is rebuilt by
`git checkout 0c3bc48 && make signoff`.

### Release 2.0

Release 2.0 put 6,160 of the 7,180 flip-flops behind 258 register clock gates, with release
1.1's function, pins and outline. Its release run (release-2, commit 1cbbf1a, 51 minutes) ended
in SIGNOFF PASS with the release bars: core power 10.67 mW at the sustained workload against
release 1.1's 34.0 mW, setup +0.224 ns, hold +0.095 ns, mutants 26 of 30 and 19 of 20, DRC and
LVS clean (runs [gating-2](runs/gating-2.rst), [release-2](runs/release-2.rst)). It is rebuilt
by `git checkout 1cbbf1a && make signoff`.

### Release 1.1

Release 1.1 added the stop on the first failing compare (RUN_OPTIONS.STOP_ON_FAIL) as an ECO on
release 1.0's routed database, signed off at its own level `pseq_chip_eco1`. Its release run
(release-11, commit 776090a, 65 minutes) ended in SIGNOFF PASS at both levels: setup +0.350 ns,
hold +0.059 ns, workload power 62.2 mW (34.0 mW in the core), mutants 29 of 30 and 19 of 20, DRC
and LVS clean (runs [eco-1](runs/eco-1.rst), [release-11](runs/release-11.rst)). It is rebuilt
by `git checkout 776090a && make signoff`, which rebuilds release 1.0's layout as well and signs
off both levels.

### Release 1.0

Release 1.0 was the first release of `pseq_chip`: setup +0.353 ns, hold +0.059 ns, 51.7%
utilization, 30,676 logic cells, workload power 62.2 mW, IR drop 0.208% of VDD at 1.25 times
the workload's power, 0 DRC markers and LVS clean, mutants 29 of 30 and 19 of 20. Its release
run (release-1, commit 5b5f5de, 54 minutes) ended in SIGNOFF PASS with the release bars, and
signoff-4 (commit d2a6a2f, the same layout) passed the kit's extra rule decks (runs
[release-1](runs/release-1.rst), [signoff-4](runs/signoff-4.rst)). It is rebuilt by
`git checkout 5b5f5de && make signoff`.

## Building

The flow needs the IHP SG13G2 kit (`PDK_ROOT`), the platform files of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, KLayout and Python 3, plus the team's synthesis, layout, simulation and
equivalence tools, which [tools/README.rst](tools/README.rst) lists with their versions and the
step each one runs. Sign-off is the installed `signoff` command, configured for the three levels
in [signoff/pseq_chip.toml](signoff/pseq_chip.toml) (standard die, 100 MHz, the requirements'
limits), [signoff/pseq_chip_125.toml](signoff/pseq_chip_125.toml) (standard die, 125 MHz) and
[signoff/pseq_chip_2k.toml](signoff/pseq_chip_2k.toml) (2K die, 100 MHz), which share
`signoff/pseq_chip_common.toml`. Only its SIGNOFF PASS is a sign-off.

`DIE` picks the die of every target: `standard` (the default, design file `design.json`, build
folder `build`) or `2k` (`design_2k.json`, `build/2k`). The design file's defines set the buffer
depth, ID and REVISION, and `flow/die_2k.tcl` gives the 2K die's macros, outline, pads and spare
clusters over the standard die's settings in `flow/settings.tcl`. The standard die is
implemented at 125 MHz (`SPEED_GRADE=125`), the 2K die at 100 MHz. The constraints take their
periods and crossing bounds from `SPEED_GRADE`, and each level sets it in its modes.

    make all            # synthesis to detailed placement, and the floorplan check
    make layout         # clock tree, routing, fill, seal ring, GDS, density deck, route
                        # report and routed picture
    make handoff        # GDS, netlists, LEF, Liberty, SPEF and SDF at both corners, the SDC of
                        # each mode at each of the die's grades (pseq_chip.MODE.GRADE.sdc), the
                        # process monitor's views, each read back and checked (build/handoff)
    make signoff        # from a clean checkout: both dies' layouts and hand-off views, the
                        # sign-off command's whole run of the three levels two at a time
                        # (build/signoff/LEVEL, build/2k/signoff/pseq_chip_2k), each die's own
                        # checks (scripts/own_signoff.sh) and reports, and a table of the steps'
                        # verdicts and times (SIGNOFF_FLAGS=--release for the release bars,
                        # --record to renew runs/signoff.csv)
    make own-signoff    # the own checks alone, on a layout and sign-off runs already built
    make reports        # IR drop and current density of each level's workload and BIST run,
                        # port registers' clock arrival, each clock gate's duty, the spare-cell
                        # report and the classes of the BIST simulations' timing-check violations
    make die-paths      # each macro's read and inputs, every channel's flags into the parallel
                        # sequencer and the compare pins' way to pass_fail, on sign-off's
                        # parasitics
    make pin-frame      # the vector pins' windows against the clk pin's edges at each grade,
                        # on sign-off's parasitics at both corners
    make scan-sims      # scan shift through every chain on the final netlist at both corners
    make bist-sims      # BIST of the ten macros with planted faults on the final netlist at
                        # both corners (8 and 10 ns on the standard die, 10 ns on the 2K die),
                        # and the testbench's BIST test
    make netlist-sims   # both of the above and the key lines of every run
    make spare-report   # spare and revision cells of the routed layout: places, ties, unit
                        # budgets and distances
    make pad-figures    # the 2K die's committed pad figures from its routed layout (DIE=2k)
    make sram-standin   # the testbench's stand-in of the 2048x64 SRAM against the kit's model
    make gating-equiv   # each gated unit proved equal to release 1.1's RTL, register by
                        # register from reset
    make mutant-proofs  # the four surviving mutants proved equal to the RTL at their unit's
                        # pins on both dies, and the ready flags' sampling that two rest on
    make orders         # unit test of the two stop-on-fail orders that SPI cannot place
    make spare-distance # the delay of an ECO wire behind the weakest spare and behind buf_4
    make pinout         # the Integration Notes' pinout table of the die from its layout

Every stage keeps its database and DEF under the die's build folder, `<stage>/`, and reruns only
when the content of its inputs changes. The flow runs at 8 threads (`THREADS`), which the stages'
input hashes include, so a run repeats exactly. Each level's sign-off results land in its die's
`signoff/LEVEL` with its log beside it, and the BIST run's power and ir in `signoff/LEVEL_bist`.
The reports land in the die's `reports/LEVEL/`: `ir.rpt` with a drop map of each rail and
`current_density.rpt` for the sustained workload, the same under `bist/` for the BIST run, and
`pin_frame_slow.rpt` and `pin_frame_fast.rpt`. The reports that do not depend on the level
(`clock_arrival_func_slow.rpt`, `gate_duty.rpt`, `spare_cells.rpt`, `bist_violations.rpt`,
`netlist_sims.log`, `die_paths_*.rpt`) are in the die's `reports/`. In the release run, `make
signoff` from a clean checkout took 119 minutes on 8 threads, with four sign-off jobs a level.

## Test

CI runs this command from a clean checkout:

    make ci

It runs three lanes side by side, five threads each, and prints each step's verdict and time:

* the testbench through the sign-off command at the level `pseq_chip` (10 ns) with `lock`,
  `design`, `bench`, `coverage` and `mutants`;
* the testbench at the levels `pseq_chip_125` (8 ns) and `pseq_chip_2k` (10 ns, depth 2,048) with
  `lock`, `design` and `bench`, since the same RTL would draw the same mutants;
* for each die, the flow through placement with the floorplan check, a check that the placement
  is legal and the core supplies whole, an equivalence proof of the netlist after global
  placement against the die's RTL (scan and test pins held low, glitches and crossings
  unchecked), and the sign-off command's early checks of the constraints in every mode at each
  of its levels on the placed design; then the 2K die's floorplan check on its bad inputs, the
  proof of every gated unit against release 1.1's RTL, the unit test of the two stop-on-fail
  orders, the unit test of the SPI side with a late synchronizer, a running `spi_sclk` and frames
  across a reset release, the SRAM stand-in against the
  kit's model, the proofs of the four surviving mutants on both dies, the four-state reset check,
  and the project's own checks on their bad inputs.

It ends with a table of the steps' times and a line `N passed, M failed`. On commit 3e7d606 it
passed 13 of 13 steps in 10 minutes (577 s), the longest lane being the standard level's bench
with coverage and mutants.

The project's own checks are the floorplan check, the TopMetal2 spacing check, the current
density check and IR report, the hand-off check, the scan shift and BIST simulations on the
final netlist, the pin-frame check, the four-state reset check and the spare-cell report, run on
each die. CI shows the floorplan check failing on a bad floorplan and on each die's placed layout
with pad 13 (`ld_clk`) moved 10 um, the current density, IR report, TopMetal2 spacing, hand-off
and spare-cell checks failing on the bad inputs under `tests/cases`, the gating proof failing on
three mutants of the gating logic, the orders test failing on a faulty register block, the SPI
side's test failing on four faulty copies, the SRAM stand-in test failing on five faulty copies
and each mutant proof failing without its hold. `make scan-sims-fails`, `make bist-sims-fails`
and `make pin-frame-fails` show the two benches and the pin-frame check rejecting their bad
inputs on the final layout, as part of the own checks. The constraints set no clock-path slew
limit, so no clock-slew script is needed.

## Not checked

* The path inside the pad cells and bond pads, the bond wires and the package, in the IR and
  current-density reports.
* Equivalence with `scan_en` or `test_mode` at 1. Scan is checked by the shift simulation of the
  16 chains on each die's final netlist.
* Glitch power, since the workload's activity comes from a run without cell delays.
* Timing of the process monitor at the fast corner, which has a slow-corner view only.
* The gating proof compares the collars' BIST registers with BIST idle only, and relaxes the
  equivalence checker's crossing and control rules for the SPI unit and the load port.
* The release bars leave out the kit's extra rule decks, and they were not run on release 4.1's
  layouts. Release 3.0's standard die passed them in run record30 and release 4.0's 2K die in run
  signoff-40.
* The late resolution of the SPI synchronizer cannot be placed by the testbench, whose
  synchronizers resolve at the first edge. So the testbench's cases of a running `spi_sclk` and of
  frames across a reset release reach only part of the windows of findings B1 and B2. The unit
  test `make spi-late` covers both resolutions over every phase of a running `spi_sclk` and frame
  ends 1 to 200 cycles after a reset release (run faults-41).
* Nothing checks that `spi_cs_n` is high at least once after power-up before the first chip reset
  ends. The Interface requires it, because the SPI frame logic has no other reset.
* The proofs of the four surviving mutants (runs proofs-1, signoff-30 and bench-40) take one unit
  at a time with its macro as a box and its clock gates as enables, so glitches are unchecked,
  and that the channels' ready flags reach only the parallel sequencer is read from `pseq_core`.
  The test that catches release 2.0's mutant 9 stops `ld_clk`, which the interface does not
  allow.
* The testbench's twelve runs take 68 s at `pseq_chip`, 86 s at `pseq_chip_125` and 105 s at
  `pseq_chip_2k` against the 40 s guideline (run release-41b). The 2K level's `chains` run cannot
  be shorter, since it keeps the compare pointer a whole 41,504-bit pad ahead of the drive
  pointer. Their time moves with the machine's load.
* Sign-off simulates the 2K die's 2048x64 macro with the testbench's stand-in, which can hold one
  bit stuck in one BIST run, because a fault above word 1,023 has no means in the chip.
  `make sram-standin` holds it equal to the kit's model over six cases of random traffic on both
  ports (run standin-40). Not compared: a change of `A_BIST_EN` while one clock is high, the
  kit's timing view, and inputs at X or Z. Gate-level runs on the final netlist with delays use
  the kit's model.
* A pending credit count of 256 blocks, a whole 2K ring released while no credit frame leaves, is
  not reached by the testbench, whose longest wait holds 33.
* The model's own check (`model/pseq_model_check.sv`) has no make target and was run by hand at
  both depths (run bench-40).
* The 2K die's spare clusters bring every logic cell within 750 um of a spare of each kind, not
  the standard die's 650 um, since no placement of 23 clusters covers its core within 650 um (run
  floorplan-2k). A change beyond 650 um drives its wire from the cluster's buf_4. On release
  4.1's 2K layout the worst cell lies 731.3 um from its nearest a21oi_2, after the spare-reach
  stage moved it in from 760.6 um (run reach-41).
* Sign-off holds the port registers in `shift` within 1.5 ns of their clock's mean arrival. On
  the standard die the window's worst register is an SPI flip-flop behind the frame gate, which
  meets it by 0.047 ns (1.453 ns), and on the 2K die a vector flop, by 0.055 ns (1.445 ns, run
  signoff-41). At 125 MHz the vector clock's port registers lie within 0.491 ns of their mean
  against 0.5 ns.
* The standard die's core power goals are met by 0.47 mW at 100 MHz and 0.95 mW at 125 MHz (run
  signoff-41). The core clock tree's power moved by 0.4 to 0.7 mW between layouts of nearly the
  same design (runs spare-3 and power-41), and the first layout of release 4.1's RTL missed the
  100 MHz goal by 0.04 mW before the gated trees' leaves were set to drive 8. The 2K die's core
  power has no goal.
* The BIST netlist simulations report timing-check violations at the slow corner (255 and 347 on the standard die at 8 and 10 ns, 120 on the 2K die at 10 ns, where the fast corner also gave one, all classed by `make reports`, run
  release-41b) and none at the fast. `make reports` classes them, and none is
  open. The report reads no waves, so violations whose D and SCD limits are equal stay unresolved
  there.
* The SRAMs' read path from `A_BIST_CLK` has no arc in the kit's Liberty. The hand-off SDF gives
  it the delays of the `A_CLK` arc, so the netlist simulations time BIST reads with values that
  the kit does not characterize. At the slow corner the rise and fall windows of most address,
  data and mask bits of every SRAM do not overlap, and the simulator checks them with the
  negative limits set to 0, a wider window than the Liberty's (run sdf-40).
* The synchronizers' MTBF was not computed, because the kit's Liberty gives no resolution
  constant.
* The SRAM macros' Liberty gives no minimum cycle time, so nothing checks that 8 ns is a legal
  cycle for the 1024x64 macro, or 10 ns for the 2048x64 macro with its 9.05 ns access, at the slow
  corner. BIST on the final netlist at those periods is the only evidence.
* The side-by-side comparison of release 1.1's and release 2.0's RTL in the testbench was run
  once in review, not as a project check.
