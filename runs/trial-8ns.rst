trial-8ns: release 2.1's routed layout and bench at 8 ns
=========================================================

Release 2.1 (commit 0c3bc48) was laid out again from a checkout of that commit with ``make route
THREADS=4``, which took 70 s and ended with 0 router violations, 0 antenna violations and 34,724
standard cells, as in run release-21. ``flow/report_grade_paths.tcl`` (commit 9cede6e) then timed
the routed database in functional mode at the slow corner (1.08 V, 125 C) with the flow's own
extraction, 5% derates and the constraints' 0.3 ns setup and 0.05 ns hold uncertainty. The
script was run from the checkout of 0c3bc48 in the router's Tcl session, as the flow's layout
steps are, once with ``GRADE_PERIOD=8`` and once without it. Release 2.1's constraints have no
grade variable, so the script sources them as they are and then defines ``clk`` and ``ld_clk``
anew at 8 ns. The redefined clocks keep their uncertainty, propagation and exceptions, the vector
clocks follow at 16 ns, and every other constraint stays at its 100 MHz value. In particular the
vector pins keep their 8 ns output delay, the load port its 4.5 ns input delay, the status pins
their 2.6 ns output delay and the crossings their 10 ns bounds.

The script finds the capture flops of the load port as the registers that ``ld_data[*]`` and
``ld_valid`` reach, and each other group by pattern. A pattern or path that matches nothing
stops the run with an error. This was seen once with ``fail_count*`` renamed in a scratch copy,
which ended with ``get_cells u_core.u_fail_log.fail_total* matches nothing`` and exit status 1.

Timing
------

At 8 ns the worst setup slack of the design is -2.863 ns, with -64.056 ns of total negative slack
over 37 endpoints. A listing of the failing endpoints in the same set-up, outside the script,
named 16 vector drive pins, 17 load port capture flops, ``fail_count[31:30]``, ``pass_fail`` and
``busy``. At 10 ns the script gives +0.323 ns and no failing endpoint.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Path, setup at the slow corner
     - 10 ns
     - 8 ns
     - Earlier reading at 8 ns
   * - ``u_fail_log.fail_count[31]`` from ``u_regs.clear_status``
     - +1.816
     - -0.184
     - -0.18
   * - Channel 0's ``compare_position[1]`` from ``u_clkrst.load_clear``
     - +2.091
     - +0.091
     - +0.09
   * - ``u_parallel.u_collar.rdata[49]`` from the SRAM's ``A_DOUT[49]``
     - +1.940
     - +0.281
     - +0.28
   * - Worst load port capture flop (``data_q[1]``)
     - +0.823
     - -1.177
     - about -1.2
   * - Worst vector drive pin (``ch_drive[4]``), at 8 ns with release 2.1's 8 ns output delay
     - +1.137
     - -2.863
     - +1.1 against a 4 ns budget
   * - Worst compare pin (``ch_compare[3]``)
     - +5.434
     - +1.434
     - met
   * - ``pass_fail``, ``busy``
     - +0.408, +0.323
     - -1.592, -1.677
     - not given

The 10 ns column of the first three rows is release 2.1's own margin. At 10 ns the worst path
into ``u_collar.rdata`` is a scan path (``rdata[2]/SCD`` from ``scan_lockup_8_0``), and at 8 ns
the SRAM read is worst. The fail count's path runs from the clear flag through the 32-bit
increment's carry chain to the top bit, and ``fail_count[30]`` fails with it at -0.17 ns.

The load port's capture flops all fail setup by 1.09 to 1.18 ns, with hold at the slow corner
between +2.140 and +2.224 ns. Each input passes its pad (1.36 ns for ``ld_data[1]``) and then a
chain of 12 to 15 buffers and delay cells of 4.06 to 4.19 ns that the hold repair put in front of
``data_q`` and ``valid_q``. ``ld_clk`` reaches the capture flops 1.375 to 1.484 ns after its pad
on the early side, which is the capture edge of the setup check, and 1.544 to 1.671 ns on the
late side. The worst path from the report:

