====
Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup figures at the slow corner in
functional mode, in ps. Hold, overflow and DRC stay empty until a run reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - First synthesis, ENTRIES = 16
     - First synthesis and the ENTRIES value
     - synthesis
     -
     -
     -
     -
     -
     - 62,360
     - 8,044.9
   * - Trial global route, FIFO pairs above the compare channels
     - FIFO register files moved to the lane corner
     - global route, no clock tree
     -
     -
     -
     - 5,816
     -
     -
     -
   * - Trial global route, FIFO pairs in the lane corners
     - FIFO register files moved to the lane corner
     - global route, no clock tree
     -
     -
     -
     - 15
     -
     -
     -
   * - Full-size placement, ENTRIES = 12
     - First full-size placement
     - detailed placement
     - +200.9 (ideal clocks)
     - 0
     -
     -
     -
     - 55,102
     - 7,988.4
   * - Planned trunk and regional gates, clock tree and global route
     - First clock tree on the planned trunk
     - global route
     - +4.3
     - 0
     - +5.1 (fast)
     - 0
     -
     - 62,949
     - 8,744.6
   * - First detailed route, stopped unfinished
     - First detailed route (unfinished)
     - detailed route, iteration 16
     -
     -
     -
     - 0
     - 2 router markers
     -
     -
   * - Margins before routing, wide rule at the tree, routed, sign-off without the timing ECO
     - Margins before routing and the first routed sign-off
     - detailed route, final report and GDS; sign-off
     - -6.5 (sign-off)
     - -6.5
     - -11.0 (FF, sign-off)
     - 0
     - 0 router markers
     - 62,354 (global route)
     - 8,712.8 (global route)
   * - Binary state encodings, macro straps at 1.08 um, routed; sign-off without the timing ECO
     - Binary state encodings, a denser macro grid and the replayed ECO
     - detailed route, final report and GDS; sign-off (recorded); ECO stopped twice at DRT-1231
     - +39.5 (sign-off)
     - 0
     - -31.1 (FF, sign-off)
     - 0
     - 1 router marker
     - 62,860 (routed)
     - 8,715.3 (routed)
   * - Spacing rule on the trunk from the tree on, regrouped clock leaves, slew margin 30%
     - Clock estimates, column drivers and a sizing-only ECO
     - detailed route; extraction
     - -4.6 (flow extraction)
     - -4.6
     - -5.4 (SS, flow extraction)
     - 0
     - 0 router markers
     -
     -
   * - Column drivers in the lane subtrees, measured balance, routed, sizing-only ECO; sign-off (recorded)
     - Clock estimates, column drivers and a sizing-only ECO
     - detailed route, timing ECO, final report and GDS; sign-off
     - +25.1 (sign-off)
     - 0
     - +1.9 (FF, sign-off)
     - 0
     - 0 router markers
     - 62,054 (routed)
     - 8,717.9 (routed)
   * - Clean checkout of 1b630b7 (the flow of c75aaec), make signoff stopped at the timing ECO
     - Clean sign-off runs
     - detailed route; extraction (databases identical to c75aaec's)
     - +18.4 (flow extraction, before the ECO)
     - 0
     - +1.6 (FF, flow extraction, before the ECO)
     - 0
     - 0 router markers
     - 62,049 (global route)
     - 8,716.9 (global route)
   * - Request fields per lane, fixed outline (e959d7c), placed
     - Flow and sign-off correlation
     - placement
     - +207.1 (placement, ideal clocks; c75aaec +152.3)
     - 0
     -
     -
     -
     - 55,883
     - 8,069.8
   * - Clean make signoff of 94c25a8 (the design of e959d7c), one command from a fresh clone
     - Clean sign-off runs
     - detailed route, timing ECO, final report and GDS; sign-off (FAIL: transition, record)
     - +74.5 (sign-off)
     - 0
     - +7.0 (FF, sign-off)
     - 0
     - 0 router markers
     - 63,670 (placed)
     - 8,861.5 (final)
   * - Clean make signoff of 851a0f6, one command from a fresh clone; sign-off at 59abc35 (release 1.0)
     - Clean sign-off runs, section Release 1.0
     - detailed route, timing ECO, final report and GDS, views; sign-off PASS with the record check, hand-off
     - +74.3 (sign-off)
     - 0
     - +7.0 (FF, sign-off)
     - 0
     - 0 router markers
     - 63,671 (placed)
     - 8,860.1 (final)
   * - Release 1.0 rebuilt from the tag v1.0 (59abc35), through global route
     - Release 1.1, section Baseline
     - global route
     - +33.9 (estimate)
     -
     - +9.7 (FF, estimate)
     - 0
     -
     - 63,618
     - 8,855.5
   * - First tree run of release 1.1 (scan restitch, macro clocks), from the baseline's placement
     - Release 1.1, section Changes in the tree stage
     - global route; judgment failed (bands 55.0%, 57.8%)
     - +47.4 (estimate)
     -
     - +10.0 (FF, estimate)
     -
     -
     - 62,787
     -
   * - Second tree run of release 1.1 (macro clock taps, leaf delays), from the baseline's placement
     - Release 1.1, section Global-route judgment
     - global route, judgment passed; detailed route stopped in pass 1 by the session's end
     - +32.5 (estimate)
     -
     - +7.9 (FF, estimate)
     - 0
     - 32,167 markers after pass 0
     - 61,269
     - 8,688.6
   * - Clean make signoff of f87257c, one command from a fresh clone
     - Release 1.1, section FIFO write gates
     - stopped in global route, in favour of the third tree run's commit
     -
     -
     -
     -
     -
     -
     -
   * - Third tree run of release 1.1 (FIFO write gates), from the baseline's placement
     - Release 1.1, section FIFO write gates
     - global route, judgment passed
     - +37.2 (estimate)
     -
     - +8.2 (FF, estimate)
     - 0
     -
     - 59,968
     - 8,589.9
   * - Release run: make signoff from a fresh clone of 6c781e9, continued at 3cdd7f2 in the same build
     - Release 1.1, section Release run
     - global route stopped (GRT-0116) at 6c781e9; at 3cdd7f2 global route, judgment passed, detailed route (2 h 08 min), timing ECO running
     - +45.0 (estimate)
     -
     - +8.2 (FF, estimate)
     - 0
     - 3 markers after pass 10, 0 after pass 53
     - 60,032
     - 8,598.4
   * - Trial build: the changed ECO (tap inputs' hold budgets, a85b2b8) on the release run's routed database; sign-off, release
     - Release 1.1, sections ECO trial and Release 1.1
     - timing ECO, final report and GDS, views; sign-off; own checks, hand-off, clock regions; signoff run --release at d2db2e3
     - +88.7 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0 router markers
     - 60,149
     - 8,607.2
   * - Clean release run: make signoff from a fresh clone of a85b2b8
     - Release 1.1, section Clean release run of a85b2b8
     - through sign-off (same databases as the first release run through the route stage and as the trial from the ECO on); own checks running
     - +88.7 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 3 markers after pass 10, 0 after pass 53
     - 60,149
     - 8,607.2
   * - Layout of the FIFO reset wait: make signoff from a fresh clone of acfb0a2 (r14)
     - Release 1.2, section Frozen pins
     - stopped in global route: CI on the same RTL found 52 test ports off the pin map
     -
     -
     -
     -
     -
     - 59,425 (tree stage)
     - 8,512.4
   * - Release run: make signoff from a fresh clone of 6f4f3da (r15); signoff run --release at e50ff1a
     - Release 1.2
     - through sign-off, own checks and hand-off; record renewed; release sign-off passed
     - +69.8 (sign-off)
     - 0
     - +3.3 (FF, shift; func +8.0, sign-off)
     - 0
     - 2 markers after pass 10, 0 after pass 16
     - 62,216
     - 8,783.8
   * - Layout of the FIFO reset handshake: make signoff from a fresh clone of c527110 (r16)
     - Layout of the FIFO reset handshake
     - through sign-off, own checks and hand-off; record renewed; core_clk spread at SS missed
     - +17.8 (sign-off)
     - 0
     - +7.3 (FF, func and shift, sign-off)
     - 0
     - 0 markers after pass 7
     - 59,386
     - 8,551.0
   * - Timing ECO with the balance-buffer swap: the ECO stage of 39f3d16 on r16's routed database (r17)
     - Layout of the FIFO reset handshake, section Spread
     - stopped in the timing ECO's first session (EST-0104)
     -
     -
     -
     -
     -
     -
     -
   * - Layout of the FIFO reset wait: make signoff from a fresh clone of 3dd5004 (r18)
     - Layout of the FIFO reset wait
     - through sign-off, own checks and hand-off; record renewed; release 1.3
     - +84.8 (sign-off)
     - 0
     - +7.6 (FF, func and shift, sign-off)
     - 0
     - 0 markers after pass 8
     - 59,300
     - 8,557.4
   * - Timing ECO with the scan-net reroute: the apply session of 2359248 on r18's routed database and edits (scratch)
     - Layout of the ECO's scan-net reroute, section The change
     - timing ECO, routed at the first attempt
     - +86.6 (flow's extraction)
     - 0
     - +7.4 (FF, flow's extraction)
     -
     - 0 markers after pass 7
     -
     -
   * - Layout of the ECO's scan-net reroute: make signoff from a fresh clone of 2359248 (r19)
     - Layout of the ECO's scan-net reroute
     - through sign-off, own checks and hand-off; record unchanged; release 1.4
     - +86.6 (sign-off)
     - 0
     - +7.4 (FF, func and shift, sign-off)
     - 0
     - 0 markers after pass 8
     - 59,300
     - 8,557.4
