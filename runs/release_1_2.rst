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
run included, with the same figures as before (throughput 32.0 GB/s, trigger latency at most 8 cycles). CI on
acfb0a2's successor (the bench, coverage and mutants among its steps) passed the function steps.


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
20:41. Global route ended at 21:27.

The synthesised netlist has 56,448 cells (1.1: 56,373), under sign-off's size bound of 75,000 (1.5 times the
specification's 50,000 planned cells).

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
3,751 buffers in the tree stage (1.1: 1,828). In the stopped r14, whose placement differed only by the test
ports, lane A's gate stayed unbuffered and its move was kept, while lane B's was buffered and put back. The
balancing adds a buffer whenever a subtree is short of the target, although here the buffer overshoots by as much
(12.2 ps) as the subtree was short (12.1 ps); the write-gate step's gain thus rests on a threshold that the
placement decides. The flow was not changed for it in this round, because every change goes through this one
layout and a new run from the tree stage would not have ended in this session; the run went on to detailed
route on the judgment (no overflow, setup and hold met on the estimate, band densities as in 1.1).
