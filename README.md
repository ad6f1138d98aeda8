# Vostok-PSEQ

Vostok-PSEQ is a scan pattern sequencer for the pin-electronics board of a digital tester, in
IHP SG13G2. Eight scan channels each play a serial pattern stream from their own 1024x64 SRAM
ring buffer onto a drive pin and compare a response pin, a parallel sequencer drives and
compares eight more pins and inserts the capture vector when every chain has ended, and a board
FPGA refills the buffers through a 16-bit load port with credit return. The core runs at
100 MHz, twice the 50 MHz vector rate. The chip is one flat level, `pseq_chip`: 81 pads, ten
SRAM macros and about 22,000 cells, 31,000 before release 2.0's clock gating. Release 2.1 holds
437 spare cells for metal-only changes and a REVISION register, and release 2.2 is the first such
change: a HOLD_FAIL option made by metal and vias alone on release 2.1's routed database.

<img src="doc/images/pseq_chip_routed.png" width="320" alt="pseq_chip after routing">
<img src="doc/images/pseq_chip_change.png" width="320" alt="region of release 2.2's change">

*Left: routed layout of release 2.2, 3,241 um square die (run release-22, commit c29dcaf),
drawn by `make layout` with `flow/picture.tcl` and scaled to 640 pixels. Right: the change's
region, 520 by 380 um of the west column (560 to 1,080 um east, 1,100 to 1,480 um north): the
spares it uses in cyan, the wire it draws on Metal2 (red), Metal3 (green) and Metal4 (yellow),
and the kept wire of the changed nets in grey; no other wire is drawn (`make eco-picture`, the
same run).*

The specification is in [doc/specification.rst](doc/specification.rst), the pins and registers
in [doc/interface.rst](doc/interface.rst), the board's view and the hand-off views in
[doc/integration.rst](doc/integration.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the release notes in
[doc/release_notes.rst](doc/release_notes.rst). Run records are in [runs/](runs/).

## Release 2.2

Release 2.2 adds RUN_OPTIONS (0x12) bit 1, HOLD_FAIL: while it is 1, `pass_fail` rises at the
first failing compare of a run as before and stays high until the next START, until HOLD_FAIL is
written 0 or until a chip reset, so that a board monitor that samples the pin slowly cannot miss
a fail (*Vostok-PSEQ Interface*, section Hold fail). REVISION reads 0x00000202. The change is
made on release 2.1's routed database by metal and vias alone (*Vostok-PSEQ Specification*,
section Hold fail, a metal-only change): 15 spare cells of two clusters, two revision bits moved
to their neighbouring tie cells, 42 nets with new connections, no cell added, removed, moved or
resized, and only the masks of Metal2 to Metal4 and Via1 to Via3 changed. Release 2.1's RTL,
testbench, model, flow and settings stand unchanged. Make rebuilds release 2.1's routed database,
stops unless its DEF is release-21's byte for byte (`eco/hold_fail/base.sha256`), applies the
patches in `eco/hold_fail/` to a copy of the RTL, testbench and model, and applies the change
list `eco/hold_fail/changes.txt` to the routed database. The level `pseq_chip_eco2` is signed off
with release 2.1's limits and goals and a `[frozen]` table.

From a clean checkout of commit c29dcaf with an empty `build`, `make signoff
SIGNOFF_FLAGS=--release` rebuilt release 2.1's layout (its routed DEF release-21's byte for byte),
made the change and ended in SIGNOFF PASS at `pseq_chip_eco2` with the release bars and nothing
pending (run release-22, 65 minutes): 31 checks passed, `frozen` among them, the record check's
figures within 2% of `runs/signoff.csv`, every project check passed on the same layout, nine of
nine, and the reports, the change's path report and the mask comparison passed. Run eco-2 ran the
same layout's whole sign-off with the kit's extra rule decks (SIGNOFF PASS, 31 passed). The
figures below are release-22's, unless a run is named.

