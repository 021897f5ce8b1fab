=========================================
Release 1.1: hold buffers at their causes
=========================================

Release 1.0 signs off, but about one cell in eleven exists only to meet hold. This record follows the work that
takes them out at their causes: the baseline of release 1.0, the changes to the tree stage, the global-route
judgment of each run, and the figures before and after.


Baseline: release 1.0
=====================

We built release 1.0 again from a fresh clone of the tag ``v1.0`` (59abc35), with ``build/`` on an empty folder
and 8 threads, through global route (``make global_route``, 16:31 to 18:10). Synthesis through the tree stage
repeated the records exactly: the tree stage's hold repair read ::

   [INFO RSZ-0046] Found 2939 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5361 hold buffers.

and global route's incremental repair found 432 more endpoints. ``scripts/hold_buffers.tcl`` sorts the hold
buffers (instances that the resizer named ``hold<N>``) by the endpoint at the end of their buffer and inverter
chain. The scan flops have only ``QN``, so most functional paths end on an inverter ahead of the endpoint, and the
script looks through it.

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree
     - After global route
   * - Scan shift (``SI``)
     - 916
     - 1,206
   * - Pattern SRAM inputs
     - 1,074
     - 1,098
   * - Match-state register file inputs
     - 135
     - 136
   * - FIFO register file inputs
     - 2,000
     - 2,004
   * - Tap ports (``tapa_*``, ``tapb_*``)
     - 1,039
     - 1,057
   * - Other
     - 197
     - 274
   * - Total
     - 5,361 (390.8 um2)
     - 5,775 (421.0 um2)
   * - Standard cells
     - 62,677 (8,710.4 um2)
     - 63,618 (8,855.5 um2)

The FIFO register files' class is the largest, and almost all of it is on their write side (``wdata_in``,
``wmask_in``, ``waddr_in``, ``wen_in``), which the rx clocks time. The records had counted the pattern SRAMs' share
in the two high-half compare channels only.

The rest of the baseline comes from the release run itself (clean ``make signoff`` of 851a0f6, the section Release
1.0 of the run record Clean sign-off runs), since this rebuild stopped at global route. Its timing ECO added 52 hold
buffers, its final database holds 63,671 cells, and the idle-power check read 37.543 mW of standard-cell power at
full load and 2.180 mW with both links idle (5.8%), an estimate on the macros' typical-only views. Its detailed
route passes, from the pass table of the clean run of 94c25a8, which the release run repeated marker for marker
(run record Detailed route, section Slow tail):

.. list-table::
   :header-rows: 1

   * - Passes
     - Markers at the end
     - Wall time
   * - 0 to 3
     - 1,749
     - 57 min
   * - 4 to 9
     - 374
     - 17 min
   * - 10 to 20
     - 12
     - 40 min
   * - 21 to 35
     - 0
     - 24 min

``make route_judgment`` (``scripts/route_judgment.tcl``) reads the global-route database before any detailed route
is spent. On the rebuilt release 1.0:

.. list-table::
   :header-rows: 1

   * - Compare channel, wd_in band (y 21.7 to 34.0 um)
     - Cell density
     - Guide boxes per gcell
   * - Lane A low half
     - 18.0%
     - 7.7
   * - Lane A high half
     - 54.8%
     - 21.1
   * - Lane B low half
     - 25.5%
     - 9.1
   * - Lane B high half
     - 58.4%
     - 19.4

On the global-route estimate, setup read +33.9 ps at SS and hold +9.7 ps at FF. core_clk's registers read 232.4 to
326.3 ps at SS (spread 93.9 ps) and its 24 macro clock pins 243.4 to 326.3 ps. The estimate is pessimistic for the
clock: the same tree, routed and extracted, read its latest sink at 291.9 ps and a spread of 57.3 ps at SS. We
therefore compare clock figures at global route with this baseline, not with the limits.


Changes in the tree stage
=========================

Three steps now run between the subtree balance and the tree stage's hold repair (specification, sections
Clocking and Scan). The chains are stitched again by a walk of the built tree (``flow/scan_restitch.tcl``), each
macro clock buffer is fed from the level of its subtree whose measured arrival meets its own hold checks, and
where the skew limit stops a macro short, the leaves of the flops that write it are clocked later
(``flow/macro_clock.tcl``). Both tree runs below started from the place stage of the baseline, whose inputs are
unchanged, on 8 threads.

