record30: the figure run of release 3.0, with the kit's extra rule decks
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on route-10's layout in the working build (commit
f4edf0d; layout, hand-off views and testbench as in run signoff-30), with both levels side by side
at eight jobs each and without the release bars, so with the kit's extra rule decks. It renewed
``runs/signoff.csv`` for both levels (commit 9630ed1).

About 25 minutes in, with both levels' extra decks running, the machine ran out of its 47 GB and
the kernel stopped the ``pseq_chip`` run (about 12.5 GB of its own, beside seven DRC processes of
2 to 4 GB). ``pseq_chip_125`` went on and ended SIGNOFF PASS with 29 checks passed, the extra
decks among them: DRC clean after 67 minutes, with 1,006 markers inside the pad and bond pad black
boxes not counted, where each bond pad meets its I/O cell, as in every earlier release.
``pseq_chip`` was then run alone with ``--record`` and every check but ``drc`` and ``record`` (the
command refuses ``--record`` beside ``--release``, and the decks had run on the same GDS): 28
passed. ``make signoff`` now gives each level four jobs (``SIGNOFF_JOBS``).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``pseq_chip``, 100 MHz
     - ``pseq_chip_125``, 125 MHz
   * - Setup, hold (sign-off's)
     - +1.215 ns, +0.106 ns
     - +0.215 ns, +0.106 ns
   * - Core power, workload and BIST run
     - 10.33 mW, 38.2 mW
     - 12.55 mW, 42.7 mW
   * - IR drop at 1.25 times, VDD, workload and BIST run
     - 0.097%, 0.206%
     - 0.120%, 0.235%
   * - Current density at 1.25 times, worst share of 70% bar, workload and BIST run
     - 13.4%, 19.5%
     - 16.8%, 21.8% (Metal1 rail)
   * - Vector pins against the ``clk`` pin (``make pin-frame``), drive setup and hold
     - +1.194 ns, +1.353 ns
     - +1.194 ns, +1.353 ns

The project's own checks passed 12 of 12: floorplan with release 2.2's pads and die, TopMetal2
spacing, current density of both grades' workload and BIST runs, scan shift of all 16 chains at
both corners, BIST of the ten macros at both corners at 8 and 10 ns, the two benches rejecting
their bad inputs, the pin-frame check and its rejection of windows 3 ns tighter, the four-state
reset check and the spare-cell report (437 spares free, REVISION 0x0300). The BIST netlist runs
reported 318 and 439 timing-check violations at the slow corner at 8 and 10 ns, none at the fast.

``make reports`` then failed on six violations of the 8 ns run at the slow corner that fitted no
class:

.. code-block:: text

   no class: slow_8ns u_core.u_spi.u_sync_frame_open.stage1$_DFF_PN0_ sg13g2_sdfrbpq_1 $setup pins D
             clk running event 1230.434 ns edge 1230.76 ns
   no class: slow_8ns u_core.u_load_port.u_credit_frame.quiet[4]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 $setup
             pins SCD ld_clk start of BIST run 0 event 5298.972 ns edge 5299.295 ns

Five are first stages of the SPI synchronizers, whose input crosses from ``spi_sclk`` by design
and which the BIST bench itself leaves unjudged, and one is a load-port flop's scan input under
the load-port reset at BIST start, which with SCE low does not reach the flop. Both got a class of
their own (commit de0bc64), and ``make reports`` passed on the same results.

Not checked here: CI, and the release bars, which ran in run release-30.
