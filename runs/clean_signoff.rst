=======================
Clean sign-off runs
=======================

Two runs of ``make signoff`` from a fresh clone, each with ``build/`` linked to an empty folder under
``/var/cache`` and the flow's 8 threads. The first checks that the committed files rebuild the design of
c75aaec. The second builds the design of the README.

Rebuilding c75aaec (clone of 1b630b7)
=====================================

1b630b7 differs from c75aaec only in documents, records and the lock's new outline goal. Every database that
the run wrote up to the routed design is byte for byte the one of c75aaec (``1_synth.odb``, ``3_place.odb``,
``4_cts.odb`` and ``5_4_route_base.odb`` have the same MD5 sums), and the extraction of the routed design reads
the same figures (setup +18.4 ps and hold +10.4 ps at SS, hold +1.6 ps at FF). The flow is therefore repeatable at
8 threads, and no stage reads anything uncommitted. The run was stopped at the timing ECO so that the second run
could use the memory for its detailed route; no sign-off of this run was made.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
   * - synthesis
     - 2
   * - floorplan
     - 1
   * - global placement
     - 5
   * - placement
     - 2
   * - clock tree
     - 15
   * - global route
     - 11
   * - detailed route (0 markers, 1 h 07 min in the router)
     - 71

Design of e959d7c (clone of 94c25a8)
====================================

e959d7c adds the changes of the run record Flow and sign-off correlation: the request fields per lane, the fixed
outline, the constraints read again on the routed tree in the ECO, a hold margin of 8 ps and halfway buffers on
long nets. 94c25a8 differs from it only in documents and records. A first clean run of e959d7c reached the timing
ECO before it had to stop; the second, below, ran ``make signoff`` as one command (fresh clone, ``build/`` linked
to an empty folder under ``/var/cache``, 8 threads) and finished.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
   * - synthesis
     - 3
   * - floorplan
     - 1
   * - global placement and its setup check
     - 5
   * - placement
     - 2
   * - clock tree
     - 13
   * - global route
     - 13
   * - detailed route (0 markers)
     - 143
   * - timing ECO (extraction, repairs, routing of 137 nets, extraction)
     - 56
   * - final report, fill, GDS
     - 5
   * - views
     - 2
   * - ``signoff run``
     - 17

Every database and figure of the flow equalled those of the first clean run of e959d7c: placement +207.1 ps,
the routed design +39.3 ps of setup at SS and -5.3 ps of hold at FF before the ECO, and +44.9 ps and +7.0 ps on the
flow's extraction after it. Detailed route again took 2 h 23 min, 1 h 16 min longer than for c75aaec: 34 passes, of which
the last 13 worked on 5 or fewer markers, mostly on one thread (cause not looked into).

The verdict was SIGNOFF FAIL, on two checks:

- electrical: two pins over the 0.32 ns transition limit at SS in both modes, ``hold17269/Y`` at 0.393 ns and the
  scan input it drives, ``u_lane_b/u_pattern_store/staging[186]$_DFF_P_/SI``, at 0.395 ns. ``hold17269`` is an
  HB4xp67 delay cell that the timing ECO's hold repair put in, 6 um from its load. The ECO's session never set
  the platform's don't-use list, which bars every ``*xp*`` cell, and it took 51 HB4xp67. The ECO's slew rounds
  cannot size an HB cell, and the net is too short for a halfway buffer.
- record: setup slack +74.5 ps against the +25.1 ps recorded for c75aaec, outside the 20 ps that the check
  allows. The design changed (request fields per lane), and this is the gain of that change, not drift.

