# Vostok-PSEQ

Vostok-PSEQ is a scan pattern sequencer for the pin-electronics board of a digital tester, in
IHP SG13G2. Eight scan channels each play a serial pattern stream from their own 1024x64 SRAM
ring buffer onto a drive pin and compare a response pin, a parallel sequencer drives and
compares eight more pins and inserts the capture vector when every chain has ended, and a board
FPGA refills the buffers through a 16-bit load port with credit return. The core runs at
100 MHz, twice the 50 MHz vector rate. The chip is one flat level, `pseq_chip`: 81 pads, ten
SRAM macros and about 31,000 cells.

<img src="doc/images/pseq_chip_routed.png" width="320" alt="pseq_chip after routing">

*Routed layout of release 1.1, 3,241 um square die (run release-11, commit 776090a), drawn by
`make eco-layout` of that commit with `flow/picture.tcl` and scaled to 640 pixels.*

The specification is in [doc/specification.rst](doc/specification.rst), the pins and registers
in [doc/interface.rst](doc/interface.rst), the board's view and the hand-off views in
[doc/integration.rst](doc/integration.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the release notes in
[doc/release_notes.rst](doc/release_notes.rst). Run records are in [runs/](runs/).

## Release 1.1

Release 1.1 added a stop on the first failing compare (RUN_OPTIONS.STOP_ON_FAIL, *Vostok-PSEQ
Interface*, section Stop on fail), made then as an ECO on release 1.0's routed database and
signed off at a level of its own, `pseq_chip_eco1`. Since then the change is part of the RTL,
testbench and model in `rtl/`, `tb/` and `model/`, and the ECO's patch, level and make targets
have left the head. Releases 1.0 and 1.1 are rebuilt and signed off by `make signoff` (with
`SIGNOFF_FLAGS=--release` for the release bars) from a clean checkout of commit 6880fa8, alone,
with nothing beside it; that commit's patch-based bench is older than the bench that the current
head's lock holds.

This is release 1.1 of `pseq_chip`. From a clean checkout of commit 776090a with an empty
`build`, `make signoff SIGNOFF_FLAGS=--release` rebuilt release 1.0 and the ECO and ended in
SIGNOFF PASS at both levels, with the release bars and nothing pending (run release-11, 65
minutes): `pseq_chip` 30 passed, its run record within 2% of release 1.0's figures and its routed
DEF the same byte for byte as release 1.0's, and `pseq_chip_eco1` 32 passed, frozen table,
bounds, fault entry and run record included. Every project check passed at both levels, nine of
nine each. The figures below are from eco-1, the ECO's run with the kit's extra rule decks that
recorded its figures. Its layout is the same DEF as release-11's.

| Target | Required | Measured, release 1.1 | Run, commit |
|---|---|---|---|
| Setup slack at the slow corner | no negative slack | `func` +0.350 ns, `bist` +0.350 ns, `shift` +21.295 ns | eco-1, 228720d |
| Hold slack | no negative slack at either corner | +0.059 ns at the fast corner, +0.283 ns at the slow, every mode | eco-1, 228720d |
| Cells of release 1.0 moved or resized | none | 0 moved, 0 resized | eco-1, 228720d |
| Cells removed | only those listed | 58, the old cones' gates, each listed | eco-1, 228720d |
| Cells added | within the patch's synthesized count (199) | 191: 183 gates, 1 register, 7 buffers | eco-1, 228720d |
| Pins, pin order, outline, clock tree | unchanged | unchanged, but the new register's clock pin | eco-1, 228720d |
| Core utilization | 52% | 51.8% | own floorplan check on eco-1's layout |
| Static IR drop per core rail at 1.25 times workload power | at most 2% | VDD 0.208%, VSS 0.178% | own IR report on eco-1's ir run |
| DC current density at 1.25 times workload power | under 70% of the LEF limit | worst Metal1 rail 21.5% (VDD), every other class under 3% | own current-density report on eco-1's ir run |
| Last chain end to capture vector, compare to pass/fail | within one core cycle, at most 5 cycles | 0 vectors gap, 3.8 core cycles | eco-1 bench |
| DRC (density included) and LVS | clean | 0 markers over the kit's 863 rules and density, LVS matches | eco-1, 228720d |
| Scan shift through all 16 chains, final netlist | every chain | 16 of 16 at both corners, the new register in chain 11 | own check on eco-1's layout |
| BIST of all ten macros, final netlist | pass, planted fault seen | pass at both corners, planted faults seen | own check on eco-1's layout |
| Mutants caught | at least 85% of all, 70% of control logic | 29 of 30 and 19 of 20, and 7 of 7 hand mutants of the new logic | eco-1 |
| Workload power | | 62.2 mW | eco-1, 228720d |

Run eco-1 ([runs/eco-1.rst](runs/eco-1.rst)) also gives the frozen figures, the timing of each
mode against release 1.0's and the worst paths through the new cells. Its sign-off run failed
only its fault entry, on a fault of the configuration that was mended and passed on the same
build, and release-11 ([runs/release-11.rst](runs/release-11.rst)) passed it whole.

## Release 1.0

Release 1.0 was the first release of `pseq_chip`. From a clean checkout of commit 5b5f5de with an empty
`build`, `make signoff SIGNOFF_FLAGS=--release` rebuilt every result, and the sign-off command's
whole run with the release bars ended in SIGNOFF PASS (run release-1, 54 minutes): `func`,
`bist` and `shift` at the slow and fast corners, DRC with density, LVS, the outline goal and the
run record included. Every project check passed on the same layout, nine of nine. The figures
below are from signoff-4, the run of commit d2a6a2f that renewed the run record; its layout is the
same DEF, and signoff-4 also ran the kit's extra rule decks, which the release bars leave out at
this size.

Closed in this release: the parallel sequencer plays every program word's vectors with no gap and
no extra vector (the three short-program faults of the earlier fetch are fixed and reviewed),
every surviving mutant is caught or shown equivalent, and the IR-drop and current-density
reports, the netlist simulations with extracted delays and the hand-off views of every mode are
built by make. Open: nothing in `signoff/pending`. The known limits are listed in the release
notes.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup slack at the slow corner (1.08 V, 125 C, 5% OCV, 300 ps uncertainty) | no negative slack, 10 ns clock (50 ns in `shift`) | `func` +0.353 ns, `bist` +0.353 ns, `shift` +21.301 ns | signoff-4, d2a6a2f |
| Hold slack (50 ps uncertainty) | no negative slack at either corner | `func`, `bist` and `shift` +0.059 ns at the fast corner, +0.275 ns at the slow | signoff-4, d2a6a2f |
| Core utilization (cells and macros over the core less the keep-out) | 52% | 51.7% | own floorplan check on signoff-4's layout, d2a6a2f |
| Outline | die at most 10,504,081 um2, fixed at RTL freeze | 10,504,081 um2 (3,241 um square), goal passes | signoff-4, d2a6a2f |
| Planned size | about 31,000 cells | 30,676 logic cells at synthesis, `PREFETCH_DEPTH` 4 | synth-4, d2a6a2f |
| Static IR drop per core rail at 1.25 times workload power | at most 2% (1.6% at workload power) | VDD 0.208%, VSS 0.178% (0.166% and 0.142% at workload power) | own IR report on signoff-4's ir run, d2a6a2f |
| DC current density at 1.25 times workload power, worst item of each class, VDD / VSS | under 70% of the LEF limit | Metal1 rails 21.5% / 18.4%, Metal5 straps over the SRAMs 2.8% / 2.6%, TopMetal1 straps 0.9% / 0.8%, TopMetal2 straps 1.3% / 1.4%, core ring 1.1% / 0.8%, vias 1.7% / 1.2% (TopVia1), pad connections 2.2% / 1.9% | own current-density report on signoff-4's ir run, d2a6a2f |
| Last chain end to capture vector at the drive register | within one core cycle | capture in the next vector slot, 0 vectors gap on every pattern | signoff-4 bench, d2a6a2f |
| Compare pin to pass/fail pin | at most 5 core cycles | 3.8 core cycles worst case | signoff-4 bench, d2a6a2f |
| Core cycles per vector in the sustained workload | at most 2.0, no underrun, at least 10,000 vectors | 2.0 (20,080 cycles for 10,040 vectors), 0 underruns | signoff-4 bench, d2a6a2f |
| Workload power | | 62.2 mW: pads 28.2, flip-flops and logic 23.0, clock trees 10.8, SRAMs 0.24 as their models count | signoff-4, d2a6a2f |
| DRC (density included) and LVS | clean | 0 DRC markers over the kit's 863 rules and density; LVS matches | signoff-4, d2a6a2f |
| Scan shift through all 16 chains, final netlist | every chain | 16 of 16 chains pass with the extracted delays of the slow and of the fast corner, no timing-check violation | own check on signoff-4's layout, d2a6a2f |
| BIST of all ten macros, final netlist | pass, planted fault seen | pass at both corners with extracted delays, faults planted in the channel 3 and fail-log SRAMs seen | own check on signoff-4's layout, d2a6a2f |
| Mutants caught by the testbench | at least 85% of all, 70% of control logic | 29 of 30 and 19 of 20; the two survivors shown equivalent by reasoning | signoff-4, mutants-1 |

The slack and the bench figures are the sign-off command's own. The IR and current-density figures
come from the project's reports on the sign-off command's ir solution (`make reports`), which
scale the workload's currents by 1.25; the path inside the pad cells and bond pads has no segment
there and is not checked. The worst paths of each mode are in [runs/paths-1.rst](runs/paths-1.rst).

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
    make reports        # IR drop and current density from the sign-off command's ir run
    make netlist-sims   # scan shift and BIST on the final netlist with each corner's delays
    make pinout         # the Integration Notes' pinout table from the routed layout

Every stage keeps its database and DEF under `build/<stage>/` and reruns only when the content
of its inputs changes. The flow runs at 8 threads (`THREADS`), which the stages' input hashes
include, so a run repeats exactly. In the release run release-11, `make signoff` from a clean
checkout took 65 minutes on this machine's 15 cores: 27 for both layouts and all hand-off views,
most of it fill and the density deck, and 38 for both levels' sign-off runs side by side, with
the own checks and reports. Without the release bars the sign-off command also runs the kit's
extra rule decks, which took 65 minutes for one level in eco-1. The hand-off's SPEF scale one extraction with the kit's pattern rules by
1.12 in capacitance at the slow corner and 0.88 at the fast, as sign-off's own corner
parasitics do. The views, their checks and what those leave out are listed in the Integration
Notes, section Hand-off. The reports land in `build/reports/`: `ir.rpt` with a drop map of each
rail (`ir_VDD.png`, `ir_VSS.png`), `current_density.rpt` and `netlist_sims.log`.

## Test

CI runs this command from a clean checkout:

    make ci

It builds the routed layout (about two minutes) and runs the testbench on the RTL through the
sign-off command (`lock`, `design`, `bench`, `goals`, `coverage`, `mutants`, and `placement` for
the outline goal), the flow through placement with the floorplan check, a check
that the placement is legal and the core supplies whole, an equivalence proof of the netlist
after global placement against the RTL (scan and test pins held low, glitches and crossings
unchecked), the sign-off command's early checks of the constraints in every mode on the placed
design, and the project's own checks on their bad inputs. It ends with a line `N passed, M
failed`.

The project's own checks are the floorplan check, the TopMetal2 spacing check, the current
density check and IR report, the hand-off check, the scan shift and BIST simulations on the
final netlist and the four-state reset check. CI shows the floorplan, current density, IR report,
TopMetal2 spacing and hand-off checks failing on the bad inputs under `tests/cases`; `make
scan-sims-fails` and `make bist-sims-fails` show the two benches rejecting theirs on the final
netlist. The constraints set no clock-path slew limit, so no clock-slew script is needed.

## Not checked

* The path inside the pad cells and bond pads, the bond wires and the package, in the IR and
  current-density reports.
* Equivalence with `scan_en` or `test_mode` at 1. Scan is checked by the shift simulation of the
  16 chains on the final netlist.
* Glitch power, since the workload's activity comes from a run without cell delays.
* Timing of the process monitor at the fast corner, which has a slow-corner view only.
* The two surviving mutants are equivalent by reasoning, not by proof.
* Release 1.1: a host STOP and the stop on fail in the same cycle, and a START in the cycle of a
  run's last late stop pulse, which SPI frames cannot place. Both rest on reading the RTL.
