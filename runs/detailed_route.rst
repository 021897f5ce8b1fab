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


Slow tail of the clean runs
===========================

Detailed routing of the clean runs of 94c25a8 and 851a0f6 took about 2 h 20 min, and their marker reports after
passes 5 and 10 are identical. We read the pass table and the marker reports of the clean run of 94c25a8 and
measured its global-route and tree databases in OpenROAD. No route was run for this diagnosis.

.. list-table::
   :header-rows: 1

   * - Passes
     - Markers at the end
     - Wall time
     - Threads in use
   * - 0 to 3
     - 1,749
     - 57 min
     - about 7.5
   * - 4 to 9
     - 374
     - 17 min
     - 1.5 to 4
   * - 10 to 20
     - 12
     - 40 min
     - about 1
   * - 21 to 35
     - 0
     - 24 min
     - 1 to 6

From pass 5 on, every marker lies in one of two spots, one in each lane's high-half compare channel, in the band
of the pattern SRAMs' ``wd_in`` pins (M4 at 48 nm pitch, y 21.7 to 34.0 um) under the match-state register file.
The last five markers (M2 short at the A1 and A2 pins of an AO221x1, M3 spacing to power-grid via pads and to the
register file's edge) sat in lane A's spot for ten passes. One tile holds a whole pass there, so the router runs
on one thread.

The spots are dense because of hold buffers. The pattern SRAMs' clock pins are clocked 40 to 50 ps after the
staging flops that write them, and the SRAM's 50 ps hold requirement then takes one to three buffers on each
``wd_in`` path: 642 and 712 in the two high-half channels against 35 and 45 in the low-half ones, where the path
already has two placement buffers. The tree stage raises the cell density of the two spots from 48% and 51% to
58% and 71%. The request fields, the clock nets with the spacing rule and the route hooks play no part, since
about 90% of the routing demand in the spots comes from nets with pins inside them.

The likely cures, each needing a run from the floorplan or the tree: clock the pattern SRAMs with the staging
flops (fewer hold buffers), or split each lane's 50 um of compare channel as 20 um and 30 um in favour of the
high half. Either is judged at global route by the cell density of the two bands (under 50%) and the guide count
per gcell there, before a detailed route is spent on it.
