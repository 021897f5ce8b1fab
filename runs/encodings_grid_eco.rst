================================================================
Binary state encodings, a denser macro grid and the replayed ECO
================================================================

Flow of commit ``5619aba`` (with the ECO stage of ``3ff3163`` and later) from synthesis, 8 threads. Two changes
answer the misses of the run Margins before routing and the first routed sign-off:

- The rtl check had found 17 registers of the RTL and 32 of the netlist without a partner, all in state
  machines that synthesis had recoded one-hot (the bridge's state, action and selected registers, lane B's
  pattern store state), and the next states of most registers then differed in its random runs. Yosys's FSM
  detection, run on the RTL alone, named those and the ring node's packet mode. ``fsm_encoding = "none"`` on
  them keeps every state machine binary; the attribute changes no function (specification, section RTL freeze).
- Static IR drop had been 3.22% (VDD) and 3.26% (VSS) at lane A's match-state register file, which draws
  7.5 mW on 6.1 x 16.8 um through M5 macro straps at a 2.7 um pitch. The grid of that routed database was
  rebuilt with the straps at 1.08 um (an estimate only: the routed signals were left as they were) and
  sign-off's own analysis script, run on it, read 2.40% and 2.38%. ``flow/pdn.tcl`` now draws that grid.

The timing ECO was found to route far more than it changed: the resizer destroys the wires of every net whose
pins it reconnects, the moves that it undoes included. On the ``gcd`` example 29 changed cells left 163 nets
without wires while the stage reported 0 nets to route again. It now runs in two sessions: ``timing_eco.tcl``
repairs and writes its edits (``5_7_eco_edits.tcl``), and ``timing_eco_apply.tcl`` replays them on the routed
database as it was, so that only the changed nets lose their wires. On ``gcd``: 55 nets routed again, no marker
after the second pass, hold -11.6 to +9.9 ps on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 55,487 cells, 7,280.3 um2 of cells (16 um2 less than with the one-hot encodings)
   * - Floorplan and placement
     - die 411.572 x 105.893 um (43,583 um2), core 407.484 x 101.52 um; 55,075 cells, utilization 54.9%
   * - Tree and repair (flow report, global-route estimates)
     - 61,270 cells, 24.0% SLVT; setup and hold met at both corners with the margins of the flow
   * - Global route
     - no overflow; 882,115 um of wire; 62,013 cells, 8,678.3 um2, utilization 56.6%
   * - Detailed route
     - 1 marker after 64 iterations (1 h 43 min): M2 spacing between lane A pattern-store net ``net9827`` and
       the edge of its SRAM; 3 markers from iteration 27, 1 from iteration 50
   * - Extracted routed design (``flow/extract.tcl``)
     - setup +39.5 ps at SS, hold -31.1 ps at FF

Sign-off on the route stage's database finished without the timing ECO (``make signoff_base``; recorded run
below):

- Passed: lock, size, structure, design, lvs, crossings, grid, equiv, placement, macros, power, bench, parasitics,
  corners, coverage, ir, rtl, constrained, sdc, exceptions, gatesim, drc, mutants and goals. IR drop 2.45%
  (VDD) and 2.38% (VSS). rtl: every register and output of the final netlist matches the RTL, 7 of 32,950
  compare points (ring node operation and status bits) resting on 20,000 random cycles rather than a proof.
- slack: setup met (+39.5 ps at SS in func); hold -31.1 ps at FF (128 endpoints, 0.90 ns in all, worst into
  lane A's pattern-store macro enable) and -3.2 ps at TT (one scan SI pin).
- electrical: 17 pins over the 0.32 ns transition limit at SS (worst 0.346 ns, lane B's pattern store), none
  at TT and FF (46, 12 and 15 in the previous run).
- routing: the router's one marker above.
- clocks: clock transition 93.1 ps at TT against 60 at one lane B match-state flop, and 60.3 to 60.5 ps at five
  lane A pattern-store staging flops. The previous run passed this check; the flow has no repair of clock
  leaf nets after the tree, and the ECO's repairs leave clock nets alone.

Timing ECO on this database
===========================

The repair session: setup +39.5 to +46.1 ps and hold -31.1 to +10.0 ps on its own estimates, 779 cells added
and 7 resized, 1,523 nets to route again (with ``net9827``, named in the route stage's marker report). The replay
session's detailed route started at 13,731 markers after its first pass and 860 after its second, and then
stopped in the third with DRT-1231 at the SI pin of ``u_lane_b/u_header_decoder/stage1_data[190]``, a flop that
the ECO had not changed. The stage added that net to its reroute list and ran the replay again: 13,731 and
867 markers, then DRT-1231 at the SI pin of ``u_lane_b/u_entry_table/entry_mask[472]``, another untouched scan
flop. Each attempt takes about 30 minutes to reach that point. The third attempt routed clean: 0 markers after
23 passes, about 55 minutes in all. On its extracted parasitics (``flow/extract.tcl``) hold is met at both
corners (+18.9 ps at SS, +4.8 ps at FF), but setup fell from +39.5 to -173.1 ps at SS (TNS -2,896 ps). The flow's clock report reads the same core_clk
latencies before and after the ECO (231.6 to 341.8 ps and 232.2 to 341.6 ps at SS), so the loss lies in data
paths. The worst (``report_checks`` at SS on the ECO database and its parasitics), from the bridge's
``lane_cfg_address[4]`` to lane B's pattern-store read data, runs through two buffers that the ECO inserted
(``load_slew17655``, ``wire17612``); on it a BUFx2 drives 28.7 fF at 192 ps of transition and a NOR2x1 takes
209 ps into 1.2 fF, which points to long wires on the rerouted nets. Only this one path has been read. The ECO's database is worse than the routed database, so it was not
taken to sign-off, and the sign-off figures of this run stay those of the routed database.

Own checks on the same database (``make signoff_base``): all 25 scan chains shift a pattern through the routed
netlist (longest 436 flops); control outputs known in every cycle from 8 cycles into reset; 98.7% of core_clk
flops (8,610 of 8,726) behind the regional gates; SLVT 23.4% of 62,860 cells; core_clk latest sink 341.8 ps and
spread 75.2 ps at SS on extracted parasitics (targets 350 and 80, met; 255.1 ps and 92.7 ps at FF, where the
targets do not apply); idle standard-cell power 5.7% of full load (2.115 of 37.173 mW), an estimate since the
macros have a typical view only.

The whole sign-off run on this database was run again with ``--record`` (``signoff run
signoff/blanding_atr.toml -D results=build/flow_base/results/asap7/blanding_atr/base --record``), which wrote
``runs/signoff.csv``; excerpts of its report are in ``runs/encodings_grid_eco_excerpts.txt``.
