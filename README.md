# Vostok-PSEQ

Vostok-PSEQ is a scan pattern sequencer for the pin-electronics board of a digital tester, in
IHP SG13G2. Eight scan channels each play a serial pattern stream from their own 1024x64 SRAM
ring buffer onto a drive pin and compare a response pin, a parallel sequencer drives and
compares eight more pins and inserts the capture vector when every chain has ended, and a board
FPGA refills the buffers through a 16-bit load port with credit return. The core runs at
100 MHz, twice the 50 MHz vector rate. The chip is one flat level, `pseq_chip`: 81 pads, ten
SRAM macros and about 22,000 cells, 31,000 before release 2.0's clock gating.

<img src="doc/images/pseq_chip_routed.png" width="320" alt="pseq_chip after routing">

*Routed layout of release 2.0, 3,241 um square die (run release-2, commit 1cbbf1a), drawn by
`make layout` with `flow/picture.tcl` and scaled to 640 pixels.*

The specification is in [doc/specification.rst](doc/specification.rst), the pins and registers
in [doc/interface.rst](doc/interface.rst), the board's view and the hand-off views in
[doc/integration.rst](doc/integration.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the release notes in
[doc/release_notes.rst](doc/release_notes.rst). Run records are in [runs/](runs/).

## Release 2.0

Release 2.0 is release 1.1's chip at lower power. Registers that hold most of the time take
their clock through 258 clock gates (*Vostok-PSEQ Specification*, section Clock gating), and the
clock tree is built through them. Function, pins, pin order, outline and limits are release
1.1's.

From a clean checkout of commit 1cbbf1a with an empty `build`, `make signoff
SIGNOFF_FLAGS=--release` rebuilt every result and ended in SIGNOFF PASS with the release bars
and nothing pending (run release-2, 51 minutes): 30 checks passed, the record check's figures
within 2% of `runs/signoff.csv`, and every project check passed on the same layout, nine of
nine. The figures below are that run's, unless a run is named. Run signoff-5 ran the kit's
extra rule decks on the layout before the last two RTL changes and passed them.

| Target | Required | Measured, release 2.0 | Run, commit |
|---|---|---|---|
| Setup slack at the slow corner (1.08 V, 125 C, 5% OCV, 300 ps uncertainty) | no negative slack, 10 ns clock (50 ns in `shift`) | `func` +0.224 ns, `bist` +0.224 ns, `shift` +21.129 ns | release-2, 1cbbf1a |
| Hold slack (50 ps uncertainty) | no negative slack at either corner | +0.095 ns at the fast corner, +0.319 ns at the slow, every mode | release-2, 1cbbf1a |
| Core power at the sustained workload (`power_mw` less `pad_power_mw`, slow corner) | at most 23.8 mW, 30% below release 1.1's 34.0 mW | 10.67 mW: flip-flops and gates 4.07, clock trees 4.97, logic 1.40, SRAMs 0.24; goal passes | release-2, 1cbbf1a |
| Whole workload power, and the BIST run's | | 38.89 mW with 28.21 mW of pads; the BIST run 35.18 mW, of which 34.95 mW in the core | release-2, 1cbbf1a (the BIST run by `make reports`) |
| Register clock gating | | 6,160 of 7,180 flip-flops behind 258 gates, 1.13% of edges passed on average | own gate duty report on release-2's power run |
| Port registers' clock arrival | within release 1.1's slack less 0.10 ns, inside sign-off's windows | status flip-flops 0.37 and 0.39 ns before the mean (budget: at least 0.03 ns before), every other within 0.06 ns; `clocks` passes | own report and sign-off `clocks`, release-2 |
| Core utilization (cells and macros over the core less the keep-out) | 52% at the plan's size | 51.5% | own floorplan check on release-2's layout |
| Outline, pins and pin order | release 1.1's, die at most 10,504,081 um2 | 10,504,081 um2 (3,241 um square), goal passes, same pinout | release-2, 1cbbf1a |
| Planned size | about 22,000 cells after gating (31,000 before) | 21,632 logic cells at synthesis, `PREFETCH_DEPTH` 4 | release-2, 1cbbf1a |
| Static IR drop per core rail at 1.25 times peak power | at most 2% | BIST run: VDD 0.211%, VSS 0.164%; sustained workload: 0.098% and 0.070% | own IR reports on release-2's ir runs |
| DC current density at 1.25 times peak power | under 70% of the LEF limit | BIST run: worst Metal1 rail 24.0% (VDD), every other class under 5% | own current-density reports on release-2's ir runs |
| Last chain end to capture vector, compare to pass/fail | within one core cycle, at most 5 cycles | 0 vectors gap, 3.8 core cycles | release-2 bench |
| Core cycles per vector in the sustained workload | at most 2.0, no underrun, at least 10,000 vectors | 2.0 (20,080 cycles for 10,040 vectors), 0 underruns | release-2 bench |
| DRC (density included) and LVS | clean | 0 markers, LVS matches; the kit's extra rule decks clean in signoff-5 | release-2, 1cbbf1a; signoff-5, 7fdf2b4 |
| Scan shift through all 16 chains, final netlist | every chain | 16 of 16 at both corners, 448 or 449 flip-flops each, 41 lock-up latches | own check on release-2's layout |
| BIST of all ten macros, final netlist | pass, planted fault seen | pass at both corners, planted faults seen | own check on release-2's layout |
| Mutants caught by the testbench | at least 85% of all, 70% of control logic | 26 of 30 and 19 of 20; the three survivors in the gating logic are refuted by the gating proof | release-2, 1cbbf1a |
| Gated units against release 1.1's RTL | equal register by register | all eight units proved from reset (the collars' BIST registers with BIST idle) | `make gating-equiv`, CI on 1cbbf1a |