The first tree run stitched the chains by leaf and moved the macro clock buffers up to their column nets, within
a skew bound of 10 ps before core_clk's earliest register and a setup floor of 40 ps. Its tree stage read::

   [INFO FLW-1116] core_clk macro pins kept at or after 212.6 ps at SS and 132.0 ps at FF.
   [INFO FLW-1113] 9 of 24 macro clock buffers moved up their branch, 2 delay buffers ahead of them.
   [INFO FLW-1106] Restitched 25 scan chains by clock leaf: 324 leaf, 31 branch and 9 region crossings; 3 buffers of the old connections removed.
   [INFO RSZ-0032] Inserted 4591 hold buffers.

The restitch worked at once: 916 scan hold buffers became 15. The macros did not. The four high-half pattern SRAMs
wanted their clocks at 125 to 137 ps at FF, and every level that reached that was refused by the skew bound or
came too early, so they stayed on their leaves and their inputs took 1,173 hold buffers. The judgment at global
route failed: both high-half bands stayed at 55.0% and 57.8% density with 21.1 and 19.2 guide boxes per gcell.

The staging flops of the high halves sit among the earliest core_clk registers (the lanes span 146 to 219 ps at FF
on the estimate). The second tree run therefore took a level that comes too early and brought it back with delay
buffers to the skew bound, gave a pin still short at its column net a tap of its own beside the lane driver, and
clocked later the leaves of the flops that still wrote a macro too early, no later than the domain's latest
registers (99.5th percentile) and only while every flop on the leaf kept 40 ps of setup::

   [INFO FLW-1117] 6 of 7 macro clock taps beside the lane drivers kept.
   [INFO FLW-1113] 16 of 24 macro clock buffers moved up their branch, 16 delay buffers ahead of them.
   [INFO FLW-1118] 12 of 17 leaves that write macros short of hold clocked later by 12 delay buffers (latest registers 289.2 ps at SS, 198.0 ps at FF).
   [INFO FLW-1106] Restitched 25 scan chains by clock leaf: 310 leaf, 45 branch and 9 region crossings; 28 buffers of the old connections removed.
   [INFO RSZ-0046] Found 1115 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3152 hold buffers.

Every core_clk macro pin then read at least +4.1 ps of hold at FF before the repair (FLW-1119), and 23 of the 24 at
least +10 ps.


Global-route judgment
=====================

``make route_judgment`` on the global-route database of each run, beside the baseline:

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.0
     - First tree run
     - Second tree run
   * - Hold buffers: scan shift
     - 1,206
     - 29
     - 30
   * - Pattern SRAM inputs
     - 1,098
     - 1,230
     - 19
   * - Match-state register file inputs
     - 136
     - 97
     - 0
   * - FIFO register file inputs
     - 2,004
     - 2,062
     - 2,047
   * - Tap ports
     - 1,057
     - 1,059
     - 1,078
   * - Other
     - 274
     - 283
     - 128
   * - Total
     - 5,775
     - 4,760
     - 3,302
   * - Standard cells
     - 63,618
     - 62,787
     - 61,269
   * - High-half bands, cell density (lane A, lane B)
     - 54.8%, 58.4%
     - 55.0%, 57.8%
     - 46.4%, 46.7%
   * - High-half bands, guide boxes per gcell
     - 21.1, 19.4
     - 21.1, 19.2
     - 16.3, 14.7
   * - Setup at SS, hold at FF (estimate)
     - +33.9, +9.7 ps
     - +47.4, +10.0 ps
     - +32.5, +7.9 ps
   * - core_clk latency at SS (estimate)
     - 232.4 to 326.3 ps
     - 228.5 to 354.2 ps
     - 214.7 to 326.2 ps
   * - core_clk latency at FF (estimate)
     - 147.0 to 237.1 ps
     - 147.2 to 235.7 ps
     - 146.0 to 240.1 ps

The second run meets the judgment's density target in both bands and cuts the guide count there by a quarter.
Its hold buffers are 43% fewer, and what is left is almost all on the FIFO register files' write side and the tap
ports, which this change does not reach. Setup and hold on the estimate are within 2 ps of the baseline. Its
latest core_clk sink is where the baseline's is, but its earliest sinks are now the moved macro pins, and the
spread on the estimate grew by 17.6 ps at SS and 4.0 ps at FF. The estimate reads the tree's spread far above the
extracted one (93.9 against 57.3 ps at SS for release 1.0), so if the routed tree keeps the same offset, the spread
at SS comes to about 75 ps against the limit of 80. That is the figure to read first on its routed database
(``make clock_regions``). Its detailed route was started on that judgment.

