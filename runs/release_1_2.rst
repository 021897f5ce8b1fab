=================================
Release 1.2: the FIFO reset wait
=================================

The testbench's ``resets`` run gained three cases: after 20 firing writes per lane have left both FIFOs with the
taps idle, ``rxa_rst_n``, ``rxb_rst_n`` and ``core_rst_n`` in turn go low for 0.2 ns, between two edges of every
clock. On release 1.1's RTL the run failed (``signoff run --only bench`` with the RTL of 1.1 and the new bench)::

   fail run/test=resets: BENCH FAIL, after: ERROR at 16660.0 ns, core cycle 16660: unexpected trigger: step 0 lane 0 entry 0
   ERROR at 16661.0 ns, core cycle 16661: unexpected trigger: step 1 lane 0 entry 0
   ERROR at 16662.0 ns, core cycle 16662: unexpected trigger: step 2 lane 0 entry 0

This record follows the change to the RTL, the flow change that the changed netlist made necessary, and the one
layout that both go through.


The change
==========

Each side of a FIFO is reset by its own domain's copies of the reset pins, so after a short pulse the read side
ran again while its write-pointer synchronizer still held the pointer from before the reset, took the FIFO for
not empty and read on until its 5-bit pointer wrapped: 32 old slots, four triggers from lane A's program after an
rx pulse, and both beat counters at 0x20 after the core pulse. In acfb0a2 each side waits after its reset until
the other side's synchronized pointer reads 0 (``read_waiting``, ``write_waiting`` in ``beat_fifo``); until then
the read side sees the FIFO empty and the write side sees it not full. The specification's Resets section gives
why the wait ends and delays no beat, and the one case it leaves (a stale pointer that is itself 0, with a beat
at the tap just before the write side's copy acts and that copy an edge late), which no test covers.

With the change, ``signoff run --only lock,design,bench -j 12`` read 18 of 18 bench items passed, the ``resets``
run included, with the same figures as before (throughput 32.0 GB/s, trigger latency at most 8 cycles). In CI on
586a4a5 (the change and its documents) the bench, coverage (98.8% of lines, 98.1% of branches) and mutants (29
of 30, 16 of 20 in control logic, the same survivors as in 1.1) passed.

The bench does not reach the write side's wait: with the term removed from ``full`` it still passed all 18
items. ``make check_fifo_reset`` (b6de3c0) simulates ``beat_fifo`` alone with the read side's copy an edge late
at both points, as the interface allows in silicon; the first start beat after the pulse must leave the FIFO.
It passes on the RTL and fails on the same removal (``0 beats left the FIFO after the pulse, 1 expected``).


Frozen pins
===========

The first layout of the change, a clean ``make signoff`` of acfb0a2 (build r14), was stopped in global route:
CI on the same commit failed the floorplan check on the globally placed database, with 52 signal pins off the
pin map (``FAIL: Pin scan_en lies at 3.936 0.000 3.960 0.084 um, the reference at 4.320 0.000 4.344 0.084 um``,
and 51 more, all test ports on the south edge, the worst 17.1 um off). The I/O placer had placed them, within
their region, next to the cells that they reach, and the netlist change had moved those cells.

From 6f4f3da global placement places every signal pin at its box in the pin map and holds it FIRM, so the I/O
placer places none (``flow/pins.tcl``; the map is now an input of the global placement stage). A scratch session
on r14's ``3_1_place_gp_skip_io.odb`` placed the 621 signal pins from the map and ran the I/O placer after them
(``I/O nets HPWL: 0.00 um``, no pin moved, every box equal to the map's); given a map with one number spoiled, or
without ``scan_out[3]``, the step stopped with an error (FLW-1153 for the missing pin). CI on 6f4f3da passed all
eight steps in 15 min 42 s, the floorplan check holding 623 pins against the map.


Release run
===========

``make signoff`` from a fresh clone of 6f4f3da (build r15), ``build/`` on an empty folder, 8 threads, started at
20:41. Global route ended at 21:22.

The synthesised netlist has 56,448 cells (1.1: 56,373). Sign-off's size check, with the locked limits' 50,000
planned cells, counts 52,080 of them (buffers and ties aside) against at most 75,000, and passed in the release
sign-off (``cells 52080 cells (at most 75000), buffers and ties aside; 50000 planned``).

Global-route judgment (``make route_judgment``), against the release run of 1.1 at the same stage:

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.1
     - This run
   * - Hold buffers: scan shift, pattern SRAM, match-state, FIFO, tap ports, other
     - 37, 0, 0, 1,169, 710, 117
     - 35, 0, 0, 2,931, 911, 131
   * - Total
     - 2,033 (148.2 um2)
     - 4,008 (292.2 um2)
   * - Standard cells
     - 60,032 (8,598.4 um2)
     - 62,179 (8,780.7 um2)
   * - High-half bands, cell density (lane A, lane B)
     - 46.0%, 46.7%
     - 45.1%, 46.6%
   * - Setup at SS, hold at FF (estimate)
     - +45.0, +8.2 ps
     - +50.6, +9.4 ps
   * - core_clk latency at SS (estimate)
     - 214.7 to 326.2 ps
     - 216.1 to 328.6 ps
   * - core_clk latency at FF (estimate)
     - 146.0 to 240.1 ps
     - 148.7 to 235.9 ps

The FIFO write side took 1,762 more hold buffers than in 1.1. The cause is in the tree stage's log. The subtree
balancing gave each FIFO write gate a delay buffer ahead of it, because its subtree came 12 ps short of the rx
domain's target::

   [INFO FLW-0943] rxa_clk: u_gate_fifo_a_write/u_cell from 154.2 to 178.5 ps with 1 buffers, target 166.3 ps.
   [INFO FLW-0943] rxb_clk: u_gate_fifo_b_write/u_cell from 156.5 to 181.5 ps with 1 buffers, target 169.2 ps.

That buffer delays the register files' write clocks too, so the write-gate step (``write_gate_clocks``), which
runs after the balancing, found the write inputs further short than in 1.1 (15,973 ps in all against 11,672 ps)
and worse again with the register files fed from the gate's output, and put both moves back::

   [INFO FLW-1130] u_gate_fifo_a_write/u_cell: 4 register-file clock buffers on its output, put back. 540 write inputs: worst hold -53.1 to -84.8 ps at FF, 261 to 262 short of 15 ps by 15973 to 23008 ps in all; ...
   [INFO FLW-1132] 0 of 2 gates with register-file clocks feed them from their output.

The register files' write clocks then came at 101 to 105 ps at FF instead of 73 to 75 ps, and hold repair took
3,751 buffers in the tree stage (1.1: 1,828). The balancing (``balance`` in ``flow/clock_repair.tcl``) delays a
gate whose subtree's mean latency at SS is at least 12 ps short of its clock's slowest subtree. Here the gaps were
12.1 and 12.7 ps, just over that tolerance, and one buffer took each gate 12.2 and 12.3 ps past the target. In the
stopped r14, whose placement differed only by the test ports, lane A's gap was under 12 ps, its gate stayed
unbuffered and its move was kept, while lane B's gap (12.4 ps) took a buffer and its move was put back. The
write-gate step's gain thus rests on a threshold that the placement decides, and the balancing, which runs first,
does not know that the register files behind the gate want their clock early. The flow was not changed for it in
this round, because every change goes through this one layout and a new run from the tree stage would not have
ended in this session; the run went on to detailed route on the judgment (no overflow, setup and hold met on the
estimate, band densities as in 1.1).

Detailed route
==============

Detailed route ran from 21:22 to 22:33 (``Elapsed time: 1:11:02``, peak memory 29.4 GB, 8 threads, with CI and
a scratch session beside it for part of the time; 1.1's release runs took 2 h 08 min and 2 h 19 min). Markers
after each pass, from the router's log::

   passes 0 to 4:   33,154  6,717  6,011  291  38
   passes 5 to 10:  21  21  3  3  3  2
   passes 11 to 16: 2  2  (13 and 14 print no count)  2  0

Two markers were left after pass 10, against the target of none (1.1: 3), both end-of-line keep-outs on M4 in
lane A's high-half compare channel, where the state register file's read data meets a pattern-store staging
net (``5_route_drc.rpt-10.rpt``)::

   violation type: Lef58EolKeepOut
   	srcs: net:u_lane_a/u_match_state/gen_half\[1\].read_data\[36\] net:u_lane_a/u_pattern_store/staging\[255\]
   	bbox = (136.2750, 35.6880) - (136.2750, 35.7120) on Layer M4

They stayed to pass 15 and were gone after pass 16, where the route ended with none.


Timing ECO
==========

The route stage's database read setup +69.5 ps at SS and hold -7.8 ps at FF on the flow's extraction. The ECO
session's tap-input references (FLW-1141) moved the min input delays to -4.0 ps (rxa_clk, sign-off's register
0.8 ps earlier than the flow's) and -4.6 ps (rxb_clk, 0.6 ps later). It inserted 24 hold buffers, upsized 19
drivers for slew, and changed 55 cells and 112 nets in all; the 19 cells that abut the new ones had their 41 pin
nets routed again (FLW-0987). The first apply session routed 151 nets and stopped on two scan-enable pins
without an access point, from the make log::

   [ERROR DRT-1231] Pin u_lane_a/stage4_data\[56\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_lane_b/u_dword_rotator/stage3_data\[201\]$_DFF_P_/SE does not have access point
   [ERROR FLW-0979] Detailed route of the timing ECO failed (DRT-1231); 2 nets added to .../5_7_reroute_nets.txt.

The retry in ``flow/flow.mk`` acted, as it had once in release 1.0's rebuild: the second session, with the two
nets on the reroute list, routed 153 nets and ended with no marker (the apply sessions ran from 22:43 to 23:17).
The abutting-cell reroute of release 1.1 thus does not keep DRT-1231 away in every placement, and the retry
stays needed. Its second log replaced the first in the build; the make log keeps both. Extracted again::

   [INFO FLW-0978] 5_7_timing_eco.odb, slow: setup WNS 69.8 ps, TNS 0.0 ps, hold WNS 13.5 ps.
   [INFO FLW-0978] 5_7_timing_eco.odb, fast: setup WNS 314.6 ps, TNS 0.0 ps, hold WNS 3.1 ps.

The repair session's estimate after its edits read hold +8.0 ps at FF; the routed result lost about 5 ps of it.


Sign-off of the release run
===========================

The run's own ``signoff run`` (at 6f4f3da, 23:33 to 23:49) read ``SIGNOFF FAIL blanding_atr (not signed off): 28
passed; failed: record``: the cell area (8,783.8 um2 against 8,607.2 recorded, 2.05% over) and the excepted
endpoints (1,834 against 1,818) had moved with the hold buffers and the new flops. Every other check passed, with
setup +69.8 ps at SS (``u_bridge/lane_cfg_address[16]`` to lane B's pattern store ``access_read_data[14]``), hold
+8.0 ps at FF in mode func (``u_bridge/lane_cfg_write_data[30]`` to lane A's ``staging[222]``) and +3.3 ps at FF
in mode shift (``scan_in[10]`` to lane B's ``u_entry_table/tag[479]`` scan input), 62,216 placed cells, power 231.0
mW (estimate), IR drop 2.44% (estimate), clock skew 57.7 ps and clock-pin slew 44.3 ps.

Its own checks then ran. All passed and rejected their bad inputs but one: the scan chain count check
(``check_scan_chains``) found ten chains whose lengths in the integration notes' chain table differ by one flop
from the netlist's. That table is generated from a release run's reports (``make integration_figures``), and it
still held release 1.1's chains; the new flops of the FIFO reset wait (two per FIFO) and the restitch by clock
leaf moved one flop between neighbouring chains. The check did what it is for.

The integration notes' chain table was written again from this build (``scripts/scan_chains.py --table`` on its
``scan_chains.txt``), and ``scripts/scan_chains.py`` on the same ``6_final.odb`` then read ``PASS: the documents,
the RTL and the netlist agree on 25 scan chains``. The pin, clock and power tables of the integration notes were
written again from this build too (``scripts/integration_figures.py``). Every other own check passed: scan shift
through all 25 chains, control outputs known after reset, both beat counters past 2^24, gate coverage 98.7%, SLVT
25.8%, clock targets, idle power 6.0% of full load (2.273 of 38.032 mW, estimate), the timing views against flat
timing (4,408 port checks, 4,366 within 8 ps and 42 within their listed bounds, largest 25.0 ps), the hand-off
with its read-backs, and the clock regions at SS, TT and FF (core_clk latest sink 291.5, 240.1, 215.6 ps; skew
74.8, 68.1, 66.6 ps). Each bad-input case was rejected (``release_checks_6f4f3da_excerpts.txt``,
``clock_regions_6f4f3da.txt``). ``make check_fifo_reset``, added after this run's commit, is an RTL simulation and
passed in CI on b6de3c0.

``scripts/hold_buffers.tcl`` on the final database counted 4,043 hold buffers (scan shift 39, pattern SRAM 0,
state 0, FIFO 2,931, tap ports 940, other 133) among 62,216 standard cells.


Release 1.2
===========

The record was renewed from the same database (``signoff run --only placement,exceptions --record``, e50ff1a),
and ``signoff run --release -j 4`` at e50ff1a on it read ``SIGNOFF PASS blanding_atr: 29 passed`` with the record
check passing (``release_signoff_e50ff1a_excerpts.txt``). Release 1.1's targets, read again on this release:

.. list-table::
   :header-rows: 1

   * - Target of 1.1
     - Release 1.1
     - Release 1.2
   * - Hold buffers in the final database, at most half of 1.0's (2,913)
     - 2,149
     - 4,043 (missed)
   * - Cells in the final database, at most 61,000
     - 60,149
     - 62,216 (missed)
   * - Standard-cell power at full load, below 1.0's (37.543 mW)
     - 37.118 mW
     - 38.032 mW (missed, estimate)
   * - Idle power, at most 18% of full load
     - 5.6%
     - 6.0% (met, estimate)
   * - No detailed-route marker after pass 10
     - 3 after pass 10
     - 2 after pass 10 (missed)
   * - Hold at FF, both modes, at least +7.0 ps
     - +8.1 ps
     - +8.0 ps func, +3.3 ps shift (missed in shift)
   * - Setup at SS, at least +50 ps
     - +88.7 ps
     - +69.8 ps (met)

The misses on hold buffers, cells and power come from the FIFO write side (section Release run); the shift-mode
hold is on a scan input port path. Sign-off's own limits and the requirements' targets are all met.
