=====================================================
Margins before routing and the first routed sign-off
=====================================================

Flow of commit ``496eebc`` from synthesis: setup margin 30 ps and slew and capacitance margins of 20% in every
repair before routing, the wide rule on the trunk and lane driver nets set with the tree and drawn at the normal
width with twice the spacing (``flow/route_rules.tcl``), 8 threads. The figures below come from the route
stage's database (``5_4_route_base.odb``) finished by the flow's own final stage (fill, final report, GDS)
without the timing ECO, and from the whole ``signoff run`` on it. The timing ECO of the same flow did not
converge (see below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 55,701 cells, 7,296.8 um2 of cells, 24.4% SLVT at global route
   * - Tree and repair (flow report, global-route estimates)
     - 61,822 cells, utilization 56.5%; setup and hold met at both corners with the margins above
   * - Global route
     - no overflow; 862,322 um of wire; 62,354 cells
   * - Detailed route
     - 0 markers after 21 iterations, 1 h 17 min; 745,680 um of wire on M2 to M7, none on M8 and M9
   * - Extracted routed design (``flow/extract.tcl``)
     - setup -6.5 ps at SS, hold -11.0 ps at FF
   * - core_clk at SS, extracted (``make check_clock_targets``)
     - latest sink 307.2 ps (at most 350), spread 65.4 ps (at most 80): both met
   * - core_clk at FF, extracted
     - latest sink 210.5 ps, spread 61.7 ps

Own checks on the same database (scripts of commit ``a6ea7b6``): all 25 scan chains shift a pattern through
the routed netlist (longest 438 flops); idle standard-cell power 5.7% of full load (2.107 of 37.104 mW) on
parasitics extracted from the routing, an estimate since the macros have a typical view only; SLVT 24.1% of
63,201 cells; 98.5% of core_clk flops behind the regional gates. The scan simulation first failed to build:
it had no model of the SLVT clock gate that the lanes use since the shallow lane subtrees.

A first detailed route with the wide rule drawn at twice the width left 31 markers, 30 of them rect-only on M4
and M5 along the wide nets, through iterations 13 to 17 at 7 minutes each, and was stopped; the route stage
alone ran again with the hook above.

Sign-off on this database (``signoff run ... -D results=build/flow_base/...``):

- Passed: lock, size, structure, design, grid, equiv, lvs, crossings, placement, parasitics, corners, routing,
  macros, power, bench, coverage, constrained, clocks, sdc, exceptions and gatesim (the bench on the final
  netlist from random starts and from all ones). The rows that had stood for the netlist-reading errors of the
  pre-ECO run were removed.
- slack: setup -6.5 ps at SS in func, one endpoint (``u_bridge/lane_cfg_address[4]`` to lane A's pattern
  store read data); hold -11.0 ps at FF in func and shift, 8 scan SI endpoints, 54 ps in all.
- electrical: 46 pins over the 0.32 ns transition limit at SS (worst 0.350 ns, lane B's pattern store), 12 at
  TT, 15 at FF.
- ir: 3.22% static drop on VDD and 3.26% on VSS against 3%, worst at lane A's match-state register file.
- rtl: three registers' next states differ from the RTL (``stage_armed[1]`` of both lanes and lane A's
  pattern store ``access_done``), with 8,856 more unmatched and 72 macro inputs; the cause is not found yet.
  The equivalence to the synthesised netlist and the gate-level bench pass on the same netlist.

Timing ECO
==========

The ECO session repaired on the extracted parasitics: setup -6.5 to +12.1 ps and hold -11.0 to +10.0 ps on
its own estimates, 551 cells added or resized. Its detailed route stopped at the end of the first pass with
DRT-1231 at the SE pin of a scan flop that the ECO had not changed. The handler of commit ``ff911ea`` could not
read the pin from the error, which carries only its number; the one of ``496eebc`` reads it from the log,
reroutes that net and routes again in the same session. That second route began with 47,807 markers, against
10,244 in the first attempt, and still had 10,276 after ten iterations, so it was stopped as not converging.
Retrying in the same session appears to undo more than the one net. The stage now writes the named nets to a
reroute list and runs the ECO session again from the start, at most four times (``flow/timing_eco.tcl``,
``flow/flow.mk``). The list is read back on the ``gcd`` example (one listed net rerouted); the path through a
real DRT-1231 has not run yet.