The FIFO write side keeps its buffers. The gate of each FIFO's write port sits at the top of the short rx tree,
and its output arrives only 10 to 30 ps ahead of the tap registers that write the FIFO, so no level of that
subtree can be early enough (the tree stage wanted 36 to 43 ps at FF and the gate's first net gave 87 to 91 ps).
The tap registers themselves are port registers, so clocking them later moves the miss onto the tap ports'
own hold.


FIFO write gates
================

Reading the global route of the second run path by path showed where the FIFO write side loses its time. At FF,
on the global-route estimate, a tap register clocks at 88 ps and its data reaches the register file's write input
at 181 ps through three hold buffers, while the register file's ``wclk`` arrives at 108 ps. The write gate
itself is fast (41 ps at its output), but the placer had put it at the centre of its 160 sinks, and its first
buffer drives a 68 fF net on which the register files' clock buffers sit at the far end: 21.6 ps for that buffer,
then 41.6 ps for the wire and the register-file clock buffer. The register files' clock pins and their buffers
lie beside the rx clock port at the die's north edge.

The tree stage therefore gained a step ahead of the macro clocks (``write_gate_clocks`` in
``flow/macro_clock.tcl``): the register files' clock buffers are fed from the gate's output, and the gate moves to
their centre; the stage's detailed placement legalizes it. The write-side registers stay on the gate's first
buffer, over a longer wire, and come later. The move is kept where the delay that hold repair would have to add
at FF, summed over the write inputs and the write-side registers' inputs, falls. A scratch session on the
second run's global route first measured it with the hold buffers still in (write inputs 263 short of 15 ps by
4,110 ps in all, then none). The review of the change (design review rows K8 to K11) asked for the decision on
the bare tree and on the summed deficit instead of the worst slack, which the step now does. The third tree run,
from the same placement, read::

   [INFO FLW-1130] u_gate_fifo_a_write/u_cell: 4 register-file clock buffers on its output, kept. 540 write inputs: worst hold -39.0 to -21.4 ps at FF, 263 to 255 short of 15 ps by 11672 to 6827 ps in all; 482 inputs of its other registers: worst 10.6 to -34.5 ps, 20 to 27 short by 46 to 581 ps.
   [INFO FLW-1130] u_gate_fifo_b_write/u_cell: 4 register-file clock buffers on its output, kept. 540 write inputs: worst hold -35.1 to -20.0 ps at FF, 260 to 256 short of 15 ps by 11527 to 6693 ps in all; 481 inputs of its other registers: worst 10.1 to -30.5 ps, 25 to 34 short by 51 to 483 ps.
   [INFO RSZ-0046] Found 1071 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1828 hold buffers.

The register files' write clocks moved from 87 to 91 ps to 72 to 75 ps at FF on the placement estimate, and the
tree stage's hold buffers fell from 3,156 (the same stage without the step, in the stopped clean run of f87257c)
to 1,828. Its global-route judgment:

.. list-table::
   :header-rows: 1

   * - 
     - Second tree run
     - Third tree run
   * - Hold buffers: scan shift
     - 30
     - 33
   * - Pattern SRAM inputs
     - 19
     - 6
   * - Match-state register file inputs
     - 0
     - 0
   * - FIFO register file inputs
     - 2,047
     - 1,161
   * - Tap ports
     - 1,078
     - 714
   * - Other
     - 128
     - 122
   * - Total
     - 3,302 (240.7 um2)
     - 2,036 (148.4 um2)
   * - Standard cells
     - 61,269 (8,688.6 um2)
     - 59,968 (8,589.9 um2)
   * - High-half bands, cell density (lane A, lane B)
     - 46.4%, 46.7%
     - 46.2%, 46.2%
   * - High-half bands, guide boxes per gcell
     - 16.3, 14.7
     - 16.2, 14.6
   * - Setup at SS, hold at FF (estimate)
     - +32.5, +7.9 ps
     - +37.2, +8.2 ps
   * - core_clk latency at SS (estimate)
     - 214.7 to 326.2 ps
     - 215.3 to 325.1 ps
   * - core_clk latency at FF (estimate)
     - 146.0 to 240.1 ps
     - 146.4 to 239.1 ps
   * - Write-side registers at FF (lane A, lane B)
     - 76.0 to 95.8, 78.3 to 97.3 ps
     - 98.8 to 119.7, 101.3 to 121.8 ps

