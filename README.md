# Vostok-PSEQ

Vostok-PSEQ is a scan pattern sequencer for the pin-electronics board of a digital tester, in
IHP SG13G2. Eight scan channels each play a serial pattern stream from their own 1024x64 SRAM
ring buffer onto a drive pin and compare a response pin, a parallel sequencer drives and
compares eight more pins and inserts the capture vector when every chain has ended, and a board
FPGA refills the buffers through a 16-bit load port with credit return. The core runs at
100 MHz, twice the 50 MHz vector rate. The chip is one flat level, `pseq_chip`: 81 pads, ten
SRAM macros and about 22,000 cells, 31,000 before release 2.0's clock gating. Release 2.1 holds
437 spare cells for metal-only changes and a REVISION register.

<img src="doc/images/pseq_chip_routed.png" width="320" alt="pseq_chip after routing">

*Routed layout of release 2.1, 3,241 um square die (run release-21, commit 0c3bc48), drawn by
`make layout` with `flow/picture.tcl` and scaled to 640 pixels.*

The specification is in [doc/specification.rst](doc/specification.rst), the pins and registers
in [doc/interface.rst](doc/interface.rst), the board's view and the hand-off views in
[doc/integration.rst](doc/integration.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the release notes in
[doc/release_notes.rst](doc/release_notes.rst). Run records are in [runs/](runs/).

## Release 2.1

Release 2.1 is release 2.0's chip with spare cells for metal-only changes and a read-only
REVISION register at 0x13 (*Vostok-PSEQ Specification*, section Spare cells and revision). 23
clusters of 19 cells (NAND2, NOR2, inverters, AOI21, a multiplexer, a buffer, a scan flip-flop
with its clock gate, and ties) sit where the floorplan's queries put them, every input tied and
every output open, and every logic cell lies within 650 um of wire of a spare of each kind.
REVISION reads 0x00000201, from a tie-high and tie-low pair for each bit. Function otherwise,
pins, pin order, outline and limits are release 2.0's.

From a clean checkout of commit 0c3bc48 with an empty `build`, `make signoff
SIGNOFF_FLAGS=--release` rebuilt every result and ended in SIGNOFF PASS with the release bars and
nothing pending (run release-21, 53 minutes): 30 checks passed, the record check's figures
within 2% of `runs/signoff.csv`, every project check passed on the same layout, nine of nine, and
the spare-cell report passed. The figures below are that run's, unless a run is named.

| Target | Required | Measured, release 2.1 | Run, commit |
|---|---|---|---|
| Setup slack at the slow corner (1.08 V, 125 C, 5% OCV, 300 ps uncertainty) | at least +0.174 ns, release 2.0's less 0.05 ns | `func` +0.466 ns (`busy` pin), `bist` +0.466 ns, `shift` +19.75 ns; goal passes | release-21, 0c3bc48 |
| Hold slack (50 ps uncertainty) | at least +0.045 ns at either corner | +0.117 ns at the fast corner, +0.363 ns at the slow, every mode; goal passes | release-21, 0c3bc48 |
| Core power at the sustained workload (`power_mw` less `pad_power_mw`, slow corner) | at most 11.0 mW, release 2.0's 10.67 mW plus 3% | 10.72 mW: flip-flops and gates 4.10, clock trees 4.99, logic 1.40, SRAMs 0.24; goal passes | release-21, 0c3bc48 |
| Whole workload power, and the BIST run's | | 38.94 mW with 28.22 mW of pads; the BIST run 35.30 mW, of which 35.06 mW in the core | release-21, 0c3bc48 (the BIST run by `make reports`) |
| Spare cells | about 2% of the logic cells, every unit's budget within the distance | 437 cells in 23 clusters, 2.0% of release 2.0's 21,632 logic cells; every unit's budget met | own spare-cell report on release-21's layout |
| Distance from a logic cell to the nearest spare of each kind | at most 650 um of wire (0.74 ns of wire delay at the slow corner) | worst 586 um (`sg13g2_a21oi_2`) | own spare-cell report, release-21 |
| REVISION register | reads 0x00000201, tie pairs side by side | reads 0x00000201 in all runs of the testbench; 16 pairs abutting, each bit on its own cell, no bit folded into the read logic | release-21 bench and spare-cell report |
| Register clock gating | release 2.0's | 6,160 of 7,180 flip-flops behind 258 gates, 1.13% of edges passed on average; the 23 spare gates shut | own gate duty report on release-21's power run |
| Port registers' clock arrival | inside sign-off's windows | status flip-flops 0.32 ns before their clock's mean (window 0.5 ns); `shift` spread of `clk` 1.46 ns (window 1.5 ns); `clocks` passes | sign-off `clocks`, release-21 |
| Core utilization (cells and macros over the core less the keep-out) | 52% at the plan's size | 51.8%, spare and tie cells counted | own floorplan check on release-21's layout |
| Outline, pins and pin order | release 2.0's | 10,504,081 um2 (3,241 um square), same pinout | release-21, 0c3bc48 |
| Planned size | about 22,000 cells | 21,894 logic cells at synthesis, 22,694 cells in all | release-21, 0c3bc48 |
| Static IR drop per core rail at 1.25 times peak power | at most 2% | BIST run: VDD 0.209%, VSS 0.193%; sustained workload: 0.087% and 0.097% | own IR reports on release-21's ir runs |
| DC current density at 1.25 times peak power | under 70% of the LEF limit | BIST run: worst Metal1 rail 22.3% (VDD), every other class under 5% | own current-density reports on release-21's ir runs |
| Last chain end to capture vector, compare to pass/fail | within one core cycle, at most 5 cycles | 0 vectors gap, 3.8 core cycles | release-21 bench |
| Core cycles per vector in the sustained workload | at most 2.0, no underrun, at least 10,000 vectors | 2.0 (20,080 cycles for 10,040 vectors), 0 underruns | release-21 bench |
| DRC (density included) and LVS | clean | 0 markers, LVS matches; the kit's extra rule decks not run (see below) | release-21, 0c3bc48 |
| Scan shift through all 16 chains, final netlist | every functional flip-flop on a chain | 16 of 16 at both corners, 7,180 flip-flops, 448 or 449 each, 49 lock-up latches; the 23 spare flip-flops on none | own check on release-21's layout |
| BIST of all ten macros and four-state reset check, final netlist | pass | BIST at both corners with the planted faults seen; four-state reset check passes | own checks on release-21's layout |
| Mutants caught by the testbench | at least 85% of all, 70% of control logic | 27 of 30 and 19 of 20; the four survivors proved invisible at their units' pins by `make mutant-proofs` (run proofs-1) | release-21, 0c3bc48; proofs-1, 7ebb70f |
| Equivalence of the flow's netlist to the RTL | proved | sign-off `equiv` and `rtl` pass; CI's proof of the placed netlist passes | release-21, 0c3bc48 |
| Gated units against release 1.1's RTL | equal register by register | all eight units proved from reset, the register unit's REVISION read compared too | `make gating-equiv`, CI |
| Flow's timing report against sign-off | agree within a stated tolerance | hold within 0.01 ns; setup 0.14 ns lower in the flow on the status ports, and up to 0.6 ns higher on long paths between registers (run spare-3) | route report and sign-off, release-21 |

The slack, power and bench figures are the sign-off command's own. The spare-cell figures come
from `make spare-report`, the IR and current-density figures from the project's reports on the
sign-off command's ir solutions (`make reports`), which scale the currents by 1.25. The run
records [spare-1](runs/spare-1.rst), [spare-2](runs/spare-2.rst), [spare-3](runs/spare-3.rst)
and [release-21](runs/release-21.rst) give the way there.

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
    make mutant-proofs  # release 2.1's four surviving mutants and release 2.2's two, each
                        # proved equal to the RTL at its unit's pins (tests/mutants); make
                        # mutant-proofs-fails shows each proof failing without its hold
    make orders         # unit test of the two stop-on-fail orders that SPI cannot place
    make spare-report   # spare and revision cells of the routed layout: places, ties, unit
                        # budgets and distances (also part of make reports)
    make spare-distance # the delay of an unbuffered ECO wire behind the weakest spare
    make netlist-sims   # scan shift and BIST on the final netlist with each corner's delays
    make pinout         # the Integration Notes' pinout table from the routed layout

Every stage keeps its database and DEF under `build/<stage>/` and reruns only when the content
of its inputs changes. The flow runs at 8 threads (`THREADS`), which the stages' input hashes
include, so a run repeats exactly. In the release run release-21, `make signoff` from a clean
checkout took 53 minutes on this machine's 15 cores, for its first half beside a full sign-off of
the same layout, with the layout and hand-off views, the sign-off run, the own checks and the
reports. Without the release bars the sign-off command also runs the kit's
extra rule decks, which took 57 minutes in signoff-5. The hand-off's SPEF scale one extraction with the kit's pattern rules by
1.12 in capacitance at the slow corner and 0.88 at the fast, as sign-off's own corner
parasitics do. The views, their checks and what those leave out are listed in the Integration
Notes, section Hand-off. The reports land in `build/reports/`: `ir.rpt` with a drop map of each
rail (`ir_VDD.png`, `ir_VSS.png`) and `current_density.rpt` for the sustained workload, the same
under `bist/` for the BIST run, `clock_arrival_func_slow.rpt`, `gate_duty.rpt`,
`spare_cells.rpt` and `netlist_sims.log`.

## Test

CI runs this command from a clean checkout:

    make ci

It builds the routed layout (about two minutes) and runs the testbench on the RTL through the
sign-off command (`lock`, `design`, `bench`, `goals`, `coverage`, `mutants`, `placement` for the
outline goal, `power` for the core power goal and `slack` for the slack goals), the flow through
placement with the floorplan check, a check
that the placement is legal and the core supplies whole, an equivalence proof of the netlist
after global placement against the RTL (scan and test pins held low, glitches and crossings
unchecked), the sign-off command's early checks of the constraints in every mode on the placed
design, the proof of every gated unit against release 1.1's RTL, the unit test of the two
stop-on-fail orders, the proofs of release 2.1's four and release 2.2's two surviving mutants,
and the project's own checks on their bad inputs. It ends with a line `N passed, M failed`.

The project's own checks are the floorplan check, the TopMetal2 spacing check, the current
density check and IR report, the hand-off check, the scan shift and BIST simulations on the
final netlist, the four-state reset check and the spare-cell report. CI shows the floorplan,
current density, IR report, TopMetal2 spacing, hand-off and spare-cell checks, the gating proof
(three mutants of the gating logic) and the orders test failing on the bad inputs under
`tests/cases`, and each mutant proof failing without its hold (`make mutant-proofs-fails`);
`make scan-sims-fails` and `make bist-sims-fails` show the two benches rejecting theirs on the
final netlist. The constraints set no clock-path slew limit, so no clock-slew script is needed.

## Not checked

* The path inside the pad cells and bond pads, the bond wires and the package, in the IR and
  current-density reports.
* Equivalence with `scan_en` or `test_mode` at 1. Scan is checked by the shift simulation of the
  16 chains on the final netlist.
* Glitch power, since the workload's activity comes from a run without cell delays.
* Timing of the process monitor at the fast corner, which has a slow-corner view only.
* The gating proof compares the collars' BIST registers with BIST idle only, and relaxes the
  equivalence checker's crossing and control rules for the SPI unit and the load port.
* No metal-only change was made with the spare cells in this release. The specification's
  worked example (release 1.1's stop on fail by hand) was worked out on release 1.0's netlist
  only, and was not laid out, simulated or timed.
* A revision bit's change can have to move another net's wire over the unused tie cell (4 of
  16 bits on a trial layout); that is still a change of metal alone.
* The kit's extra rule decks were not run on release 2.1's layout; the release bars leave them
  out. Release 2.0's layout passed them in run signoff-5.
* The proofs of the four surviving mutants, committed under `tests/mutants` and run by `make
  mutant-proofs` (run proofs-1), take one unit at a time with its macro as a box and its clock
  gates as enables, so glitches are unchecked, and that the channels' ready flags reach only
  the parallel sequencer is read from `pseq_core`. The test that catches release 2.0's mutant 9
  stops `ld_clk`, which the interface does not allow.
* The testbench's runs take 52 to 65 s together, over the 40 s guideline (46 s in release 2.0).
* The `shift` window of `clk` is met by 0.04 ns and the core power goal by 0.28 mW; the clock
  trees' power moved by up to 0.7 mW between layouts of the same design (run spare-3).
* The BIST netlist simulation reports 369 timing-check violations on 363 instances at the slow
  corner and none at the fast. None is judged: each lies in the first 1,000 ns or on a
  synchronizer's first stage or the load port, which the bench leaves unjudged. Release 2.1's
  were not classed one by one, as release 2.0's 130 and 3 were in run release-2. A violation of
  a judged class on the load-clock reset synchronizer's second stage, which a different layout
  can bring, would fail `make bist-sims` although harmless.
* The side-by-side comparison of release 1.1's and release 2.0's RTL in the testbench was run
  once in review, not as a project check.