| Target | Required | Measured, release 2.2 | Run, commit |
|---|---|---|---|
| Every locked limit, and SIGNOFF PASS at `pseq_chip_eco2` | all checks, the frozen check among them | SIGNOFF PASS with the release bars, 31 passed; `frozen` 14 of 14 | release-22, c29dcaf |
| Setup slack at the slow corner (1.08 V, 125 C, 5% OCV, 300 ps uncertainty) | at least +0.174 ns (release 2.1's goal) | `func` and `bist` +0.466 ns (`busy` pin, as in release 2.1); goal passes | release-22, c29dcaf |
| Hold slack (50 ps uncertainty) | at least +0.045 ns | +0.117 ns at the fast corner, every mode; goal passes | release-22, c29dcaf |
| Core power at the sustained workload | at most 11.0 mW (release 2.1's goal) | 10.73 mW (10.72 mW in release 2.1); goal passes | release-22, c29dcaf |
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0; every filler, tap, tie and clock buffer in its place | sign-off `frozen`, release-22 |
| Nets rerouted | recorded | 45 (sign-off); 42 with new connections and 5 that the router moved out of their way, each listed with its reason | release-22, `make eco-wire` |
| Masks changed against release 2.1 | the fewest that route the change; TopMetal1, TopMetal2 and their vias unchanged | Metal2, Metal3, Metal4, Via1, Via2, Via3; Metal1, Metal5, Via4, the top layers and every base layer the same | `make eco-masks`, release-22 |
| New paths, on sign-off's parasitics | meet their checks | setup at least +2.20 ns (read data bit 1, +2.67 ns in the flow), hold at least +0.15 ns (the new flip-flops' scan inputs) | `make eco-paths`, release-22 |
| Spares of the change | within 650 um, at most 8 inputs on a tie, dont_touch off the used ones only | 15 cells of `spare_regs` and `spare_spi`, 39 steps; spare-cell report passes; the register unit one NOR2 short of its budget and one cell 723 um from a free flop, both named | own spare-cell report, release-22 |
| REVISION | reads 0x00000202 | 0x00000202 in the testbench, 0x0202 read from the layout's ties | release-22 bench and spare-cell report |
| Testbench with the change's patch | passes on the patched RTL and the final netlist, under 65 s | `bench` 17 of 17, `gatesim` 24 of 24; the new cases fail on release 2.1's RTL; the twelve runs took 67 s beside a CI run, 60 s alone against release 2.1's 59 s on the idle machine (missed under load) | release-22, c29dcaf |
| Compare to `pass_fail`, chain end to capture | at most 5 cycles, within one cycle | 3.8 core cycles, 0 vectors gap | release-22 bench |
| Mutants on the patched RTL | at least 85% of all, 70% of control logic | 26 of 30 (4 proved equivalent) and 19 of 20; the two survivors in the new cells proved (run proofs-2) | release-22, c29dcaf |
| Scan shift through all 16 chains, final netlist | both new flip-flops on chains, both corners | 16 of 16 at both corners; chains 9 and 11 at 450 flip-flops | own check, release-22 |
| BIST of all ten macros and four-state reset check | pass | BIST at both corners with the planted faults seen; reset check passes | own checks, release-22 |
| Static IR drop at 1.25 times peak power | at most 2% | BIST run VDD 0.226%, VSS 0.206%; workload 0.087% and 0.097% | own IR reports, release-22 |
| DC current density at 1.25 times peak power | under 70% of the LEF limit | worst Metal1 rail 24.5% (BIST run), every other class under 6% | own reports, release-22 |
| TopMetal2 spacing, floorplan | pass | pass; 51.8% utilization | own checks, release-22 |
| DRC with density, LVS | clean | 0 markers, LVS matches; with the kit's extra rule decks 0 markers in run eco-2 | release-22, c29dcaf; eco-2 |
| Equivalence of the changed netlist | `equiv` and `rtl` against the patched RTL; CI proves the same | both pass, in the release run and in CI | release-22, CI on c9bfe06 |
| Release 2.1's base | routed DEF byte for byte release-21's | sha256 d7655b64... in the release run; rebuilt the same from a clean clone of 0c3bc48 | release-22 |

The slack, power, bench and frozen figures are the sign-off command's own. The masks come from
`make eco-masks`, the spare-cell figures from `make spare-report`, the IR and current-density
figures from the project's reports on the sign-off command's ir solutions (`make reports`). The
run records [eco-taps-1](runs/eco-taps-1.rst), [eco-2](runs/eco-2.rst),
[proofs-1](runs/proofs-1.rst), [proofs-2](runs/proofs-2.rst) and
[release-22](runs/release-22.rst) give the way there.

## Release 2.1

Release 2.1 put 437 spare cells in 23 clusters and a REVISION register made of tie cells into
release 2.0's chip, laid out afresh on the same outline and pins (*Vostok-PSEQ Specification*,
section Spare cells and revision). Its release run (release-21, commit 0c3bc48, 53 minutes) ended
in SIGNOFF PASS with the release bars: setup +0.466 ns, hold +0.117 ns, core power 10.72 mW at
the sustained workload and 35.06 mW in the BIST run, every logic cell within 586 um of a spare of
each kind, mutants 27 of 30 and 19 of 20, DRC and LVS clean (runs [spare-1](runs/spare-1.rst) to
[spare-3](runs/spare-3.rst), [mutants-2](runs/mutants-2.rst), [release-21](runs/release-21.rst)).
It is rebuilt and signed off by `make signoff` from a clean checkout of commit 0c3bc48, and its
routed database is also the base that release 2.2's `make signoff` rebuilds and checks.

