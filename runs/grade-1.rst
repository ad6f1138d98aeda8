grade-1: the first layouts at 125 MHz
=====================================

Five layouts of the whole flow at ``SPEED_GRADE=125`` decided the pad branches of release 3.0.
Each ran ``make route route-report`` on 8 threads from the commit named, and the figures are the
flow's own, on its extraction with the sign-off constraints, one mode and corner per session.

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 10 10 20

   * - Layout
     - Commit
     - Change
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Failing endpoints
   * - route-1
     - 0e430a8's flow on a0f49f8's RTL
     - status flops on a buffer of their own from the clock pad, capture flops on a short tree
       behind the load clock's test mux
     - post-CTS -0.46
     - shift -0.29
     - ``busy`` and ``pass_fail`` in both directions
   * - route-2
     - 9e06c86
     - status flops behind their own clock mux, fed from the pad in function and from the tree
       in test
     - -0.19
     - +0.10
     - ``busy``, ``pass_fail``
   * - route-3
     - 0e430a8 and the scan swap fix
     - pad flops kept at their pads through the scan swap
     - -0.23
     - +0.10
     - ``busy`` at ``SCD``
   * - route-4
     - e08c667
     - vector pins on virtual clocks, status mux passed as a buffer by the scan stitch
     - +0.125
     - +0.109
     - none
   * - route-5
     - d56cc47
     - release 2.2's function folded into the RTL, counters split in halves
     - +0.146
     - +0.114
     - none

Status pins
-----------

In route-1 the status flops took ``clk`` from a buffer on the pad net and reached the flops 0.46 ns
after the ``clk`` pin at the slow corner, 0.18 ns at the fast. The pin paths then took 5.45 ns
(``busy``) and 5.55 ns (``pass_fail``) against 5.1 ns, 0.5 to 0.75 ns of it in delay cells that
the hold repair had put there for the tester's 2 ns hold in ``shift``, and the hold still failed
by 0.29 ns at the fast corner (``busy`` at 1.76 ns against 2.05 ns):

.. code-block:: text

   0.07    0.07 ^ u_pad_clk/p2c (sg13g2_IOPadIn)
   0.10    0.18 ^ clk_status9243/X (sg13g2_buf_8)
   0.14    0.32 v u_core.u_parallel.busy$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   ...
   1.08    1.76 v u_pad_busy/pad (sg13g2_IOPadOut16mA)
   2.00    2.05   output external delay
          -0.29   slack (VIOLATED)

The 16 mA pad takes 3.72 ns into 5 pF at the slow corner and 1.08 ns at the fast, so one clock
for both modes cannot give a pin time within 5.1 ns at the slow corner and past 2.05 ns at the
fast. The status flops therefore got a clock mux of their own, ``u_status_clk_mux`` with ``clk``
on both inputs in the RTL, whose functional input the clock tree script wires to the pad net and
whose test input stays on the tree.

In route-2 the status flops were still 550 um from their pads, because the scan swap made new
instances without the place that the floorplan had locked, and the pin paths missed by 0.17 and
0.19 ns. The extracted load of each status pad is 6.62 pF (5 pF of board and the pad's own), and
the pad takes 3.92 ns into it. With the swap keeping the place (route-3) both pins met, and the
worst path became the chain's hop into ``busy`` through a lock-up latch that the stitch had put
at the entry of the status mux's branch. Its half-cycle path missed the early scan input by
0.23 ns at 8 ns in functional mode, where the kit's scan flops still check ``SCD``. The stitch now
passes the status mux as a buffer, since in scan test it passes the tree's clock.

Vector pins
-----------

route-4 also moved the vector pins' delays onto virtual clocks at the ``clk`` pin's vector edges
(design review R1). On the generated vector clocks the timer had credited every drive pin with
the 0.5 ns from the ``clk`` pin to the gates' outputs. With the credit gone the worst drive pin,
``par_drive[2]`` at +0.75 ns in route-3, still met after the flow's repair.

Not checked
-----------

These are the flow's figures. Sign-off's own extraction, the other checks and the bench were not
run on these layouts; route-5's layout is the one timed by sign-off next.
