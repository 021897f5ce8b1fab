===================================
Layout of the ECO's scan-net reroute
===================================

The timing ECO of the clean make signoff of 3dd5004 (build r18) routed at its second attempt: the first stopped on
DRT-1231 at the SE pin of ``u_lane_a/u_dword_rotator/stage3_data[192]``, a scan flop that the ECO had not changed.
That was the last of release 1.1's own targets still missed. This record follows the change to the ECO's route
and the layout that it went through.


The cause
=========

Every DRT-1231 in the run record named the SE or SI pin of an untouched scan flop whose net had kept its wires:
seven pins in five runs (First sign-off run; Clean sign-off runs; Encodings, grid and ECO; Release 1.2; Layout of
the FIFO reset wait). Three probes on r18's routed database, each replaying the ECO's edits in a scratch session
up to its detailed route, looked for a sign of the failing pin beforehand and found none:

- after a ``pin_access`` run, the pin had one preferred access point, the same one as in the routed database
  (157 other pins, on 156 nets, had access points that differed from the routed database's);
- the pin's net, ``net9722`` (49 pins), had the same 138 guides before and after the incremental global route;
- the pin lies more than 6 um from every new, resized or moved cell, so the ECO's rule for the cells that abut a
  changed cell did not reach it.

The failure thus comes from inside the router's repair of a net that keeps its wires, on this class of pin, and
could not be predicted pin by pin. Wherever a session ran again with those nets' wires gone, they routed.


The change
==========

2359248: before its detailed route the ECO takes the wires off every net on a scan flop's SE or SI pin within 2 um
of a guide of a net that it routes again, so that the router routes them afresh from their guides (FLW-0988). The
retry of ``flow/flow.mk`` stays as a guard. The specification's section on the timing ECO states the rule.

The ECO apply session of 2359248 was first run in a scratch folder on r18's routed database and edits, 8 threads
(17:00 to 17:46)::

   [INFO FLW-0988] 8678 scan pins lie near the guides of nets routed again; their 4617 nets are routed afresh.

These are 8,678 of the 19,556 SE and SI pins of the 9,778 scan flops, on 4,617 of their 10,069 nets (the design has
62,488 nets), and ``net9722`` was among them. Its detailed route passed the point where r18's first attempt had stopped and ended
with no marker after eight passes (8,986, 656, 455, 22, 8, 7, 7, 0) in 41 min, against 28 min for r18's second
attempt, which had routed 273 nets. On the flow's extraction of that result setup read +86.6 ps at SS and hold
+7.4 ps at FF (r18: +84.8 and +7.6 ps).


Layout run
==========

``make signoff`` from a fresh clone of 2359248 (build r19), ``build/`` on an empty folder, 8 threads, started at
17:14. Every stage up to the route came out as in r18: 55,571 cells after synthesis, the same detailed-route marker
counts pass by pass, 0 from pass 8, in 1 h 06 min (r18: 1 h 09 min), the same ECO edits (two balance buffers
swapped, 56 hold buffers, 84 cells changed) and 272 nets to route again. Its apply session then ran once::

   [INFO FLW-0988] 8678 scan pins lie near the guides of nets routed again; their 4617 nets are routed afresh.

with the same markers pass by pass as the scratch trial, no DRT-1231, no FLW-0980 or FLW-0979 and no reroute list,
in 35 min 47 s of detailed route. The flow's extraction read::

   [INFO FLW-0978] 5_7_timing_eco.odb, slow: setup WNS 86.6 ps, TNS 0.0 ps, hold WNS 23.6 ps.
   [INFO FLW-0978] 5_7_timing_eco.odb, fast: setup WNS 312.2 ps, TNS 0.0 ps, hold WNS 7.4 ps.


Sign-off
========

The run's ``signoff run`` read ``SIGNOFF PASS blanding_atr: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, the record of r18's database unchanged (``runs/layout_signoff_2359248_excerpts.txt``). Setup at SS
is +86.6 ps, from ``u_bridge/lane_cfg_address[15]`` to lane B's pattern store ``staging[140]``, and hold +7.4 ps at
FF in both modes, from FIFO B's ``read_pointer[3]`` to a register file's read address. ``signoff run --release`` at
2a6d784 (pending list emptied), from a fresh clone with ``build/`` on the same build, read ``SIGNOFF PASS
blanding_atr: 29 passed`` (release 1.4).


Own checks
==========

Every own check and bad input of the run passed (``runs/layout_checks_2359248_excerpts.txt``): all 25 scan chains
shift (longest 439 flops), the documents, the RTL and the netlist agree on 25 chains, the control outputs are known
from 8 cycles into reset, the FIFO reset check with its sweep, both beat counters past 2^24, gate coverage 98.6%,
SLVT 25.0% of 59,300 cells, ``PASS: core_clk latest sink 288.6 ps, spread 75.2 ps at the slow corner``, and idle
standard-cell power 6.0% of full load (2.219 of 37.232 mW, estimate); ``make checks_faults`` rejected each bad
input. ``make clock_regions`` read 75.2, 68.1 and 66.9 ps of skew at SS, TT and FF with the latest sink at 288.6,
234.4 and 207.9 ps (``runs/clock_regions_2359248.txt``), the latest and earliest sink at SS in lane A's gate
region as before. ``scripts/hold_buffers.tcl`` on the final database counted 2,213 hold buffers (scan shift 57,
pattern SRAM 6, state 0, FIFO 1,222, tap ports 817, other 111) among 59,300 standard cells, as in r18. The timing
views matched the flat timing on 4,408 port checks, 48 within their listed bounds (largest 24.1 ps), and the view
without the ``trig_valid`` arc was rejected. ``make handoff`` built the hand-off (13 files and the manifest, at
2359248) and read each file back, and its seven bad inputs were rejected. The integration notes' chain, pin, clock
and power tables were written from this build (``scripts/scan_chains.py --table`` and ``make integration_figures``).


Against release 1.1's targets
=============================

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 target
     - 3dd5004
     - 2359248
   * - Hold buffers in the final database (``scripts/hold_buffers.tcl``)
     - at most 2,913
     - 2,213
     - 2,213 (FIFO 1,222, tap ports 817, scan shift 57)
   * - Cells in the final database
     - at most 61,000
     - 59,300
     - 59,300
   * - Standard-cell power at full load (estimate)
     - below 37.543 mW
     - 37.231 mW
     - 37.232 mW
   * - Hold at FF, func and shift
     - at least +7.0 ps
     - +7.6, +7.6 ps
     - +7.4, +7.4 ps
   * - Setup at SS
     - at least +50 ps
     - +84.8 ps
     - +86.6 ps
   * - core_clk skew at SS
     - at most 80 ps
     - 75.1 ps
     - 75.2 ps
   * - Detailed-route markers after pass 10
     - none
     - none (0 after pass 8)
     - none (0 after pass 8)
   * - ECO's first detailed route
     - routes at the first attempt
     - second attempt (DRT-1231)
     - first attempt