## Release 2.0

Release 2.0 put 6,160 of the 7,180 flip-flops behind 258 register clock gates, with release
1.1's function, pins and outline. Its release run (release-2, commit 1cbbf1a, 51 minutes) ended
in SIGNOFF PASS with the release bars: core power 10.67 mW at the sustained workload against
release 1.1's 34.0 mW, the BIST run 34.95 mW in the core, setup +0.224 ns, hold +0.095 ns,
mutants 26 of 30 and 19 of 20, DRC and LVS clean (runs [fold-1](runs/fold-1.rst),
[gating-1](runs/gating-1.rst), [gating-2](runs/gating-2.rst), [signoff-5](runs/signoff-5.rst),
[release-2](runs/release-2.rst)). It is rebuilt by `make signoff` from a clean checkout of
commit 1cbbf1a.

## Release 1.1

Release 1.1 added a stop on the first failing compare (RUN_OPTIONS.STOP_ON_FAIL, *Vostok-PSEQ
Interface*, section Stop on fail) as an ECO on release 1.0's routed database, signed off at a
level of its own, `pseq_chip_eco1`. Its release run (release-11, commit 776090a, 65 minutes)
ended in SIGNOFF PASS at both levels: setup +0.350 ns, hold +0.059 ns, workload power 62.2 mW
(34.0 mW in the core), mutants 29 of 30 and 19 of 20, DRC and LVS clean (runs
[eco-1](runs/eco-1.rst), [release-11](runs/release-11.rst)). The change is now folded into
`rtl/`, `tb/` and `model/`. Releases 1.0 and 1.1 are rebuilt and signed off by `make signoff`
(with `SIGNOFF_FLAGS=--release` for the release bars) from a clean checkout of commit 6880fa8,
alone, with nothing beside it, since that commit keeps release 1.1's bench as a patch and the
head's lock holds the folded bench.

## Release 1.0

Release 1.0 was the first release of `pseq_chip`. Its release run (release-1, commit 5b5f5de, 54
minutes) ended in SIGNOFF PASS with the release bars, and signoff-4 (commit d2a6a2f, the same
layout) recorded its figures with the kit's extra rule decks: setup +0.353 ns, hold +0.059 ns,
51.7% utilization on the fixed 3,241 um square die, 30,676 logic cells, workload power 62.2 mW,
IR drop 0.208% of VDD at 1.25 times the workload's power, 0 DRC markers and LVS clean, mutants
29 of 30 and 19 of 20 (runs [release-1](runs/release-1.rst), [signoff-4](runs/signoff-4.rst)).
It is rebuilt from a clean checkout of commit 6880fa8 as release 1.1 is, or of 5b5f5de alone.

## Building

