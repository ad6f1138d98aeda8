signoff-1: first whole sign-off run without the decks
=====================================================

The sign-off command ran every group but the decks (``--only
function,logic,timing,layout,project``) on route-1. 25 checks passed, among them slack (setup
+0.552 ns, hold +0.086 ns), electrical, clocks, power (62.9 mW), ir, gatesim, coverage and
mutants. Three failed::

    FAIL  crossings    fail unlisted/func: 32 crossings with no [[crossing]] entry:
          ch_compare[7] (asynchronous) to u_core.u_vector_io.cmp_start[7] (clk) ...
    FAIL  rtl          fail registers: 60 of 7259 registers' next states differ from the RTL:
          u_core.u_parallel.ending, u_core.u_parallel.fetch_pc[0] ...
    ERROR record       runs/signoff.csv has no row for pseq_chip

The crossing failure came from the constraints: a false path from the compare pins to ``clk``
(meant for the scan-in paths) made sign-off take every compare pin as an asynchronous input.
The false path was removed and the chains were restitched to begin at each pin's strobe flop
(commit 2236b04). The ``rtl`` failure compared the layout with a working copy of
``pseq_parallel`` that was being changed for the LOOP fault (commit a34388a), so the layout was
older than the RTL. ``record`` needs a first run with ``--record``.

The decks (drc, lvs) were not run in signoff-1.
