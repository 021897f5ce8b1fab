=================================
First detailed route (unfinished)
=================================

Detailed routing started from the global route of the first clock tree (no overflow, no negative slack at either
corner in the flow's report) with 8 threads. The router converged slowly and was still in its repair iterations
when the session's time for runs ran out, so the run stopped without a routed database, GDS or sign-off.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 35,019
   * - 1
     - 9,090
   * - 2
     - 7,808
   * - 3
     - 1,199
   * - 4
     - 466
   * - 5 to 9
     - 286, 171, 145, 141, 133
   * - 10 to 13 (guides tiles)
     - 62, 37, 31, 31
   * - 14 to 16 (stubborn tiles)
     - 2, 2, 2

The first iteration alone took 18 minutes and about 25 GB. The report after iteration 13::

   Viol/Layer          M2     M3     V3     M4
   CutSpcTbl            0      0      1      0
   EOL                  1      1      0      1
   Metal Spacing        1      2      0      1
   Short                6      1      0      2
   eolKeepOut           6      3      0      5
   Total wire length = 756604 um.
   Total wire length on LAYER M8 = 0 um.
   Total wire length on LAYER M9 = 0 um.

Signal wires stay on M2 to M7, as planned. The two markers left after iteration 16 are both on M4 in lane A's
compare channel of the high half, beside its state register file, where the hold buffers of the SRAM inputs
crowd the channel. The next run starts from a clock tree that meets its targets, so its global route will differ, and the markers are
judged again there.
