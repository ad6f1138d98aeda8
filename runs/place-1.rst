place-1: scan enable caught by the crossing bounds
==================================================

The first placement (place-0, commit 3ce76bf) missed by 6.57 ns, with 419 failing endpoints.
Every one was a path from the ``scan_en`` port, which the flow's constraints give a 12 ns input
delay on ``clk``, to the scan-enable pins of flops in the ``ld_clk`` and ``spi_sclk`` domains::

    max_delay/setup group path delay
    Endpoint ... u_core.u_load_port ... /SCE      Required 9.47   Slack -6.567 (VIOLATED)

The 10 ns ``set_max_delay`` between ``clk`` and the two asynchronous clocks caught these paths.
In scan test every flop runs on ``clk`` through the test clock muxes, so ``scan_en`` never meets
those clocks, and its paths to them exist only in the flow's functional view. The flow's
constraints now carry a false path from ``scan_en`` to ``ld_clk`` and ``spi_sclk`` with that
reason. The sign-off modes are unchanged (``scan_en`` is held at 0 in ``func`` and ``bist``, and
``shift`` has only ``clk``).

The same run also moved to ``PREFETCH_DEPTH`` 5 (synth-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-0
     - place-1
   * - Worst setup slack (ns)
     - -6.567
     - +0.914
   * - Total negative slack (ns)
     - -2,220
     - 0
   * - Utilization over the core less the keep-out
     - 50.3%
     - 51.2%

The worst path of place-1 is the ``rst_n`` release to the core reset synchronizer (recovery,
+0.91 ns), then the SRAM read into a collar's capture register (+1.61 ns). Clocks are ideal at
this stage, so hold was not checked.