The flow needs the IHP SG13G2 kit (`PDK_ROOT`), the platform files of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, KLayout and Python 3, plus the team's synthesis, layout, simulation and
equivalence tools, which [tools/README.rst](tools/README.rst) lists with their versions and the
step each one runs. Sign-off is the installed `signoff` command, which the project needs; it is
configured in [signoff/pseq_chip_eco2.toml](signoff/pseq_chip_eco2.toml) for release 2.2 and in
[signoff/pseq_chip.toml](signoff/pseq_chip.toml) for release 2.1's layout, both with the
specification's limits in `signoff/pseq_chip.limits.toml`. Only its SIGNOFF PASS is a sign-off.

    make all            # release 2.1's synthesis to detailed placement, and the floorplan check
    make layout         # release 2.1's clock tree, routing, fill, seal ring and GDS
    make eco-route      # release 2.2: release 2.1's routed DEF checked against release-21's,
                        # the patched copy and its synthesis, the change on the routed
                        # database and its chains (build/eco2)
    make eco-layout     # release 2.2's fill, seal ring, GDS, density deck and route report
    make handoff        # release 2.2's GDS, netlists, LEF, Liberty, SPEF and SDF at both
                        # corners, SDC of each mode, the process monitor's views, each read
                        # back and checked (build/eco2/handoff)
    make signoff        # from a clean checkout: both layouts, the sign-off command's whole run
                        # of pseq_chip_eco2 (into build/eco2/signoff/pseq_chip), the project's
                        # own checks (scripts/own_signoff.sh), the reports, the change's paths
                        # on sign-off's parasitics, the mask comparison, the change's picture
                        # and wire report (SIGNOFF_FLAGS=--release for the release bars,
                        # --record to renew runs/signoff.csv)
    make eco-masks      # release 2.2's masks against release 2.1's GDS, by layer
    make reports        # IR drop and current density from the sign-off command's ir runs of
                        # the sustained workload and the BIST run, port registers' clock
                        # arrival, and each clock gate's duty
    make gating-equiv   # each gated unit proved equal to release 1.1's RTL, register by
                        # register from reset
    make mutant-proofs  # release 2.1's four surviving mutants and release 2.2's two, each
                        # proved equal to the RTL at its unit's pins (tests/mutants); make
                        # mutant-proofs-fails shows each proof failing without its hold
    make orders         # unit test of the two stop-on-fail orders that SPI cannot place
    make spare-report   # spare and revision cells of the routed layout: places, ties, unit
                        # budgets and distances (also part of make reports)
    make spare-distance # the delay of an unbuffered ECO wire behind the weakest spare
    make netlist-sims   # scan shift and BIST on the final netlist with each corner's delays
    make pinout         # the Integration Notes' pinout table from the routed layout

Every stage keeps its database and DEF under `build/<stage>/` and reruns only when the content of
its inputs changes. The flow runs at 8 threads (`THREADS`), which the stages' input hashes include,
so a run repeats exactly. In the release run release-22, `make signoff` from a clean checkout took
65 minutes on this machine's 15 cores, beside two CI runs for its first 40 minutes, with both
layouts, the hand-off views, the sign-off run, the own checks, the reports and the change's reports.
Without the release bars the sign-off command also runs the kit's extra rule decks: DRC then took 65
minutes in run eco-2, and the whole `make signoff` 99. The hand-off's SPEF scale one extraction with
the kit's pattern rules by 1.12 in capacitance at the slow corner and 0.88 at the fast, as
sign-off's own corner parasitics do. The views, their checks and what those leave out are listed in
the Integration Notes, section Hand-off. The reports of release 2.2 land in `build/eco2/reports/`:
`ir.rpt` with a drop map of each rail (`ir_VDD.png`, `ir_VSS.png`) and `current_density.rpt` for the
sustained workload, the same under `bist/` for the BIST run, `clock_arrival_func_slow.rpt`,
`gate_duty.rpt`, `spare_cells.rpt`, `netlist_sims.log`, and the change's `eco_paths.rpt`,
`masks.rpt` and `wire.rpt`.

## Test

CI runs this command from a clean checkout:

    make ci

It builds release 2.1's routed layout, checks it against release-21's DEF and makes release 2.2's
change on it, and runs the testbench on the patched RTL through the sign-off command at the level
`pseq_chip_eco2` (`lock`, `design`, `bench`, `goals`, `coverage`, `mutants`, `placement` for the
outline goal, `power` for the core power goal, `slack` for the slack goals, `frozen` for the
change's cells and masks, and `equiv` and `rtl`). It also runs release 2.1's flow through placement
with the floorplan check, a check that the placement is legal and the core supplies whole, an
equivalence proof of the netlist after global placement against release 2.1's RTL (scan and test
pins held low, glitches and crossings unchecked), the sign-off command's `equiv` and `rtl` checks of
the changed layout's netlist against the patched RTL's synthesis and the patched RTL, the sign-off
command's early checks of the constraints in every mode on the placed design and on the changed
layout, the proof of every gated unit against release 1.1's RTL, the unit test of the two
stop-on-fail orders, the proofs of release 2.1's four and release 2.2's two surviving mutants, and
the project's own checks on their bad inputs. It ends with a line `N passed, M failed`.

