# Vostok-PSEQ

Vostok-PSEQ is a scan pattern sequencer for the pin-electronics board of a digital tester, in
IHP SG13G2. Eight scan channels each play a serial pattern stream from their own 1024x64 SRAM
ring buffer onto a drive pin and compare a response pin, a parallel sequencer drives and
compares eight more pins and inserts the capture vector when every chain has ended, and a board
FPGA refills the buffers through a 16-bit load port with credit return. The core runs at twice
the vector rate. The chip is one flat level with 81 pads, ten SRAM macros, 23 clusters of spare
cells and a REVISION register made of tie cells.

Release 3.0 is one die, laid out afresh from the RTL, for two speed grades. At 100 MHz (50
million vectors per second) a board sees release 2.2 cycle for cycle, and at 125 MHz (62.5
million vectors per second) the same cycle counts hold. Release 2.2's HOLD_FAIL option is now
ordinary logic, every spare cell is free again, and REVISION reads 0x00000300. Package, pad
cells, pad order, pad positions and the 3,241 um square die are release 2.2's, so the part drops
into a release 2.x board. The one routed layout is signed off twice, at the level `pseq_chip`
against the requirements' limits at 100 MHz and at the level `pseq_chip_125` against the 125 MHz
grade's limits.

<img src="doc/images/pseq_chip_routed.png" width="480" alt="pseq_chip after routing">

*Routed layout of release 3.0 on the 3,241 um square die (run release-30, commit de0bc64), drawn by
`make layout` with `flow/picture.tcl` and scaled to 640 pixels.*