Every other check passed. The figures, with c75aaec's sign-off beside them:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - c75aaec
     - e959d7c, clean run
   * - Setup WNS, func, SS
     - +25.1 ps
     - +74.5 ps
   * - Hold WNS, FF (func and shift)
     - +1.9 ps
     - +7.0 ps
   * - Hold WNS, SS and TT (func)
     - not recorded
     - +18.9 ps, +15.7 ps
   * - Worst transition at SS
     - 0.315 ns
     - 0.395 ns (limit 0.32)
   * - Clock-pin slew at TT
     - not recorded
     - 49.4 ps (limit 60)
   * - Clock skew
     - 41.0 ps
     - 50.2 ps
   * - Static IR drop
     - 2.44%
     - 2.41% (estimate)
   * - Cells after synthesis, placed
     - 55,487, 62,901
     - 56,373, 63,670
   * - Die
     - 43,583 um2
     - 43,583 um2

The cause of the transition miss is fixed in ``flow/timing_eco.tcl`` (the ECO sets the don't-use list). On the
same routed database the fixed ECO's own session inserts 52 BUFx2 in place of the 51 HB4xp67 and estimates the
same hold, +8.0 ps at FF. The whole ECO stage was then run from the routed database in a
copy of the build. Its detailed route stopped 10 minutes in with DRT-1231 (no access point on
``u_lane_a/u_entry_table/entry_mask[535]$_DFFE_PP_/SE``), the flow added that net to the nets to route again and
retried, and the retry was killed when the machine ran out of memory: a hand-off target in another copy of the
build had started a second ECO run at the same time, since the ECO script's change made the stage stale there too.
The fix therefore has no routed result, and the next clean run must show it.

The own checks ran on the clean run's final database from a clone of 25e248f, whose check scripts are the
closing ones (``make checks``: all pass; ``make checks_faults``: all nine bad inputs rejected). Excerpts of the sign-off report are in
``runs/clean_signoff_94c25a8_excerpts.txt``, of the own checks in ``runs/clean_checks_94c25a8_excerpts.txt``, and the worst endpoints by class in
``runs/worst_paths_94c25a8.txt``.

Release 1.0 (clone of 851a0f6)
==============================

851a0f6 adds to 94c25a8 the ECO's don't-use list (so that hold repair takes no barred delay cell) and the closing
shift constraints, with ``scan_en`` timed against its budget. ``make signoff`` ran as one command from a fresh
clone, with ``build/`` linked to an empty folder under ``/var/cache`` and 8 threads, beside lighter work on the
machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
   * - synthesis, floorplan, global placement, placement
     - 10
   * - clock tree
     - 11
   * - global route
     - 14
   * - detailed route (0 markers), fill
     - 174
   * - timing ECO (extraction, repairs, routing of 138 nets, extraction)
     - 66
   * - final report, fill, GDS
     - 5
   * - views
     - 2
   * - ``signoff run``
     - 19

The flow repeated the earlier clean runs up to the ECO: +39.3 ps of setup at SS and -5.3 ps of hold at FF on the
routed design, and marker reports of detailed routing identical pass for pass. Detailed route took 31 minutes
longer than before because other sessions shared the cores. The ECO inserted 53 cells, 52 of them BUFx2 hold
buffers where the earlier run took HB4xp67, and its detailed route finished at the first attempt (the DRT-1231 of
the earlier trial on the same database did not recur). The flow's extraction then read setup +44.7 ps at SS and
hold +7.0 ps at FF:

.. code-block:: text

   [INFO FLW-0975] After the repairs, changed nets estimated from global routes, fast: setup WNS 292.6 ps, hold WNS 8.0 ps.
   [INFO FLW-0976] 0 cells removed, 53 added, 16 resized or moved, 0 nets deleted, 138 nets to route again.
   [INFO FLW-0978] 5_7_timing_eco.odb, slow: setup WNS 44.7 ps, TNS 0.0 ps, hold WNS 15.7 ps.
   [INFO FLW-0978] 5_7_timing_eco.odb, fast: setup WNS 295.5 ps, TNS 0.0 ps, hold WNS 7.0 ps.

The run's own ``signoff run`` (at 851a0f6) passed every check but two, as expected: the transition limit now
held (0.288 ns at SS), so the pending row that listed its earlier miss had nothing left under it, which sign-off
reports as a failure of electrical, and the record was pending, still that of c75aaec. We then renewed the record
from the same database (``signoff run --record`` at 757beeb), removed both rows, and ran ``signoff run`` at
59abc35 on the final database of this run (``-D results=``). It read SIGNOFF PASS, with every check passing and the record check comparing its figures with the renewed record. The own checks, the timing views
against flat timing, the clock regions at three corners and the hand-off ran on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run of 94c25a8
     - Release 1.0
   * - Setup WNS, func, SS
     - +74.5 ps
     - +74.3 ps
   * - Hold WNS, FF (func and shift)
     - +7.0 ps
     - +7.0 ps
   * - Worst transition at SS
     - 0.395 ns (limit 0.32)
     - 0.288 ns
   * - Clock-pin slew at TT, clock skew
     - 49.4 ps, 50.2 ps
     - 49.4 ps, 50.2 ps
   * - core_clk latest sink and skew, SS, TT, FF
     - 291.9, 234.1, 207.1 ps; 57.3, 50.4, 55.8 ps
     - the same
   * - Static IR drop
     - 2.41%
     - 2.4% (estimate)
   * - Cells after synthesis, placed
     - 56,373, 63,670
     - 56,373, 63,671
   * - Timing views against flat timing
     - 3,001 port checks outside 8 ps
     - 4,408 port checks, 44 within listed bounds
   * - Verdict
     - SIGNOFF FAIL (transition, record)
     - SIGNOFF PASS (at 59abc35, record check passing)

In the clean run, ``make checks`` passed (25 chains shift, the longest 439 flops; 98.7% of core_clk flops gated;
23.9% SLVT; core_clk latest sink 291.9 ps at SS; idle power 5.8% of full load), and ``make checks_faults`` and
``make views_fault`` rejected every bad input. From a clone of 757beeb on the same database, the timing views of
the corrected views session passed ``check_views_timing`` (4,408 port checks, 4,364 within 8 ps, 44 within their
listed bounds, at most 21.9 ps) and its fault was rejected; ``clock_regions`` passed at SS, TT and FF and rejected
the delayed lane B gate; ``make handoff_views handoff_check`` wrote and read back every view (LEF 623 pins, func
models at SS, TT and FF, the shift model with 50 scan ports, three netlists, SDC of both modes, GDS), and
``make handoff_fault`` rejected all seven bad inputs, among them a model written on a SPEF without a net.

Worst paths by class on this run (``worst_paths_851a0f6.txt``) are those of the clean run of 94c25a8 below,
within 0.2 ps, except tap B's valid into its clock gate's enable, now +218.6 ps at SS.

Excerpts: ``runs/release_signoff_59abc35_excerpts.txt`` (sign-off), ``runs/release_checks_851a0f6_excerpts.txt``
(own checks, views timing, hand-off), ``runs/clock_regions_851a0f6.txt`` and ``runs/worst_paths_851a0f6.txt``.

Worst paths by class
====================

On the clean run, the 20 worst setup endpoints at SS in mode ``func`` all start at the bridge's request fields
and end in lane A's pattern store (+74.5 ps): the word select of one lane still fans out to about 300
multiplexers through three buffers. The next classes are far behind: tap B's valid into its clock gate's enable
(+118.9 ps), the entry table's register read (+143.7 ps) and the FIFO into the header decoder (+189.0 ps). The
request fields no longer need repair buffers across the die (the class led c75aaec at +25.1 ps). What we would
change next is a registered, one-hot word select in each pattern store, which would cut the fan-out per flop to a
few dozen.

The 20 worst hold endpoints at FF are the same in both modes: 15 scan shift paths between neighbouring flops
(+7.0 ps), 3 tap B input ports (+8.0 ps), one pattern SRAM write-data pin and one match-state register file write
enable (+8.1 and +8.3 ps). All are set by the ECO's 8 ps margin, as intended. What limits them is that the ECO
stops repairing at that margin. In mode ``shift`` the worst setup endpoints are the bounded FIFO crossings
(+713.4 ps against their 1000 ps bound).
