=====================================
Layout of the FIFO reset handshake
=====================================

Release 1.2's FIFO reset wait ended when the other side's synchronized pointer read 0. A write pointer that stood
at 0 modulo 32 also reads 0, so after a short pulse whose rx copy acted an edge late the read side took the stale
0 for the reset one and read 32 slots. This record follows the RTL mend, the two flow changes that went with it,
and the one layout that they all went through.


The change
==========

Each side of ``beat_fifo`` now registers its own reset (``write_resetting``, ``read_resetting``) and sends it to
the other side through a two-flop synchronizer. After its reset a side waits until it has seen that flag high and
then low, and the read side holds its pointer at 0 while it sees the write side's flag. The first version
(01395f3) cleared the write side's seen bit at its own reset, and the case in which the core copy acts and
releases before a slower rx copy acts then left the write side waiting for good, so that the FIFO could never
read full; c527110 keeps a read-side flag that the write side sees while it runs until its next wait takes it.
The specification's Resets section gives why the waits end and delay no beat.

``make check_fifo_reset`` simulates ``beat_fifo`` alone. On release 1.2's RTL the new cases failed::

   FAIL: at 191.000 ns: case A (write pointer 0): 32 beats left the FIFO after the short pulse, none expected
   FAIL: at 451.000 ns: case B (write pointer 32): 32 beats left the FIFO after the short pulse, none expected

On 01395f3 only the new wait check of case D failed (``the write side's wait has not ended``), and on c527110 every
case passes. The check rejects four bad inputs in CI: no write-side wait, the read side ending its wait on a
pointer of 0, the write side forgetting a read-side flag seen while it runs, and the read-side flag inverted into
the write side's synchronizer. ``signoff run --only lock,design,bench`` read 18 of 18 bench items on the new RTL,
the ``resets`` run included.

Two flow changes went into the same layout. The tree stage's subtree balance leaves the FIFO write gates to the
write-gate step (FLW-1133), since in release 1.2 a delay buffer ahead of each gate made the write-gate step put its
moves back. The timing ECO gives the scan inputs the tap ports' hold budget (sign-off's reference register at FF,
less 4 ps for port nets that the ECO routes again), since ``scan_in[10]`` read +3.3 ps of hold in mode shift at FF
in release 1.2.


Layout run
==========

``make signoff`` from a fresh clone of c527110 (build r16), ``build/`` on an empty folder, 8 threads, started at
02:22. Synthesis gave 55,533 cells (sign-off's size check counts 51,246 against at most 75,000). The tree stage
left both write gates out of the balance and kept both moves::

   [INFO FLW-1133] u_gate_fifo_a_write/u_cell is left to the write-gate step.
   [INFO FLW-1130] u_gate_fifo_a_write/u_cell: 4 register-file clock buffers on its output, kept. 540 write inputs: worst hold -37.3 to -21.6 ps at FF, ...
   [INFO FLW-1130] u_gate_fifo_b_write/u_cell: 4 register-file clock buffers on its output, kept. 540 write inputs: worst hold -36.6 to -18.8 ps at FF, ...
   [INFO FLW-1132] 2 of 2 gates with register-file clocks feed them from their output.

Hold repair in the tree stage inserted 1,861 buffers (1.1: 1,828; 1.2: 3,751). Global route ended with no overflow
and 58,382 cells at 56.2% utilization. Detailed route ran from 03:03 and took 1 h 03 min. Markers after each pass,
from the router's log::

   passes 0 to 7:   33,497  7,303  5,799  262  24  4  4  0

The route stage's database read setup -7.5 ps at SS and hold -7.1 ps at FF on the flow's extraction, and the
ECO's estimate after its repairs +26.0 ps and +8.0 ps (FLW-0975). The timing ECO moved the scan inputs' min input delays by
their references (``core_clk: ... 0.1 ps later; min input delay -4.1 ps on 20 ports``), inserted 146 hold buffers
and changed 186 cells, and its detailed route ended at the first attempt with no marker.


Sign-off
========

The run's own ``signoff run`` read ``SIGNOFF FAIL blanding_atr (not signed off): 28 passed; failed: record``, with
the cell area (8,551 um2 against 8,783.8), the exceptions (76 against 60) and excepted endpoints (1,882 against
1,834), which the new synchronizers' bounds add, and setup at SS (+17.8 ps against +74.3 ps) out of the record.
The record was renewed on that database (``signoff run --only placement,exceptions,slack --record``, f41ab75), and
``signoff run --release`` at f41ab75 on the same database read ``SIGNOFF PASS blanding_atr: 29 passed``. The
own checks below decide that the layout is still not signed off.

Setup at SS is +17.8 ps, from ``u_bridge/lane_cfg_address[16]`` to lane B's pattern store
``access_read_data[25]``. The launch is on the configuration gate's leaf at 252 ps, the capture on lane B's
branch 1 at 224 ps, and the word select reaches the endpoint through a BUFx2 that drives 23 loads at 0.15 ns of
slew. In release 1.2 the same path read +69.8 ps: a launch-leaf delay put its capture leaf 16 ps later and its data
arrived 24 ps earlier. Hold reads +7.3 ps at FF in both modes, from lane B's pattern store ``staging[4]`` to an
SRAM's ``wd_in[4]``.

Own checks
==========

All own checks and bad inputs passed except two. ``check_scan_chains`` found the integration notes' chain table
still at release 1.2's lengths (14 chains); the table was written again from this build, and the check then read
``PASS: the documents, the RTL and the netlist agree on 25 scan chains`` on the same ``6_final.odb``.
``check_clock_targets`` failed at SS::

   [WARNING FLW-0956] core_clk spread 101.1 ps from u_lane_b/u_pattern_store/gen_memory[1].u_memory/u_macro/clk at 229.2 ps to u_fifo_b/gen_regfile[0].u_regfile/u_macro/rclk at 330.3 ps, above 80 ps.
   [ERROR FLW-0957] 1 of 2 core_clk targets missed at the slow corner, ...

``scripts/hold_buffers.tcl`` on the final database counted 2,294 hold buffers (scan shift 37, pattern SRAM 68,
state 0, FIFO 1,154, tap ports 779, other 256) among 59,386 standard cells. Idle standard-cell power is 5.9% of
full load (2.183 of 37.068 mW, estimate), SLVT 24.9%, gate coverage 98.6%. The timing views matched the flat
timing on 4,408 port checks, 42 within their listed bounds (largest 17.0 ps).

A ``make route_judgment FLOW_CORES=4``, started in the same build while its own checks ran, reran synthesis to
placement because the thread count is part of every stage's hash, and it stopped the run's view and hand-off
targets. Its results were byte-identical to the run's (``cmp`` of ``1_2_yosys.v``, ``3_place.odb`` and
``6_final.odb`` against a copy taken before), the stamps were put back, and ``make views_fault check_views_timing
check_views_timing_fault handoff handoff_fault clock_regions_fault`` then ran on the unchanged final database
(``make -k``). The view checks passed and rejected their bad inputs, and ``make clock_regions`` failed on the same
spread (``FAIL: core_clk skew at SS is 101.1 ps``, 76.3 ps at TT, 73.1 ps at FF; latest sink 330.3, 260.9 and
225.2 ps), so the hand-off, which needs it, was not built, and its bad-input check found no hand-off to read. The global-route judgment was not run for this layout.


