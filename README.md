# Vostok-PSEQ

Vostok-PSEQ is a scan pattern sequencer for the pin-electronics board of a digital tester, in
IHP SG13G2. Eight scan channels each play a serial pattern stream from their own 1024x64 SRAM
ring buffer onto a drive pin and compare a response pin, a parallel sequencer drives and
compares eight more pins and inserts the capture vector when every chain has ended, and a board
FPGA refills the buffers through a 16-bit load port with credit return. The core runs at
100 MHz, twice the 50 MHz vector rate. The chip is one flat level, `pseq_chip`: 81 pads, ten
SRAM macros and about 31,000 cells.

<img src="doc/images/pseq_chip_placed.png" width="320" alt="pseq_chip after placement">

*Placed layout, 3,241 um square die (run place-1, commit 1a9943f).*

The specification is in [doc/specification.rst](doc/specification.rst), the pins and registers
in [doc/interface.rst](doc/interface.rst), the board's view in
[doc/integration.rst](doc/integration.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

The RTL, constraints and flow through placement are in place. The design is not signed off:
clock tree, routing, GDS and the sign-off run are still open, as are the figures marked open
below.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C, 5% OCV, 300 ps setup uncertainty) | 10 ns, no negative slack | +0.91 ns worst setup slack at placement, ideal clocks | place-1, 1a9943f |
| Hold at slow and fast corners (50 ps uncertainty) | no negative slack | open (needs the clock tree) | |
| Core utilization (cells and macros over the core less the keep-out) | 52% | 51.2% at placement | place-1, 1a9943f |
| Planned size | about 31,000 cells | 31,083 logic cells at first synthesis, `PREFETCH_DEPTH` 5 | synth-2, 1a9943f |
| Static IR drop per core rail at 1.25 times workload power | at most 2% | open | |
| DC current density at 1.25 times workload power | under 70% of the LEF limit | open | |
| Last chain end to capture vector at the drive register | within one core cycle | open (bench) | |
| Compare pin to pass/fail pin | at most 5 core cycles | open (bench) | |
| Core cycles per vector in the sustained workload | at most 2.0, no underrun, at least 10,000 vectors | open (bench) | |

## Building

The flow needs the IHP SG13G2 kit (`PDK_ROOT`, default `/opt/pdk`), the platform files of
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, KLayout and Python 3, plus the team's synthesis,
layout, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) lists with
their versions. Sign-off is the installed `signoff` command, configured in
[signoff/pseq_chip.toml](signoff/pseq_chip.toml) with the specification's limits in
`signoff/pseq_chip.limits.toml`.

    make all            # synthesis to detailed placement, and the floorplan check
    make picture        # picture of the placed layout

Every stage keeps its database and DEF under `build/<stage>/` and reruns only when the content
of its inputs changes.

## Test

CI runs this command from a clean checkout:

    make ci

It runs the testbench on the RTL through the sign-off command (`lock`, `design`, `bench`), the
flow through placement with the floorplan check, a check that the placement is legal and every
supply net whole, an equivalence proof of the placed netlist against the RTL (scan and test
pins held low), the sign-off command's early checks of the constraints in every mode on the
placed design, and the project's own checks on their bad inputs. It ends with a line
`N passed, M failed`.