The slack, power and bench figures are the sign-off command's own. The IR and current-density
figures come from the project's reports on the sign-off command's ir solutions (`make
reports`), which scale the currents by 1.25. The run records [fold-1](runs/fold-1.rst),
[gating-1](runs/gating-1.rst), [gating-2](runs/gating-2.rst), [signoff-5](runs/signoff-5.rst)
and [release-2](runs/release-2.rst) give the way there.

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
configured in [signoff/pseq_chip.toml](signoff/pseq_chip.toml), with the specification's limits
in `signoff/pseq_chip.limits.toml`. Only its SIGNOFF PASS is a sign-off.

    make all            # synthesis to detailed placement, and the floorplan check
    make layout         # clock tree, routing, fill, seal ring and GDS, with the density deck
    make handoff        # GDS, netlists, LEF, Liberty, SPEF and SDF at both corners, SDC of
                        # each mode, the process monitor's views, each read back and checked
    make signoff        # from a clean checkout: the layout, the sign-off command's whole run
                        # (into build/signoff/pseq_chip), the project's own checks
                        # (scripts/own_signoff.sh) and the reports (SIGNOFF_FLAGS=--release
                        # for the release bars, --record to renew runs/signoff.csv)
    make reports        # IR drop and current density from the sign-off command's ir runs of
                        # the sustained workload and the BIST run, port registers' clock
                        # arrival, and each clock gate's duty
    make gating-equiv   # each gated unit proved equal to release 1.1's RTL, register by
                        # register from reset
    make orders         # unit test of the two stop-on-fail orders that SPI cannot place
    make netlist-sims   # scan shift and BIST on the final netlist with each corner's delays
    make pinout         # the Integration Notes' pinout table from the routed layout

Every stage keeps its database and DEF under `build/<stage>/` and reruns only when the content
of its inputs changes. The flow runs at 8 threads (`THREADS`), which the stages' input hashes
include, so a run repeats exactly. In the release run release-2, `make signoff` from a clean
checkout took 51 minutes on this machine's 15 cores, beside a CI run for its first ten minutes,
with the layout and hand-off views, the sign-off run, the own checks and both runs' supply
reports. Without the release bars the sign-off command also runs the kit's
extra rule decks, which took 57 minutes in signoff-5. The hand-off's SPEF scale one extraction with the kit's pattern rules by
1.12 in capacitance at the slow corner and 0.88 at the fast, as sign-off's own corner
parasitics do. The views, their checks and what those leave out are listed in the Integration
Notes, section Hand-off. The reports land in `build/reports/`: `ir.rpt` with a drop map of each
rail (`ir_VDD.png`, `ir_VSS.png`) and `current_density.rpt` for the sustained workload, the same
under `bist/` for the BIST run, `clock_arrival_func_slow.rpt`, `gate_duty.rpt` and
`netlist_sims.log`.

## Test

CI runs this command from a clean checkout:

    make ci

It builds the routed layout (about two minutes) and runs the testbench on the RTL through the
sign-off command (`lock`, `design`, `bench`, `goals`, `coverage`, `mutants`, `placement` for the
outline goal and `power` for the core power goal), the flow through placement with the floorplan check, a check
that the placement is legal and the core supplies whole, an equivalence proof of the netlist
after global placement against the RTL (scan and test pins held low, glitches and crossings
unchecked), the sign-off command's early checks of the constraints in every mode on the placed
design, the proof of every gated unit against release 1.1's RTL, the unit test of the two
stop-on-fail orders, and the project's own checks on their bad inputs. It ends with a line `N
passed, M failed`.

The project's own checks are the floorplan check, the TopMetal2 spacing check, the current
density check and IR report, the hand-off check, the scan shift and BIST simulations on the
final netlist and the four-state reset check. CI shows the floorplan, current density, IR report,
TopMetal2 spacing and hand-off checks, the gating proof (three mutants of the gating logic) and
the orders test failing on the bad inputs under `tests/cases`; `make
scan-sims-fails` and `make bist-sims-fails` show the two benches rejecting theirs on the final
netlist. The constraints set no clock-path slew limit, so no clock-slew script is needed.

## Not checked

* The path inside the pad cells and bond pads, the bond wires and the package, in the IR and
  current-density reports.
* Equivalence with `scan_en` or `test_mode` at 1. Scan is checked by the shift simulation of the
  16 chains on the final netlist.
* Glitch power, since the workload's activity comes from a run without cell delays.
* Timing of the process monitor at the fast corner, which has a slow-corner view only.
* The gating proof compares the collars' BIST registers with BIST idle only, and relaxes the
  equivalence checker's crossing and control rules for the SPI unit and the load port.
* One mutant of the draw survives outside the gating logic (bit 5 of a pending credit count,
  never reached by the testbench); the bar allows it.
* The BIST netlist simulation reports 130 timing-check violations at the slow corner and 3 at the
  fast, all in its unjudged window or on flip-flops held in their own reset; their classes are
  in run release-2. A violation of one such class on the load-clock reset synchronizer's second
  stage, which a different layout can bring, would fail `make bist-sims` although harmless.
* The side-by-side comparison of release 1.1's and release 2.0's RTL in the testbench was run
  once in review, not as a project check.