.. code-block:: text

   4.50    4.50 v input external delay
   1.36    5.86 v u_pad_ld_data_1/p2c (sg13g2_IOPadIn)
   0.41    6.27 v hold13399/X (sg13g2_dlygate4sd2_1)
   ...
   0.63   10.01 v hold13381/X (sg13g2_dlygate4sd3_1)
          10.01   data arrival time
   8.00    8.00   clock ld_clk (rise edge)
   ...
   0.00    9.48 ^ u_core.u_load_port.data_q[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.30    9.18   clock uncertainty
  -0.35    8.83   library setup time
          -1.18   slack (VIOLATED)

``ch_drive[4]`` reaches its pin 11.00 ns after the vector clock's edge at ``clk``, of which 2.1 ns
are hold buffers and delay cells ahead of the pad and 4.63 ns the 30 mA pad into 10 pF. With
release 2.1's 8 ns output delay kept at the 16 ns vector period the pin fails by 2.863 ns, as do
all 16 drive pins (by 1.69 to 2.86 ns) in the listing of failing endpoints. The 125 MHz grade's
budget is 4 ns at 16 ns, which leaves the same required time as 8 ns at 20 ns (11.7 ns after the
edge with the 0.3 ns uncertainty), so against it the pin meets by the earlier reading's +1.1 ns.

The script was run once more on the same layout with release 3.0's constraints at
``SPEED_GRADE=125`` and no ``GRADE_PERIOD`` (clk 8 ns, ld_clk 7.77 ns, vector pins' budget 4 ns,
crossings bounded at 8 ns), from a scratch folder holding release 2.1's flow scripts beside
release 3.0's ``constraints/``. It gives +1.137 ns on ``ch_drive[4]`` and +1.434 ns on
``ch_compare[3]``, the same three core paths, and capture flops failing by 1.32 to 1.41 ns at
7.77 ns: worst slack -1.677 ns (``busy``) over 21 failing endpoints. These are the before figures
of release 3.0's table of the 8 ns paths.

``pass_fail`` leaves its pad 6.692 ns and ``busy`` 6.777 ns after the edge at the ``clk`` pin,
against about 6.6 ns in the earlier reading. On the ``pass_fail`` path the flop's clock arrives
2.09 ns after the pin, and the 16 mA pad into 5 pF takes 3.88 ns.

Bench
-----

Release 2.1's testbench, model and RTL were run with the sign-off command's bench check (``--only
bench``, four jobs) from a scratch folder that links the checkout's ``rtl/``, ``tb/``,
``model/`` and ``signoff/`` and holds a copy of ``design.json`` in which the first clock
(``clk``) has ``period_ns`` and ``target_ns`` of 8, so that every run gets ``+period_ns=8``.
Eleven of the twelve runs pass: workload, formats, chains, load_reset, reset_phase, resets_min,
bist, underrun, descriptor, fail_log and programs. ``test=spi`` fails:

.. code-block:: text

   BENCH FAIL at 356048.4 ns: register 02 read 00000000, expected 00000001 (care 00000021)
   BENCH FAIL at 363066.4 ns: CH_STATUS[0] 00010000 after a STOP in mid-run, patterns should remain
   BENCH FAIL at 365513.6 ns: CH_STATUS[1] 00010000 after a STOP in mid-run, patterns should remain
   BENCH FAIL 3 errors

Register 02 is STATUS. The cause of the failure was not sought in this run. The workload run
printed these figures:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Workload figure
     - 8 ns
     - Earlier reading
   * - Vectors, core cycles
     - 10,040, 20,080
     - n/a
   * - Core cycles per vector
     - 2.0
     - 2.0
   * - Underruns
     - 0
     - 0
   * - Capture gap (vectors)
     - 0
     - 0
   * - Compare to ``pass_fail`` latency (cycles)
     - 4.2
     - 4.2

The bench check failed two items besides ``test=spi``. Its clock item for ``ld_clk`` failed with
``period_ns is 10; the runs applied 8.0, 8.016 ns``, because the bench forwards ``ld_clk`` at the
core clock's rate and only ``clk`` was changed in the copy of ``design.json``. It also noted
that the runs took 66 s together, over the 40 s that the bench should stay under.

Not checked
-----------

Hold was read at the slow corner only, and the fast corner, shift mode and sign-off's own
parasitics were not timed at 8 ns. ``ld_clk`` was timed at 8 ns, not at the 7.77 ns at which
release 3.0 will time it. The bench was not run at 10 ns in this run, and no gate-level run,
coverage or mutant check was made at 8 ns.
