# Vostok-PSEQ

Vostok-PSEQ is a scan pattern sequencer for the pin-electronics board of a digital tester, in
IHP SG13G2. Eight scan channels each play a serial pattern stream from their own 1024x64 SRAM
ring buffer onto a drive pin and compare a response pin, a parallel sequencer drives and
compares eight more pins and inserts the capture vector when every chain has ended, and a board
FPGA refills the buffers through a 16-bit load port with credit return. The core runs at
100 MHz, twice the 50 MHz vector rate. The chip is one flat level, `pseq_chip`: 81 pads, ten
SRAM macros and about 31,000 cells.

<img src="doc/images/pseq_chip_routed.png" width="320" alt="pseq_chip after routing">

*Routed layout, 3,241 um square die (run route-2, commit f172edb).*

The specification is in [doc/specification.rst](doc/specification.rst), the pins and registers
in [doc/interface.rst](doc/interface.rst), the board's view in
[doc/integration.rst](doc/integration.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

The RTL is frozen at commit a34388a. The outline is a core of 2,520.00 x 2,521.26 um and a die
of 3,241 x 3,241 um (10,504,081 um2). The whole sign-off run signoff-2 (commit f172edb) ended in
SIGNOFF PASS, DRC with density and LVS included, and the project's own checks pass on the same
layout.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C, 5% OCV, 300 ps setup uncertainty), every mode | no negative setup slack at 10 ns | +0.27 ns (flow), sign-off slack passes | route-2, signoff-2, f172edb |
| Hold at slow and fast corners (50 ps uncertainty), every mode | no negative slack | +0.10 ns at the fast corner, sign-off slack passes | route-2, signoff-2, f172edb |
| Core utilization (cells and macros over the core less the keep-out) | 52% | 52.0% | route-2, f172edb |
| Planned size | about 31,000 cells | 31,083 logic cells at first synthesis, `PREFETCH_DEPTH` 5 | synth-2, 1a9943f |
| Static IR drop per core rail at 1.25 times workload power | at most 2% (1.6% at workload power) | 0.175% VDD, 0.164% VSS (0.140% VDD at workload power), ir passes | signoff-2, f172edb |
| DC current density at 1.25 times workload power | under 70% of the LEF limit | 28.6% worst (a flop's VSS pin on Metal1 by the east SRAM column), pad connections 2.1%; the path inside the pad cells has no segment in sign-off's network and is unchecked | own report on signoff-2's ir run, f172edb |
| Last chain end to capture vector at the drive register | within one core cycle | capture in the next vector slot, 0 vectors gap on every pattern | signoff-2 bench, f172edb |
| Compare pin to pass/fail pin | at most 5 core cycles | 3.8 core cycles worst case | signoff-2 bench, f172edb |
| Core cycles per vector in the sustained workload | at most 2.0, no underrun, at least 10,000 vectors | 2.0 (20,080 cycles for 10,040 vectors), 0 underruns | signoff-2 bench, f172edb |
| Workload power | | 62.9 mW | signoff-1, 3ca8dee |
| Scan shift through all 16 chains, final netlist | every chain | 16 of 16 pass with extracted delays at the slow and fast corners, no timing-check violation | own check, handoff-1, f172edb |
| BIST of all ten macros, final netlist | pass, injected fault seen | pass with extracted delays at both corners; faults planted in the channel 3 and fail-log SRAMs are seen | own check, handoff-1, f172edb |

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
    make signoff        # the above from a clean checkout, the sign-off command's whole run
                        # into build/signoff/pseq_chip, the project's own checks
                        # (scripts/own_signoff.sh) and the reports
    make reports        # IR drop and current density from the sign-off command's ir run
    make netlist-sims   # scan shift and BIST on the final netlist with each corner's delays
    make pinout         # the Integration Notes' pinout table from the routed layout

Every stage keeps its database and DEF under `build/<stage>/` and reruns only when the content
of its inputs changes. The hand-off's SPEF scale one extraction with the kit's pattern rules by
1.12 in capacitance at the slow corner and 0.88 at the fast, as sign-off's own corner
parasitics do. The views, their checks and what those leave out are listed in the Integration
Notes, section Hand-off. The reports land in `build/reports/`: `ir.rpt` with a drop map of each
rail (`ir_VDD.png`, `ir_VSS.png`), `current_density.rpt` and `netlist_sims.log`.

## Test

CI runs this command from a clean checkout:

    make ci

It runs the testbench on the RTL through the sign-off command (`lock`, `design`, `bench`,
`goals`, `coverage`, `mutants`), the flow through placement with the floorplan check, a check
that the placement is legal and the core supplies whole, an equivalence proof of the netlist
after global placement against the RTL (scan and test pins held low, glitches and crossings
unchecked), the sign-off command's early checks of the constraints in every mode on the placed
design, and the project's own checks on their bad inputs. It ends with a line
`N passed, M failed`.

The project's own checks are the floorplan check, the TopMetal2 spacing check, the current
density check and IR report, the hand-off check, the scan shift and BIST simulations on the
final netlist and the four-state reset check. CI shows the floorplan, current density, IR report,
TopMetal2 spacing and hand-off checks failing on the bad inputs under `tests/cases`; `make
scan-sims-fails` and `make bist-sims-fails` show the two benches rejecting theirs on the final
netlist. The constraints set no clock-path slew limit, so no clock-slew script is needed.