The tap ports gained too (1,078 to 714). With the write gate beside the port, the rx clock's root net is shorter,
and the tap gate's registers come 2 ps earlier at FF on the global-route estimate (6 ps at SS); we have not traced
how that shift saved a third of their buffers. The write-side registers come about 23 ps later, as the
step expects, and their inputs took some of the hold repair. core_clk is unchanged. The run passed the judgment,
and the release run was started from a fresh clone of the commit that holds the step (6c781e9) in place of the
clean run of f87257c, which was stopped at global route.

In that stopped run the tree stage differed from the second tree run in two figures although its scripts differ
only by a refactoring of two procedures: the restitch removed 3 buffers of the old scan connections instead of 28,
and the repair after it inserted 170 buffers in 40 nets instead of 125 in 23, with 3,156 hold buffers instead of
3,152. The release run of 6c781e9 then read 3 again where the third tree run, with the same scripts and the same
placement, had read 28, so the difference lay in the builds, not the scripts. The restitch reads each chain's first
flop from ``scan_chains.txt`` and rewrites that file with the new chains. The tree runs started from a copy of
the baseline's build, whose list an earlier tree stage had already rewritten, so their restitch took a flop in
the middle of a placed chain for its first flop and fed each chain from that flop's scan input net. The 25 extra
buffers it removed were the input buffers of the ``scan_in`` ports, which were left without loads (read on the
third run's global-route database: no ``scan_in`` port drives a cell, while in the release run's tree each drives
its input buffer). The tree runs' scan and hold-buffer figures therefore rest on broken chains, and the tree stage now
restores global placement's list before it runs (``flow/flow.mk``). The release run is a clean build and was not
affected; its tree stage read 1,835 hold buffers where the third tree run read 1,828.


Release run
===========

The release run was started as ``make signoff`` from a fresh clone of 6c781e9, with ``build/`` on an empty folder
and 8 threads. Synthesis through the tree stage repeated the third tree run's placement exactly (the same sums of
``3_place.odb``), and the tree stage read 1,835 hold buffers with correct chains. Run again in the third tree
run's build after the chain list fix, the tree stage wrote a ``4_cts.odb`` with the same sum as the release
run's (4fe68ae2...), so the stage now repeats from a rerun as from a clean build.

Global route then stopped::

   [INFO RSZ-0038] Inserted 516 buffers in 310 nets.
   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 4%
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route had no overflow. The route after the stage's design repair left 8 gcells one horizontal track over
capacity, in lane A at x 59.9, 112.9 and 125.4 um and in lane B at x 284.4, 285.0 and 320.3 um, at y 31.4 to 53.6
um, on the pattern stores' read and compare nets above the write-data bands, while M4 to M7 used 32%, 15%, 24%
and 7% of their tracks. The trial runs had passed the same step with broken chains, so the design sits at the edge
of the router's capacity there. M4 to M7 now give up 5% of their tracks instead of 10% (``flow/route_layers.tcl``,
3cdd7f2). The clone was brought to 3cdd7f2 and ``make signoff`` continued in the same build: its stamps matched up
to the tree stage, whose inputs 3cdd7f2 does not change, and global route ran again. It read no overflow, and its
judgment (``make route_judgment``):

.. list-table::
   :header-rows: 1

   * - 
     - Third tree run
     - Release run
   * - Hold buffers: scan shift, pattern SRAM, match-state, FIFO, tap ports, other
     - 33, 6, 0, 1,161, 714, 122
     - 37, 0, 0, 1,169, 710, 117
   * - Total
     - 2,036
     - 2,033 (148.2 um2)
   * - Standard cells
     - 59,968
     - 60,032 (8,598.4 um2)
   * - High-half bands, cell density (lane A, lane B)
     - 46.2%, 46.2%
     - 46.0%, 46.7%
   * - Setup at SS, hold at FF (estimate)
     - +37.2, +8.2 ps
     - +45.0, +8.2 ps
   * - core_clk latency at SS, FF (estimate)
     - 215.3 to 325.1, 146.4 to 239.1 ps
     - 216.1 to 324.4, 146.8 to 238.6 ps

Detailed route started on that judgment.

Its detailed route (8 threads, started at 01:08 with nothing else running on the machine but the judgment's
first minutes) read, from the router's log and its marker reports after passes 5, 10 and 20 (whose file times give the later
bands' wall times):