The specification is in [doc/specification.rst](doc/specification.rst), the pins and registers
in [doc/interface.rst](doc/interface.rst), the board's view and the hand-off views in
[doc/integration.rst](doc/integration.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the release notes in
[doc/release_notes.rst](doc/release_notes.rst). Run records are in [runs/](runs/).

## Release 3.0

From a clean checkout of commit de0bc64 with an empty `build`, `make signoff
SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS at `pseq_chip` and SIGNOFF PASS at `pseq_chip_125`
with nothing pending, every own check passing and the reports written, exit 0 after 74 minutes
(run [release-30](runs/release-30.rst)). Later commits change documents, run records and CI's
mutant proofs only. The RTL has been frozen since commit d56cc47, at the first full pass at
125 MHz (run [signoff-30](runs/signoff-30.rst)). The figures below are that run's, unless a run is named. The
slack, power and bench figures are the sign-off command's own, the IR and current-density
figures come from the project's reports on its ir solutions (`make reports`), and the own checks
are those of `scripts/own_signoff.sh`.

| Target | Required, 100 MHz | Measured, `pseq_chip` (run release-30, commit de0bc64) | Required, 125 MHz | Measured, `pseq_chip_125` (run release-30, commit de0bc64) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS with the release bars, nothing pending | SIGNOFF PASS, 30 passed | SIGNOFF PASS with the release bars, nothing pending | SIGNOFF PASS, 30 passed |
| Setup slack at the slow corner (1.08 V, 125 C, 5% OCV, 300 ps uncertainty) | at least +0.174 ns in `func` and `bist` | +1.215 ns | no failing path in any mode, `pass_fail` and `busy` at their pins within 5.1 ns of the `clk` pin's edge | +0.215 ns, status pins at 4.72 ns (+0.38 ns) |
| Hold slack at the fast corner (50 ps uncertainty) | at least +0.045 ns in every mode | +0.106 ns | at least +0.045 ns in every mode | +0.106 ns |
| Core power at the sustained workload | at most 11.0 mW | 10.33 mW | at most 13.75 mW | 12.55 mW |
| Core cycles per vector | 2.0 | 2.0 | 2.0 | 2.0 |
| Underruns | 0 | 0 | 0 | 0 |
| Capture gap, chain end to capture | 0 vectors | 0 | 0 vectors | 0 |
| Compare to `pass_fail` | at most 5 core cycles | 3.80 cycles | at most 5 core cycles | 3.75 cycles |
| Static IR drop at 1.25 times the grade's peak power (workload and BIST run) | at most 2% of each rail | workload 0.097%, BIST run 0.206% | at most 2% of each rail | workload 0.120%, BIST run 0.235% |
| DC current density at 1.25 times the grade's peak power (workload and BIST run) | under 70% of the LEF limit | 19.5% of the bar worst (a Metal1 rail, BIST run) | under 70% of the LEF limit | 21.8% of the bar worst (a Metal1 rail, BIST run) |
| DRC with density, LVS | clean | 0 markers, LVS match | clean | 0 markers, LVS match |
| The kit's extra rule decks | clean in a recorded run of release 3.0's layout | 0 markers (run [record30](runs/record30.rst), level `pseq_chip_125`) | the same layout | the same run |
| Own checks on the layout | every check passes | 12 of 12 passed | the same checks, one run for both grades | the same run |
| Mutants | at least 85% of all, 70% of control logic | 27 of 30, 19 of 20 | at least 85% of all, 70% of control logic | 27 of 30, 19 of 20 |
| CI (`make ci`) | every check passes within 20 minutes | 6 passed, 0 failed in 13 minutes (commit f873df1) | both levels' checks in the same run | the same run |

The own checks hold the floorplan with release 2.2's die, pad cells, pad order and pad positions,
TopMetal2 spacing, the current density of both grades' workload and BIST runs, scan shift through
all 16 chains at both corners, BIST of all ten macros at both corners with `clk` at 8 and 10 ns,
the vector pins' windows against the `clk` pin's edges at both grades, the four-state reset check
and the spare-cell report (REVISION 0x0300 read from the ties, every spare free). The 8 ns paths
that the trial on release 2.1's layout found failing, and their state on release 3.0's layout,
are given in runs [trial-8ns](runs/trial-8ns.rst), [grade-1](runs/grade-1.rst) and
[branches-1](runs/branches-1.rst).

## Earlier releases

Each earlier release is rebuilt and signed off from its own commit, in a clean clone with an
empty build folder, by `git checkout COMMIT && make signoff` with that release's commit below.
`SIGNOFF_FLAGS=--release` adds the release bars, as in each release run.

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
step each one runs. Sign-off is the installed `signoff` command, configured for the two levels
in [signoff/pseq_chip.toml](signoff/pseq_chip.toml) (100 MHz, the requirements' limits) and
[signoff/pseq_chip_125.toml](signoff/pseq_chip_125.toml) (125 MHz), which share
`signoff/pseq_chip_common.toml`. Only its SIGNOFF PASS is a sign-off.

The layout is implemented at 125 MHz (`SPEED_GRADE=125`, the default). The constraints take
their periods and crossing bounds from `SPEED_GRADE`, and each level sets it in its modes, so
that each level times its own grade on the same layout.

    make all            # synthesis to detailed placement, and the floorplan check
    make layout         # clock tree, routing, fill, seal ring, GDS, density deck, route
                        # report and routed picture
    make handoff        # GDS, netlists, LEF, Liberty, SPEF and SDF at both corners, the SDC of
                        # each mode at both grades (pseq_chip.MODE.GRADE.sdc), the process
                        # monitor's views, each read back and checked (build/handoff)
    make signoff        # from a clean checkout: the layout, the hand-off views, the sign-off
                        # command's whole run of both levels side by side (build/signoff/LEVEL),
                        # the project's own checks (scripts/own_signoff.sh) and the reports
                        # (SIGNOFF_FLAGS=--release for the release bars, --record to renew
                        # runs/signoff.csv)
    make own-signoff    # the own checks alone, on a layout and sign-off runs already built
    make reports        # IR drop and current density of each grade's workload and BIST run,
                        # port registers' clock arrival, each clock gate's duty, the spare-cell
                        # report and the classes of the BIST simulations' timing-check violations
    make pin-frame      # the vector pins' windows against the clk pin's edges at both grades,
                        # on sign-off's parasitics at both corners
    make scan-sims      # scan shift through every chain on the final netlist at both corners
    make bist-sims      # BIST of the ten macros with planted faults on the final netlist at
                        # both corners with clk at 8 and 10 ns, and the testbench's BIST test
    make netlist-sims   # both of the above and the key lines of every run
    make spare-report   # spare and revision cells of the routed layout: places, ties, unit
                        # budgets and distances
    make gating-equiv   # each gated unit proved equal to release 1.1's RTL, register by
                        # register from reset
    make mutant-proofs  # release 2.1's four surviving mutants proved equal to the RTL at their
                        # unit's pins, and the ready flags' sampling that two of them rest on
    make orders         # unit test of the two stop-on-fail orders that SPI cannot place
    make spare-distance # the delay of an unbuffered ECO wire behind the weakest spare
    make pinout         # the Integration Notes' pinout table from the routed layout

Every stage keeps its database and DEF under `build/<stage>/` and reruns only when the content of
its inputs changes. The flow runs at 8 threads (`THREADS`), which the stages' input hashes
include, so a run repeats exactly. Each level's sign-off results land in `build/signoff/LEVEL`
with its log beside it, and the BIST run's power and ir at each grade in
`build/signoff/LEVEL_bist`. The reports land in `build/reports/LEVEL/`: `ir.rpt` with a drop map
of each rail and `current_density.rpt` for the sustained workload, the same under `bist/` for
the BIST run, and `pin_frame_slow.rpt` and `pin_frame_fast.rpt`. The reports that do not depend
on the grade (`clock_arrival_func_slow.rpt`, `gate_duty.rpt` from the 125 MHz workload,
`spare_cells.rpt`, `bist_violations.rpt`, `netlist_sims.log`) are in `build/reports/`. In the
release run, `make signoff` from a clean checkout took 74 minutes on 8 threads, with four sign-off jobs a level.

## Test

CI runs this command from a clean checkout:

    make ci

It runs the testbench through the sign-off command at both grades' periods, at the level
`pseq_chip` (10 ns) with `lock`, `design`, `bench`, `coverage` and `mutants`, and at the level
`pseq_chip_125` (8 ns) with `lock`, `design` and `bench`. Coverage and mutants run at 100 MHz
only, since the 125 MHz level would draw the same mutants. It then runs the flow through
placement with the floorplan check, a check that the placement is legal and the core supplies
whole, an equivalence proof of the netlist after global placement against the RTL (scan and test
pins held low, glitches and crossings unchecked), and the sign-off command's early checks of the
constraints in every mode at both levels on the placed design. Last it runs the proof of every
gated unit against release 1.1's RTL, the unit test of the two stop-on-fail orders, the unit
test of the SPI side with a late synchronizer, the proofs of the four surviving mutants, the
four-state reset check, and the project's own checks on their bad inputs. It ends with a line `N passed, M failed`.

The project's own checks are the floorplan check, the TopMetal2 spacing check, the current
density check and IR report, the hand-off check, the scan shift and BIST simulations on the
final netlist, the pin-frame check, the four-state reset check and the spare-cell report. CI
shows the floorplan check failing on a bad floorplan and on the placed layout with pad 13
(`ld_clk`) moved 10 um, the current density, IR report, TopMetal2 spacing, hand-off and
spare-cell checks failing on the bad inputs under `tests/cases`, the gating proof failing on
three mutants of the gating logic, the orders test failing on a faulty register block, the SPI
side's test failing on four faulty copies and each mutant proof failing without its hold. `make scan-sims-fails`, `make bist-sims-fails` and
`make pin-frame-fails` show the two benches and the pin-frame check rejecting their bad inputs
on the final layout, as part of the own checks. The constraints set no clock-path slew limit, so
no clock-slew script is needed.

## Not checked

* The path inside the pad cells and bond pads, the bond wires and the package, in the IR and
  current-density reports.
* Equivalence with `scan_en` or `test_mode` at 1. Scan is checked by the shift simulation of the
  16 chains on the final netlist.
* Glitch power, since the workload's activity comes from a run without cell delays.
* Timing of the process monitor at the fast corner, which has a slow-corner view only.
* The gating proof compares the collars' BIST registers with BIST idle only, and relaxes the
  equivalence checker's crossing and control rules for the SPI unit and the load port.
* The release bars leave out the kit's extra rule decks. Release 3.0's layout passed them in run
  record30, at the level `pseq_chip_125`; the `pseq_chip` run of that figure run was repeated
  without `drc` after the machine ran out of memory (run record30).
* The late resolution of the SPI synchronizer cannot be placed by the testbench, whose
  synchronizers resolve at the first edge. It is covered outside the bench, by the unit test that
  *Vostok-PSEQ Design Review*, section Release 3.0, names for finding S4.
* The proofs of the four surviving mutants (runs proofs-1 and signoff-30) take one unit at a time with
  its macro as a box and its clock gates as enables, so glitches are unchecked, and that the
  channels' ready flags reach only the parallel sequencer is read from `pseq_core`. The test that
  catches release 2.0's mutant 9 stops `ld_clk`, which the interface does not allow.
* The testbench's twelve runs take 60 s at 10 ns and 74 s at 8 ns (run bench-30), against the
  40 s guideline. Their time moves with the machine's load.
* Sign-off holds the port registers in `shift` within 1.5 ns of their clock's mean arrival. The
  `ld_clk` flops behind the test clock mux lie 0.61 ns before the mean at the slow corner on the
  flow's extraction (run grade-2), where release 2.2's met it by 0.037 ns and route-5's layout
  put them 0.10 ns outside (run branches-1). The window's worst register is a vector flop, which
  meets it by 0.12 ns (1.379 ns, run record30).
* The core power goals are met by 0.67 mW at 100 MHz and 1.20 mW at 125 MHz (run record30). The
  clock trees'
  power moved by up to 0.7 mW between layouts of the same design (run spare-3).
* The BIST netlist simulations report 318 (8 ns) and 439 (10 ns) timing-check violations at the
  slow corner and none at the fast (run record30). `make reports` classes them, and none is open.
  The report reads no waves, so violations whose D and SCD limits are equal stay unresolved
  there.
* The synchronizers' MTBF was not computed, because the kit's Liberty gives no resolution
  constant.
* The SRAM macros' Liberty gives no minimum cycle time, so nothing checks that 8 ns is a legal
  cycle for them at the slow corner. BIST at 8 ns on the final netlist is the only evidence.
* The side-by-side comparison of release 1.1's and release 2.0's RTL in the testbench was run
  once in review, not as a project check.
