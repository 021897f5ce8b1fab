==============================
Layout of the FIFO reset wait
==============================

The handshake of c527110 ended each side's wait on the other side's reset flag. With two pulses a few cycles apart
the write side answered its second reset with the first pulse's read-side flag and kept the second pulse's flag
for its next wait, which then ended at once, so that a third pulse with the core copy an edge late refused the
first start beat after it as full. This record follows the mend of that wait and the layout that it went through,
together with the timing ECO's balance-buffer swap for late lane branches.


The change
==========

The write side no longer takes a flag from the read side. The only stale read pointer that it can see is the read
side's from before the hold, and the hold comes from the write side's own flag, so it ignores the full flag for
eight rx edges after its release. The read side takes the write side's flag only at its own running edges and
counts a fall after two low edges. The first RTL of the change (4551e64) still failed a case of the new unit
testbench that its sweep found: a copy that asserts an edge late and releases on time resets the write side
at one edge, and with the one-cycle flag's rise taken late by the synchronizer no beat left the FIFO::

   FAIL: ... case G (write side reset at one rx edge, its flag taken an edge late): the first start beat after the last pulse did not leave the FIFO (01086964 at rx edge base + 5.3)
   FAIL: ... case G (...): the read side's wait has not ended

f7c4892 holds such a reset for a second edge. That made the flag fall at the edge at which the first beat was
written, one core edge too late for it (a scratch sweep read 5.3 ns from write to stage 0 at rx phase 0.3, against
4.3 ns in steady running), so 3dd5004 also takes no beat at the first running edge after a reset, as after a copy
that released late as well. 3dd5004 also took out a stage-0 drop of the beat in flight that f7c4892's parent had
added, since no case, the directed one with every change taken late included, needed it once the read side counts
two low edges. The specification's Resets section gives the argument for any spacing of pulses.

``make check_fifo_reset`` now drives ``beat_fifo`` through ``reset_sync`` copies of ``rxa_rst_n`` and ``core_rst_n``.
On the RTL of c527110 the close-pulse case E fails, and 721 of the sweep's 12,672 cases fail::

   FAIL: at 918.000 ns: case E (two close pulses and a third with the core copy late): the first start beat after the last pulse was refused as full (01000010 at rx edge base + 6.3)

On 3dd5004 every case passes, and each of five bad inputs fails with its own message (no write-side wait, a wait
of one edge, the seen bit collected in reset, a one-edge reset not held, the wait ending at one low edge). The
bench on 3dd5004 (``signoff run --only lock,design,bench,coverage,mutants``) passed its 18 items, with mutants 29
of 30 and 16 of 20 and coverage 98.8% of lines and 98.1% of branches.

The timing ECO measures the core_clk sinks on the extracted routing before its estimator is set up and swaps the
balance buffers of a lane branch whose latest sink lies more than 72 ps after the earliest for BUFx6f (4551e64).


Layout run
==========

``make signoff`` from a fresh clone of 3dd5004 (build r18), ``build/`` on an empty folder, 8 threads, started at
10:44. Synthesis gave 55,571 cells. The tree stage kept both FIFO write-gate moves and its hold repair inserted
2,019 buffers (c527110: 1,861). Global route ended with no overflow and 58,393 cells at 56.2% utilization.
Detailed route took 1 h 09 min; markers after each pass, from the router's log::

   passes 0 to 8:   32,922  7,346  6,342  330  42  7  6  6  0

The timing ECO swapped two balance buffers, and lane A's branch 10, which has none, stayed as it was::

   [INFO FLW-1134] clock_lane_b_branch_14: latest sink 286.2 ps at SS, bound 285.2 ps; balance buffers clock_delay_17 swapped for BUFx6f.
   [INFO FLW-1134] clock_lane_a_branch_10: latest sink 288.3 ps at SS, bound 285.2 ps; balance buffers none swapped for BUFx6f.
   [INFO FLW-1134] clock_lane_b_branch_13: latest sink 287.1 ps at SS, bound 285.2 ps; balance buffers clock_delay_16 swapped for BUFx6f.
   [INFO FLW-1135] core_clk earliest sink 213.2 ps at SS; 2 balance buffers swapped.
   [INFO FLW-0975] Before the ECO, slow: setup WNS 63.6 ps, hold WNS 20.2 ps.
   [INFO FLW-0975] Before the ECO, fast: setup WNS 323.6 ps, hold WNS -1.4 ps.

