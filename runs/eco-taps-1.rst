eco-taps-1: taps, chain links and layer limits of the hold-fail change
=====================================================================

Five trial runs of the change's layout step on release 2.1's routed database (base DEF sha256
d7655b64...), in scratch folders with 4 or 8 threads, each from the change list of its day and
``flow/eco_metal.tcl`` or its first form. Each was judged by a statement-by-statement comparison of
the base's and the trial's routed DEF and by the union of each changed net's shapes on each layer,
before and after. Every trial moved no cell and left 0 router violations.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Trial
     - Change list and router set-up
     - Layers changed above Metal3, and what it decided
   * - 1
     - Gates on leaves 112 and 103 (Metal1 to Metal5), taps on the nearest nets, OR into the
       ``pass_fail`` flop's input, no other net held
     - Metal4 on 15 nets and Metal5 on 7: short branches climbed to the Metal4 and Metal5 wire of
       their nets (leaf 103, ``test_mode``, ``start``, ``fail_any``). One other net moved.
   * - 2
     - As 1, every other net dont_touch, every changed net limited to Metal2 and Metal3
     - Metal4 on 8 nets and Metal5 on 4: a net whose old wire runs above its limit is routed
       anew, so the limit removed their Metal4 and Metal5. Two other nets moved even under
       dont_touch.
   * - 3
     - Gates on leaves 97 and 101 and taps on nets that run on Metal1 to Metal3 only; held fail in
       ``spare_spi`` with the OR driving the ``pass_fail`` flop's net (``redrive``); revision bits
       by swapping their tie cells' nets; each changed net limited to the layers of its old wire
     - Metal5 on one net only, the chain link ``read_ack``, whose new branch climbed to Metal5;
       Via3 on the address decode and Metal4 on the ``pass_fail`` path
   * - 4
     - As 3, with held fail's chain link after ``read_seen``, whose net runs on Metal1 to Metal3
     - No Metal5 or Via4. Metal4 grows by 34 um on the ``pass_fail`` path, where the new driver
       lies south of the old one, and each of the two Metal4 taps gets a Via3.
   * - 5
     - As 4, with the OR ahead of ``rebuffer573`` (``fail_any`` loses the buffer) instead of
       driving its output net
     - ``fail_any`` changes 89 um2 of Metal4, 10 um2 of Metal5, 10 Via3 and 6 Via4, and one more
       net moved: worse, so the OR drives the flop's net as in trial 4.

Trial 4 became the change list, and the independent review's finding H1 then moved held fail's gate
enable onto held fail through ``spare_nand2_1``, a change on Metal1 to Metal3 only. The first
sign-off of it (``--only`` frozen, equivalence, timing and electrical checks) showed two things
about the ``[frozen]`` table:

* The ``frozen`` check holds every listed layer unchanged. Listing Metal1 to Metal3, the masks
  that the change uses, failed those layers (``fail layer/Metal2: 41 changes``) and left Metal5
  and above unchecked. The table therefore lists Via4 to TopMetal2, the masks the change must
  leave as they are, and ``make eco-masks`` checks the rest from the GDS.
* The spare flip-flops hang behind their gates and are no change of the clock tree (``2
  frozen.except names that match no change``), so ``except`` names the two gates only.

With both, ``frozen`` passed 14 of 14. The path reports of the same layout gave the new paths
at least +2.20 ns of setup and +0.15 ns of hold on sign-off's parasitics, the scan inputs of the
two spare flip-flops being the closest hold (``u_core.spare_regs.spare_flop_0/SCD`` +0.15 ns,
``u_core.spare_spi.spare_flop_0/SCD`` +0.19 ns, fast corner).
