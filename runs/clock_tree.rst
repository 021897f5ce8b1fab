=====================================
First clock tree on the planned trunk
=====================================

The clock-tree hook builds the planned ``core_clk`` structure before the tree builder runs: a spine from the
mid-north pin to mid-height, trunk arms east and west to the centres of the lanes' pattern SRAMs, the two lane
gates at the arm ends and the configuration gate at the foot of the spine, and taps for the ungated registers of
each region. The macros' clock pins are taken off their nets first and hung on the register tree afterwards, and
clock wires are estimated on M5. The tree builder then makes subtrees only below the gates and taps::

   [INFO FLW-0940] 32 macro clock pins taken off their clock nets.
   [INFO FLW-0941] Subtrees below rxa_clk_tap, config_clk, fifo_a_write_clk, fifo_b_write_clk, lane_a_clk,
   lane_b_clk, tap_a_clk, tap_b_clk, core_clk_tap_west, core_clk_tap_east, core_clk_tap_centre, rxb_clk_tap,
   ring_clk.

After the tree the SDC is read again with the clock propagated, timing is repaired at the slow and fast corners
and the design is legalized. Each macro clock pin gets its own buffer beside the nearest register leaf, because
hanging the 25 fF pins straight on leaf nets pushed the lane spread to 130 ps, and the shallower subtrees are
padded with delay buffers by their latency at the slow corner.

The first global route used the platform's 25% adjustment on every layer. It took 25 minutes and failed with an
overflow of 36 on M4 and M6 around lane A's high-half state register file (GRT-0116), while M6 and M7 carried under
30% of their tracks. With 0.20 on M2 and M3, 0.10 on M4 to M7 and clock nets on M4 to M7, it ended with none. Both corners then showed no negative setup or hold slack, after the tree with
placement parasitics and again after global routing::

   Total          5511630       1302917           23.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 882376 um

Worst slacks in ps from the flow's timer (not sign-off):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - After the tree
     - +26.0
     - +279.4
     - +13.4
     - +8.6
   * - Global route
     - +4.3
     - +277.2
     - +22.9
     - +5.1

The worst setup path at global route ends on scan-enable pins. The flow's SDC times the scan ports against all
four clocks from the ideal edge, so 3,917 scan_en and scan_in endpoints missed hold by the insertion delay and
took a large part of the 5,802 hold buffers. Timing each scan port against its own chain's clock is the fix to
try next. The clock-gating checks of the three regional gates pass with +178, +290 and +264 ps of enable setup
slack at the slow corner and +174, +184 and +118 ps of hold slack at the fast corner, without an exception.

The clock targets are missed. Latency of ``core_clk`` sinks by region, in ps, at global route:

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - Slow min
     - Slow max
     - Fast min
     - Fast max
   * - lane A (gated)
     - 4,200
     - 299.9
     - 400.5
     - 196.5
     - 269.5
   * - lane B (gated)
     - 4,200
     - 310.3
     - 407.4
     - 199.1
     - 267.5
   * - configuration (gated)
     - 239
     - 283.8
     - 330.3
     - 164.4
     - 192.3
   * - ungated, centre
     - 72
     - 281.2
     - 330.7
     - 169.6
     - 201.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - After the tree
     - At global route
   * - core_clk insertion, slow
     - at most 350 ps
     - 363.9 ps
     - 407.4 ps
   * - core_clk spread, slow
     - at most 80 ps
     - 95.6 ps
     - 126.2 ps
   * - core_clk spread, fast
     - at most 80 ps
     - 70.2 ps
     - 105.1 ps
   * - cells, utilization
     -
     - 62,543, 56.6%
     - 62,949, 56.7%
   * - SLVT share
     - at most 35%
     - 25.4%
     - 25.3%

Each lane subtree alone spreads by about 100 ps at the slow corner, and its latency below the gate is about
290 ps against the 190 ps of the plan, so the lane subtrees set both misses. The global route adds about 40 ps
over the placement estimate. These figures are from the flow's own reports with global-route parasitics, not from
sign-off, and the macros' timing rests on their typical-only view. The lane subtrees are the next work: a
balanced distribution below each lane gate sized for its 4,200 sinks, with the shallower subtrees padded to it.
