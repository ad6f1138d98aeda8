rebuild-22: release 2.2 rebuilt from its commit
===============================================

Release 2.2 was rebuilt on this machine from a clean clone of commit 95b26ce with an empty build
folder, by ``make eco-route`` at the default 8 threads (the commit's own flow, which lays out
release 2.1, checks its routed DEF against release-21's and makes the metal-only change on it).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - DEF
     - sha256
   * - Release 2.1's routed DEF, ``build/pnr/final.def``
     - d7655b6438d7beaaf69a23f22f7186883a2a079830d5154586772f2e75637a43, as
       ``eco/hold_fail/base.sha256`` of that commit holds
   * - Release 2.2's changed DEF, ``build/eco2/pnr/final.def``
     - 3f9986910e7cf9048b3e2564bb229a80437e6ef2d40892ff15abe08cb2db5cd2, the 3f998691... of
       run release-22

Both DEFs are release 2.2's, byte for byte. The sign-off run of that commit was not repeated.