.. list-table::
   :header-rows: 1

   * - Passes
     - Markers at the end, release 1.0
     - Wall time, release 1.0
     - Markers at the end, release run
     - Wall time, release run
   * - 0 to 3
     - 1,749
     - 57 min
     - 268
     - 104 min
   * - 4 to 9
     - 374
     - 17 min
     - 3 (after pass 10)
     - 6 min
   * - 10 to 20
     - 12
     - 40 min
     - 1
     - 3 min
   * - 21 to the end
     - 0 after pass 35
     - 24 min
     - 0 after pass 53
     - 9 min

The markers fell far faster than in release 1.0, and the slow tail of the high-half bands is gone, but the first
passes took longer (passes 0 to 3: 26.7, 39.8, 23.5 and 14.4 min). After pass 10 three markers were left (two
end-of-line keep-outs on M4 in lane B's high half and one M2 spacing), so the target of no marker after pass 10
is missed. From pass 13 on one marker stayed: a Metal Spacing on M2 between ``u_lane_a/u_pattern_store/net9494``
and the pin edge of lane A's high-half pattern SRAM 1, at (126.81, 34.20) um, at the top of the write-data band.
It stayed through pass 52 and went in pass 53, one of the router's stubborn-tile passes, so the route stage ended
with no marker after 2 h 08 min (``Elapsed time: 2:08:09``, peak memory 30.2 GB), against 2 h 20 min to 2 h 55 min
for release 1.0.

Timing ECO of the release run
-----------------------------

The flow's extraction of the routed design read +49.5 ps of setup at SS and +3.1 ps of hold at FF before the ECO
(release 1.0: +39.3 and -5.3 ps). The ECO's repair session (03:24 to 03:35) chose 24 new cells and 20 resized or
moved ones and estimated +8.1 ps of hold at FF; its apply session added the 90 nets of the 28 cells that abut them
(FLW-0987) to the 169 nets routed again, and its detailed route ended with no marker at the first attempt
(03:35 to 04:27): no DRT-1231, no FLW-0980 or FLW-0979, and no reroute list written. Extracted again::

   [INFO FLW-0978] 5_7_timing_eco.odb, slow: setup WNS 49.2 ps, TNS 0.0 ps, hold WNS 21.2 ps.
   [INFO FLW-0978] 5_7_timing_eco.odb, fast: setup WNS 285.2 ps, TNS 0.0 ps, hold WNS 3.5 ps.

Hold at FF came out 4.6 ps below the ECO's estimate (release 1.0: 1.0 ps below), so the target of +7.0 ps at FF is
not met on the flow's extraction; sign-off's own figure had not been read when this was written. Whether a second
ECO run from the same routed database ends alike (``make eco_repeat``) has not been run.

Sign-off of the release run
---------------------------

``make signoff`` then wrote the final database, GDS and views and started ``signoff run``. When this was written its
timing, electrical, crossings, equivalence, LVS, power and gate-level groups had passed and the rest was still
running. It ended with ``SIGNOFF FAIL blanding_atr (not signed off): 28 passed; failed: record``: the only
failing item was the record's cell area, 8,600.5 um2 against release 1.0's recorded 8,860.1 um2, outside the 2%
band, since the record has not been renewed for 1.1. The own checks that ``make signoff`` runs after it had not
finished at the stop. From its timing reports (``timing/<mode>/<corner>/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.0
     - Release run of 1.1
   * - Setup, func, SS / TT / FF
     - +74.3 / +299.4 / +378.1 ps
     - +88.7 / +323.0 / +381.9 ps
   * - Setup, shift, SS
     - +713.4 ps
     - +711.4 ps
   * - Hold, func, SS / TT / FF
     - +18.9 / +15.7 / +7.0 ps
     - +26.0 / +10.6 / +0.7 ps
   * - Hold, shift, FF
     - +7.0 ps
     - +0.7 ps

Setup at SS meets the target of +50 ps. Hold at FF does not meet +7.0 ps: its worst endpoint is a tap port path,
``tapb_end`` into ``u_tap_b/captured_end`` (+0.7 ps), whose input delay sits at the tap registers' mean clock
arrival (87.5 ps) while that register clocks at 100.8 ps; the worst register-to-register path reads +8.1 ps.
The flow's ECO had estimated +8.1 ps at FF, so sign-off's port budget and the flow's differ at the ports by
about 7 ps; the ECO's hold margin does not cover it.

Tap inputs' hold at the ECO
---------------------------

``make correlate`` on the release run's final database (``correlation_3cdd7f2.txt``) compared the flow's timing with
sign-off's endpoint by endpoint. At FF the register paths agree to 0.0 ps, but every tap B input reads 2.8 ps more
hold in the flow than at sign-off, and every tap A input 1.2 ps more. The inputs count from the register nearest
the mean clock arrival (``at_mean_arrival``). With both corners loaded, the flow picks the register nearest the mean
at the worse of the two corners. Sign-off loads FF alone and picks the one nearest the FF mean
(``u_tap_b/captured_data[14]``), whose early arrival is 2.8 ps sooner.

That explains only part of the miss. The same correlation run on the database before the ECO, with the ECO's own
parasitics, read ``u_tap_b/captured_end`` at +10.1 ps in the flow, above the ECO's 8 ps margin, so the ECO left it
alone. After the ECO it read +3.5 ps. Its path is the port net, the input buffer ``input1418`` and the register,
and the port net's capacitance fell from 11.2 to 7.5 fF: the ECO's detailed route had routed ``tapb_end`` again past
the new hold buffers on its row (``hold13621`` and ``hold13637``, about 23 um from the input buffer). Of the
endpoints under 40 ps before the ECO, this was the only one that lost more than 5.1 ps.

The ECO session now moves each tap's min input delay by the difference between the flow's reference register and
the one that sign-off would pick at FF (FLW-1141), and by 4 ps more for port nets that its route may change
(specification, section Closure margins). On the release run's routed database this read::

   [INFO FLW-1141] rxa_clk: reference u_reset_rxa_from_core/async_first$_DFF_PN0_/CLK, sign-off's at FF u_tap_a/captured_data[137]$_DFF_P_/CLK, 1.0 ps later; min input delay -5.0 ps.
   [INFO FLW-1141] rxb_clk: reference u_fifo_b/write_gray[1]$_SDFFE_PN0P_/CLK, sign-off's at FF u_tap_b/captured_data[105]$_DFF_P_/CLK, 2.7 ps later; min input delay -6.7 ps.
   [INFO FLW-0975] Before the ECO, fast: setup WNS 285.2 ps, hold WNS -3.1 ps.
   [INFO RSZ-0046] Found 115 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 116 hold buffers.
   [INFO FLW-0975] After the repairs, changed nets estimated from global routes, fast: setup WNS 285.2 ps, hold WNS 8.0 ps.

The ECO now takes 116 hold buffers where it took 23.

ECO trial on the release run's routed database
----------------------------------------------

Since synthesis through detailed route repeat exactly at 8 threads, we ran the changed ECO stage on the release
run's routed database first, in a trial build (``make timing_eco`` at the stage inputs of a85b2b8, from a copy of
the release run's stages up to the route, whose stamps matched), then ``make final views`` and ``signoff run -j 4``.
The ECO added 116 hold buffers and one repeater and resized or moved 20 cells. Its apply session routed the 142 pin
nets of 54 abutting cells again as well (402 nets in all), and its detailed route ended with no marker at the
first attempt: no DRT-1231, no FLW-0980 or FLW-0979, and no reroute list. The repair session took 18 min, the
apply session 45 min and the extraction 9 min. Extracted again::

   [INFO FLW-0978] 5_7_timing_eco.odb, slow: setup WNS 49.3 ps, TNS 0.0 ps, hold WNS 20.8 ps.
   [INFO FLW-0978] 5_7_timing_eco.odb, fast: setup WNS 285.8 ps, TNS 0.0 ps, hold WNS 8.1 ps.

Sign-off of that final database read ``SIGNOFF FAIL blanding_atr (not signed off): 28 passed; failed: record``.
The only failing item was again the record's cell area (8,607.2 um2 against 8,860.1 recorded). From its
``report.json``:

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.0
     - Release run (ECO before the change)
     - ECO trial
   * - Setup, func, SS / TT / FF
     - +74.3 / +299.4 / +378.1 ps
     - +88.7 / +323.0 / +381.9 ps
     - +88.7 / +324.1 / +382.4 ps
   * - Setup, shift, SS
     - +713.4 ps
     - +711.4 ps
     - +711.4 ps
   * - Hold, func, SS / TT / FF
     - +18.9 / +15.7 / +7.0 ps
     - +26.0 / +10.6 / +0.7 ps
     - +32.7 / +16.9 / +8.1 ps
   * - Hold, shift, FF
     - +7.0 ps
     - +0.7 ps
     - +8.1 ps
   * - Worst tap input, hold at FF
     - 
     - +0.7 ps (``tapb_end``)
     - +8.5 ps (``tapb_start``)

The worst hold at FF is now a register path (``u_lane_a/u_dword_rotator/stage3_data[197]``, scan input). On the
same database ``scripts/hold_buffers.tcl`` counted 2,149 hold buffers (scan shift 44, pattern SRAM 6, state 0,
FIFO 1,169, tap ports 811, other 119) among 60,149 standard cells, and ``make check_idle_power`` read 37.118 mW of
standard-cell power at full load and 2.097 mW idle (5.6%), estimates on the macros' typical-only views.

``make eco_repeat_fault`` in the trial build moved one new cell of the trial's ECO result by one site, and
``scripts/eco_compare.sh`` rejected it, naming the edit and the DEF line that differ.

Clean release run of a85b2b8
----------------------------

``make signoff`` from a fresh clone of a85b2b8, with ``build/`` on an empty folder and 8 threads, started at
06:41. Its databases through the route stage have the same SHA-256 sums as the first release run's
(``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_4_route_base.odb``), and its detailed route repeated the
marker counts pass for pass (33,489, 7,295, 5,727 and 268 after passes 0 to 3, 3 after pass 10, none at the end).
Global route ended at 07:45 and the route stage at 10:04 (2 h 19 min with the trial's sign-off and checks running
beside it on 4 cores). The timing ECO ran from 10:04 to 11:43.

Its ECO and the trial's, two runs of the same ECO stage from the same routed database, ended alike
(``eco_repeat_a85b2b8.txt``, from ``scripts/eco_compare.sh``): the same edits file, the same DEF of the result
(1,946,194 lines, one sum), and the same SHA-256 sum of ``5_7_timing_eco.odb``. Both routed at the first
attempt: no DRT-1231, no FLW-0980 or FLW-0979, no reroute list.

Its final database, GDS and views were written from 11:43 on. ``6_final.odb``, ``6_final.def`` and ``6_final.v``
have the same SHA-256 sums as the trial build's, ``6_final.spef`` differs in its date line only, and
``6_final.gds`` in its date records only (the same sum over every other record). The run's own ``signoff run``
(at a85b2b8, before the record was renewed) read ``SIGNOFF FAIL blanding_atr (not signed off): 28 passed; failed:
record``, on the cell area alone (8,607.2 um2 against 8,860.1 recorded), with setup +88.68 ps and hold +8.05 ps as
its worst figures, the trial's. Its own checks were still running when this was written.

Release 1.1
-----------

The record was renewed from the same database (``signoff run --only placement --record``, cell area 8,607.2 um2,
d2db2e3), and ``signoff run --release -j 4`` at d2db2e3 on the trial build's final database read
``SIGNOFF PASS blanding_atr: 29 passed`` with the record check passing (``release_signoff_d2db2e3_excerpts.txt``).
The own checks, their bad inputs, the timing views against flat timing, the hand-off with its read-backs and their
bad inputs, and the clock regions at SS, TT and FF ran on that database in the trial build and all passed
(``release_checks_a85b2b8_excerpts.txt``, ``clock_regions_a85b2b8.txt``).

.. list-table::
   :header-rows: 1

   * - Target of 1.1
     - Release 1.0
     - Release 1.1
   * - Hold buffers in the final database, at most half of 1.0's
     - 5,827
     - 2,149 (met)
   * - Cells in the final database, at most 61,000
     - 63,671
     - 60,149 (met)
   * - Standard-cell power at full load, below 1.0's
     - 37.543 mW
     - 37.118 mW (met, estimate)
   * - Idle power, at most 18% of full load
     - 5.8%
     - 5.6% (met, estimate)
   * - No detailed-route marker after pass 10
     - 12 after pass 20
     - 3 after pass 10 (missed)
   * - Detailed-route wall time, 8 threads
     - 2 h 20 min to 2 h 55 min
     - 2 h 08 min and 2 h 19 min
   * - Hold at FF, both modes, at least +7.0 ps
     - +7.0 ps
     - +8.1 ps (met)
   * - Setup at SS, at least +50 ps
     - +74.3 ps
     - +88.7 ps (met)