The project's own checks are the floorplan check, the TopMetal2 spacing check, the current
density check and IR report, the hand-off check, the scan shift and BIST simulations on the
final netlist, the four-state reset check, the spare-cell report and the mask comparison. CI
shows the floorplan, current density, IR report, TopMetal2 spacing, hand-off, spare-cell and
mask checks, the gating proof
(three mutants of the gating logic) and the orders test failing on the bad inputs under
`tests/cases`, and each mutant proof failing without its hold (`make mutant-proofs-fails`);
`make scan-sims-fails` and `make bist-sims-fails` show the two benches rejecting theirs on the
final netlist. The constraints set no clock-path slew limit, so no clock-slew script is needed.

## Not checked

* The path inside the pad cells and bond pads, the bond wires and the package, in the IR and
  current-density reports.
* Equivalence with `scan_en` or `test_mode` at 1. Scan is checked by the shift simulation of the 16
  chains on the final netlist.
* Glitch power, since the workload's activity comes from a run without cell delays.
* Timing of the process monitor at the fast corner, which has a slow-corner view only.
* The gating proof compares the collars' BIST registers with BIST idle only, and relaxes the
  equivalence checker's crossing and control rules for the SPI unit and the load port.
* The release bars leave out the kit's extra rule decks; release 2.2's layout passed them in run
  eco-2 (the same layout as the release run's), release 2.0's in run signoff-5.
* Release 2.2's change leaves the register unit one NOR2 gate short of its spare budget, and one
  logic cell in the west column 723 um of wire from a free spare flip-flop and gate, over the plan's
  650 um; the spare-cell report names both.
* A START or a write of HOLD_FAIL = 0 in the cycle of a failing compare, a write of HOLD_FAIL = 1 in
  the cycle of a fail, and the late resolution of the SPI synchronizer cannot be placed by the
  testbench and were not simulated. The interface states their outcome.
* The router moved five nets that the change does not connect, to make way for its branches (`make
  eco-wire` lists each with the changed nets beside it), and the frozen check's count of rerouted
  nets (45) differs from the report's (42 changed and 5 moved), which compares shapes as drawn.
* The proofs of release 2.1's four surviving mutants and release 2.2's two, committed under
  `tests/mutants` and run by `make mutant-proofs` (runs proofs-1 and proofs-2), take one unit at a
  time with its macro as a box and its clock gates as enables, so glitches are unchecked, and that
  the channels' ready flags reach only the parallel sequencer is read from `pseq_core`. The test
  that catches release 2.0's mutant 9 stops `ld_clk`, which the interface does not allow.
* The testbench's twelve runs take 57 to 83 s with release 2.2's cases, by the machine's load: 67 s
  in the release run beside a CI run, 60 s alone against 59 s for release 2.1's bench right after
  (run release-22). Release 2.1's 65 s is met alone and missed under load, and both are over the 40
  s guideline.
* The `shift` window of `clk` is met by 0.04 ns (1.463 ns of 1.5 ns) and the core power goal by 0.27
  mW (10.73 mW) in run eco-2; the clock trees' power moved by up to 0.7 mW between layouts of the
  same design (run spare-3).
* The BIST netlist simulation reports 370 timing-check violations on 364 instances at the slow
  corner and none at the fast, all before 7.8 ns and none judged. `make reports` classes them (run
  release-22): 368 power-up data violations and 2 power-up gate enables at the first `clk` edge,
  each class with its reason and none open (run eco-2 gives the table). The report reads no waves,
  so four violations whose D and SCD limits are equal stay unresolved there, and the flops' reset
  was seen in a rerun's waves only.
* The side-by-side comparison of release 1.1's and release 2.0's RTL in the testbench was run once
  in review, not as a project check.