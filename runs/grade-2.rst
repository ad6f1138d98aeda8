grade-2: the vector pins' frame and the load port's shift window
=================================================================

Five more layouts at ``SPEED_GRADE=125`` (route-6 to route-10), each from ``make route
route-report`` on 8 threads, and two partial sign-off runs settled how the vector pins are
constrained and how the load port's flops keep sign-off's window in ``shift``. Figures are the
flow's own unless named as sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 10 10 10 10

   * - Layout
     - Commit
     - Change
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cells
     - ``shift``, worst load flop from the mean (ns)
   * - route-5
     - d56cc47
     - (grade-1's last)
     - +0.146
     - +0.114
     - 35,033
     - +1.601
   * - route-6
     - 6d0fc7d
     - vector pins on the vector clocks with the clk pin's frame added; a latency of -0.3 ns
       set on the load clock mux's test input
     - +0.063
     - +0.110
     - 36,753
     - +1.596 (route-8)
   * - route-7
     - not committed
     - capture buffer taken off the mux's net while the tree is built, no second buffer
     - +0.137
     - +0.111
     - n/a
     - +1.870
   * - route-8
     - not committed
     - route-6 with the latency at -0.45 ns
     - +0.063
     - +0.110
     - 36,753
     - +1.596
   * - route-9 and route-10
     - 8a4b50d, 79f7dfc
     - the mux's test input fed from the clock pad by a chain of five buffers of its own
     - +0.067
     - +0.113
     - 34,577
     - -0.612

Vector pins
-----------

Sign-off's ``sdc`` check holds the vector pins' delays to the specification's windows against the
vector clocks' own edges, at the gates' outputs. With the delays on virtual clocks at the ``clk``
pin's edges (route-4 and route-5), it read them 0.52 ns loose on each side, on route-5's layout
(run ``--only slack,clocks,...``):

.. code-block:: text

   fail input_delay/func: ch_compare[0], ... and 13 more: [1.478, 11.52] ns against the pin edge
        at slow_1p08V_125C (min at most 2, max at least 12)
   fail output_delay/func: ch_drive[0], ... and 13 more: [-1.523, 4.522] ns against the pin edge
        at slow_1p08V_125C (min at most -2, max at least 4)

The delays went back onto ``vec_clk`` and ``vec_clk_mid``, as the limits name them, and
``constraints/pin_frame.sdc`` adds the same windows against the ``clk`` pin's edges. The flow
repairs to both, and ``make pin-frame`` times the pins in the pin's frame on sign-off's parasitics
and fails on a negative slack. On route-5's layout it gave +1.367 ns (``par_drive[6]``, slow) and
+1.158 ns (``ch_drive[7]``, fast hold) on the drive pins, and with both windows 3 ns tighter it
failed at -1.633 ns, as ``make pin-frame-fails`` requires.

Load port in shift
------------------

In ``shift`` every flop is a port register, since ``scan_en`` reaches each one, and the load
port's flops take ``clk`` through their test mux and the tree behind it. Sign-off's ``clocks``
check on route-5's layout failed there:

.. code-block:: text

   fail port_skew/shift/slow_1p08V_125C/clk: 1.5867 ns (at most 1.5),
        u_core.u_load_port.u_fifo.g_entry[13].storage[16]$_DFF_P_/CLK at 4.183, mean 2.596;
        318 of 7168 port registers over

A latency set on the mux's test input for the tree builder, as the SRAMs' clock pins take one, gave
route-6 and route-8 the same layout at -0.3 ns and -0.45 ns: the builder does not take a latency on
a data pin. Building the other load flops' tree straight on the mux's net (route-7) made it worse,
+1.870 ns. In route-9 the mux's test input leaves the core tree and takes ``clk`` from the pad
through five buffers along the 2,745 um from the west pad to the north edge, and the load flops come
0.61 ns before the mean at the slow corner and 0.23 ns before it at the fast. The worst port
register of ``shift`` is then a vector flop, 1.29 ns early. The layout has 2,176 fewer cells than
route-6 and 456 fewer than route-5, most of them hold buffers of the routed repair; the paths that
lost them were not traced. Route-10 only names the chain's buffers apart from its nets, which
sign-off's netlist reader needs.

Pad branches on route-10
------------------------

``flow/report_grade_paths.tcl`` on route-10's layout, with the flow's extraction, gives the
figures of run branches-1 for the layout that sign-off then ran on (run signoff-30):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 125 MHz
     - 100 MHz
   * - Worst setup of the design, slow corner
     - +0.067 ns
     - +1.332 ns
   * - Fail count, ``compare_position``, parallel ``rdata``
     - +2.798, +3.117, +0.415 ns
     - +4.798, +5.117, +2.415 ns
   * - Capture flops: ``ld_clk`` at the flop (slow), delay cells, setup (slow), hold (fast)
     - 1.00 to 1.15 ns, three of 1.65 ns, +0.665 to +0.690 ns, +0.160 to +0.17 ns
     - setup +2.605 ns or more
   * - Status flops: clock at the flop (slow, fast)
     - 0.616 ns, 0.267 ns
     - as at 125 MHz
   * - Worst core path into them: ``busy`` from ``running``, ``pass_fail`` from ``fail_any``
     - +2.732 ns, +3.765 ns
     - +4.732 ns, +5.765 ns
   * - ``pass_fail``, ``busy`` at the pin after the ``clk`` pin's edge (slow)
     - 5.021 ns, 5.033 ns (+0.079, +0.067)
     - the same (+2.079, +2.067)
   * - Status pins' hold at the fast corner against 0 ns
     - +1.545 ns
     - +1.545 ns
   * - Worst drive pin, worst compare pin (setup, slow)
     - +1.638 ns, +1.816 ns
     - +1.638 ns, +5.816 ns
   * - ``shift``: load flops from the mean of clk's port registers (slow, fast)
     - -0.612 ns, -0.225 ns (window 1.5 ns)
     - the same
   * - ``shift``: status flops from the mean (slow)
     - +0.056 ns
     - the same

The capture flops' hold at the fast corner is the tightest of their figures, +0.16 ns with three
delay cells. The status pins meet 5.1 ns by under 0.1 ns on the flow's extraction. Sign-off's own
extraction gave both levels' status pins a clean pass in run signoff-30, whose worst setup path
at 125 MHz is a scan input (+0.215 ns).

Not checked
-----------

route-7 and route-8 were trials whose settings were not committed. Sign-off's whole run on
route-10 follows in run signoff-30.
