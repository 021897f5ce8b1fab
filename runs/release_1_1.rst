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
own hold. Both are open.
