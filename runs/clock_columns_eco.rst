=====================================================
Clock estimates, column drivers and a sizing-only ECO
=====================================================

Two runs of the flow from synthesis, 8 threads, answer the misses of the run Binary state encodings, a denser
macro grid and the replayed ECO. The second one is the design of the README.

Causes
======

Hold at FF had been met on the global routes' estimate and read -31.1 ps once routed. Reading the worst path on
both, the lane A branch buffer ``clock_lane_a_branch_10`` took 68.1 ps on the estimate and 88.8 ps extracted,
and the launching config clock came 14 ps earlier. The trunk and the two lane driver nets carried the rule
``clock_wide`` (twice the width and spacing) at global route, which the estimate reads, and detailed route drew
them at the normal width (the wide shapes had broken the rect-only rule). They now carry ``clock_spaced`` (twice
the spacing, the normal width) from the tree on, so both routers and the estimate see the same wires.

The clock transition of 93 ps at TT was a lane B match-state flop 88.5 um from its BUFx24 leaf, which the tree
builder had clustered with 29 flops 70 um away. After the tree, ``flow/clock_leaves.tcl`` moves each register
clock pin more than 20 um from its leaf to a nearer leaf of the same region (39 pins in these runs, the
farthest 83.7 um before and 24.5 um after).

The ECO had lost 213 ps of setup through the buffers that repair_design and repair_timing put in for slew and
setup. A long-wire buffer stood at (329, 51) um between a BUFx2 at (353, 20) um and its loads at (279, 20) um,
and the BUFx2 drove 28.7 fF. The ECO now only resizes for slew (the drivers of pins over 288 ps take the next
drive of their family) and setup (``repair_timing -skip_buffering -skip_gate_cloning -skip_buffer_removal``),
and inserts hold buffers at a 5 ps margin.

A hold margin of 20 ps before routing was tried and dropped: after the tree it took 12,328 hold buffers and
stopped at the resizer's limit (RSZ-0060) with -4.2 ps left. The slew margin went from 20% to 30%.

First run: spacing rule and regrouped leaves
============================================

Routed clean (0 markers after 1 h 12 min). On the flow's extraction hold was met at FF (+1.2 ps, from
-31.1) but setup read -4.6 ps and hold -5.4 ps at SS. ``check_clock_targets`` read core_clk 382.6 ps late with
88.3 ps of spread on the global routes' estimate, and 339.7 ps and 84.0 ps extracted from the routing (limits
350 and 80). In the estimate the far branches of each lane sat 60 to 70 um down the one lane driver net:

.. code-block:: text

   clock_lane_a_driver/Y (BUFx24)     23.0   1164.5   global routes
   clock_delay_4/Y (BUFx2)            86.1   1250.5
   clock_lane_a_driver/Y (BUFx24)     25.6   1161.0   placement estimate
   clock_delay_4/Y (BUFx2)            40.0   1201.0

The balance measures on the placement estimate, and it also counted its delay buffers from the first one's step
and overshot lane B's branches by up to 27.6 ps. This run went no further.

Second run: column drivers and a measured balance
=================================================

Each lane driver now feeds one BUFx24 column driver at the centre of each column of branches (4 in lane A, 5 in
lane B), and the balance adds delay buffers one at a time, measuring each. On the same placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Tree and repair
     - 61,178 cells, 24.0% SLVT, 56 delay buffers, 5,463 hold buffers
   * - Global route
     - no overflow, 880,691 um of wire; 62,049 cells, 8,716.9 um2, utilization 56.7%; 450 buffers for slew
       and capacitance and 421 for hold; ``check_clock_targets`` 331.8 ps and 50.0 ps on the estimate
   * - Detailed route
     - 0 markers after 1 h 0 min
   * - Extracted routed design (``flow/extract.tcl``)
     - setup +18.4 ps at SS, hold +10.4 ps at SS and +1.6 ps at FF
   * - Timing ECO
     - 7 hold endpoints under 5 ps, 5 hold buffers; 21 drivers upsized for slew in three rounds; 48 nets routed
       again, 0 markers after 7 passes (27 min); setup +25.1 ps at SS, hold +11.3 ps at SS and +3.0 ps at FF
   * - Final
     - 62,054 cells, 8,717.9 um2, utilization 56.7%, 23.7% SLVT

Sign-off on the route stage's database without the ECO (``signoff run ... -D
results=build/flow_base/results/asap7/blanding_atr/base``): slack, routing and clocks passed, so their pending
rows had to go. Electrical read 2 pins over the 0.32 ns limit at SS (``u_lane_a/u_pattern_store/_5451_/A``
0.3316 ns), which the ECO's upsizing targets.

Sign-off on the final database with the ECO (``signoff run signoff/blanding_atr.toml -j 4 --record``, which
wrote ``runs/signoff.csv``; excerpts in ``runs/clock_columns_eco_excerpts.txt``) read SIGNOFF PASS, with 28
checks passed and the rest not applicable:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed database of the flow of 5619aba
     - Final database of this run
   * - Setup, func, SS
     - +39.5 ps
     - +25.1 ps
   * - Hold, worst corner
     - -31.1 ps (FF, 128 endpoints)
     - +1.9 ps (FF)
   * - Pins over 0.32 ns at SS
     - 17 (worst 0.346 ns)
     - 0 (worst 0.315 ns)
   * - Clock transition at TT
     - 93.1 ps
     - met (worst clock slew 34.7 ps in the report's figures)
   * - Router markers
     - 1
     - 0
   * - Clock skew (sign-off)
     - 84.3 ps
     - 41.0 ps
   * - Static IR drop, VDD and VSS
     - 2.45% and 2.38%
     - 2.44% and 2.38%
   * - Power
     - 230.15 mW
     - 230.30 mW

Own checks on the same database (``make checks checks_faults``): all 25 scan chains shift (longest 436 flops);
control outputs known from 8 cycles into reset; both beat counters right past 2^24 beats; 98.7% of core_clk
flops behind the regional gates; SLVT 23.4% of 62,901 cells; core_clk latest sink 299.3 ps and spread 43.1 ps
at SS extracted (212.5 ps and 46.3 ps at FF); idle standard-cell power 5.6% of full load (2.109 of 37.324 mW,
an estimate since the macros have a typical view only). Each check rejected its bad input; the idle-power
check's first bad input (one lane gate held open) is still accepted, as before, and stays listed.

Hold at FF is met by 1.9 ps, which leaves almost no room. Power, IR drop and every path through a macro rest
on the macros' typical-only views and are estimates.