It found no setup violation, inserted 56 hold buffers and changed 84 cells. Its detailed route stopped once on a
pin that it had not touched and routed at the second attempt, so release 1.1's target of a first-attempt route is
missed::

   [ERROR DRT-1231] Pin u_lane_a/u_dword_rotator/stage3_data\[192\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0980] Detailed route stopped at u_lane_a/u_dword_rotator/stage3_data\[192\]$_DFF_P_/SE; net net9722 joins the reroute list.


Sign-off
========

The run's ``signoff run`` read ``SIGNOFF FAIL blanding_atr (not signed off): 28 passed; failed: record``. The record
held the old exceptions (76; the read-side reset synchronizer's bounds are gone, 68 now) and setup at SS (+17.8 ps
against +84.8 ps now). The excerpts are in ``runs/layout_signoff_3dd5004_excerpts.txt``. The record was
renewed on that database (``signoff run --only placement,exceptions,slack --record``, c36f293), and ``signoff run
--release`` at 671df8a, from a fresh clone with ``build/`` on the same build, read ``SIGNOFF PASS blanding_atr: 29
passed`` (release 1.3). Setup at SS is +84.8 ps,
from ``u_bridge/lane_cfg_address[15]`` to lane B's pattern store ``access_read_data[13]``, and hold +7.6 ps at FF in
both modes, from FIFO B's ``read_pointer[3]`` to a register file's read address.


Own checks
==========

Every own check and bad input of the run passed except two, whose files came after the run's commit.
``check_scan_chains`` found the integration notes' chain table at c527110's lengths::

   FAIL: The chain table gives chain 21 as 228 flops on rxa_clk, the netlist 229 flops on rxa_clk.
   FAIL: The chain table gives chain 23 as 228 flops on rxb_clk, the netlist 229 flops on rxb_clk.

and ``check_fifo_reset_fault`` found that the bad inputs of 3dd5004's commit no longer applied to its RTL
(``1 out of 1 hunk FAILED``), since the new patches came with the testbench at d3954c9. The run's
``check_fifo_reset`` used the testbench of 3dd5004's commit, without the new cases. The chain table was written
again from this build (c36f293), and ``make -k check_scan_chains check_fifo_reset check_fifo_reset_fault`` at
c36f293 on the same build then passed: ``PASS: the documents, the RTL and the netlist agree on 25 scan chains``,
the extended FIFO check and its five bad inputs. The excerpts are in ``runs/layout_checks_3dd5004_excerpts.txt``.

``check_clock_targets`` read ``PASS: core_clk latest sink 288.4 ps, spread 75.1 ps at the slow corner``, and ``make
clock_regions`` 75.1, 67.9 and 66.7 ps of skew at SS, TT and FF with the latest sink at 288.4, 234.2 and 207.7 ps
(``runs/clock_regions_3dd5004.txt``). The latest and the earliest sink at SS both lie in lane A's gate region.
``scripts/hold_buffers.tcl`` on the final database counted 2,213 hold buffers (scan shift 57, pattern SRAM 6,
state 0, FIFO 1,222, tap ports 817, other 111) among 59,300 standard cells. Idle standard-cell power is 6.0% of
full load (2.219 of 37.231 mW, estimate), SLVT 25.0%, gate coverage 98.6%. The timing views matched the flat
timing on 4,408 port checks, 48 within their listed bounds (largest 23.9 ps). ``make handoff`` built the hand-off
(13 files, manifest at 3dd5004) and read each file back, and its bad inputs were rejected. The integration notes'
pin, clock and power tables were written from this build by ``make integration_figures``.


Against release 1.1's targets
=============================

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 target
     - c527110
     - 3dd5004
   * - Hold buffers in the final database (``scripts/hold_buffers.tcl``)
     - at most 2,913
     - 2,294
     - 2,213 (FIFO 1,222, tap ports 817, scan shift 57)
   * - Cells in the final database
     - at most 61,000
     - 59,386
     - 59,300
   * - Standard-cell power at full load (estimate)
     - below 37.543 mW
     - 37.068 mW
     - 37.231 mW
   * - Hold at FF, func and shift
     - at least +7.0 ps
     - +7.3, +7.3 ps
     - +7.6, +7.6 ps
   * - Setup at SS
     - at least +50 ps
     - +17.8 ps
     - +84.8 ps
   * - core_clk skew at SS
     - at most 80 ps
     - 101.1 ps
     - 75.1 ps
   * - Detailed-route markers after pass 10
     - none
     - none (0 after pass 7)
     - none (0 after pass 8)
   * - ECO's first detailed route
     - routes at the first attempt
     - first attempt
     - second attempt (DRT-1231)