Spread
======

By clock branch at SS on the extracted final database (a scratch copy of ``scripts/clock_targets.tcl`` that
groups the sinks by the branch buffer above them), only lane B's branch 15 lies outside the band:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Latest at SS
   * - lane B branch 15 (272 sinks, FIFO B's register files' read clocks among them)
     - 308.7 to 330.3 ps
   * - next latest branches (lane B 14 and 13, lane A 10)
     - 300.1, 298.6, 298.1 ps
   * - earliest sink (lane B's pattern SRAM clock, on its column net)
     - 229.2 ps

The tree stage's balance had given branch 15 one BUFx2 (``from 257.4 to 276.4 ps with 1 buffers, target 280.4
ps``). Routed, that buffer drives 13 fF at 76 ps of slew and the branch buffer after it takes 38 ps, so the branch
came 44 ps later than its estimate. A scratch session of the timing ECO on the route stage's database measured the
branch with its balance buffer as BUFx3, BUFx4, BUFx6f and BUFx12 (317.1, 319.6, 303.5 and 305.6 ps on the
session's estimate), and with the buffer removed (298.4 ps, but branch 14 rose from 299.9 to 309.0 ps, because the
column net then carried branch 15's wire too).

The swap to BUFx6f went into the timing ECO (39f3d16) and its stage ran again on a copy of r16's build (r17). The
first session stopped at its first ``repair_timing``::

   [INFO FLW-1134] clock_lane_b_branch_15: latest sink 330.3 ps at SS, bound 301.1 ps; balance buffers clock_delay_25 swapped for BUFx6f.
   [ERROR EST-0104] inconsistent parasitics state

An ``odb`` master swap ahead of the repairs leaves the estimator's state behind, as the ECO's own slew step already
notes for its swaps after them; setting the parasitics up again after the swap (``estimate_parasitics
-global_routing`` and the SPEF read again) did not help in a scratch session. The change was taken out again
(653c88d), and the spread stays open in ``signoff/pending``. A third scratch session measured and swapped on the
extracted routing before the estimator's set-up, cleared the constraints' reference registers and then ran the
stage's own set-up and first repair: the setup repair ran (``Repairing 7 out of 7``) without EST-0104, and the
session read setup -7.5 ps at SS and hold -7.3 ps at FF before its repairs. That order, put into the timing ECO,
is the next change, and it needs one more layout; it was not run through the rest of the ECO, detailed route or
sign-off in this round.


Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (6f4f3da)
     - This layout (c527110)
   * - Hold buffers in the final database
     - 4,043
     - 2,294
   * - Standard cells in the final database
     - 62,216
     - 59,386
   * - Standard-cell power at full load (estimate)
     - 38.032 mW
     - 37.068 mW
   * - Hold at FF, func and shift
     - +8.0, +3.3 ps
     - +7.3, +7.3 ps
   * - Setup at SS
     - +69.8 ps
     - +17.8 ps
   * - core_clk spread at SS
     - 74.8 ps
     - 101.1 ps
   * - Markers after pass 10, detailed-route time
     - 2, 1 h 11 min
     - none (0 after pass 7), 1 h 03 min
   * - ECO's detailed route
     - retry after DRT-1231
     - first attempt

Not run for this layout: ``make route_judgment``, ``make eco_repeat`` and ``make signoff_base``.
