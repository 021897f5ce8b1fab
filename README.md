# Blanding-ATR

Blanding-ATR is the address-range data-pattern trigger of a PCIe 5.0 x8 protocol analyzer. It taps both
directions of one link, decodes memory writes, and raises a trigger when the written bytes leave a programmed
pattern in a programmed 64-byte block. Two match lanes of 12 entries each feed a four-step trigger sequencer,
and a byte-wide register ring reaches every register. The block is built flat in ASAP7 with
OpenROAD-flow-scripts at a 1.0 GHz core clock, with 20 SRAM and register-file macros and three regional clock
gates on the core clock.

![Placed design: macros and placement density](runs/placed.png)

The picture shows the placed design (core 407.5 x 101.5 um): the pattern SRAMs along the south edge, facing in
pairs across their compare channels with the state register files in them, the FIFO register files in each
lane's north corner, and lane B mirroring lane A. The colours give the placement density.

## Targets and results

Figures are from the flow of commit `5619aba` run from synthesis (run record Binary state encodings, a denser
macro grid and the replayed ECO), except where a row names an earlier run. "The routed database" is the route
stage's database finished without the timing ECO (`make final_base`, see Status); the sign-off figures come
from the whole `signoff run` on it, recorded in `runs/signoff.csv` (`signoff run signoff/blanding_atr.toml -D
results=build/flow_base/results/asap7/blanding_atr/base --record`), and the own checks from `make signoff_base`
on it. Earlier figures name the flow of commit `496eebc` (run record Margins before routing and the first routed
sign-off) and `af78499` (placement). Every figure on a path through a macro rests on the macros' typical-only
timing view and is an estimate; so are power and IR drop, which rest on the macros' typical power view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 32.0 GB/s | 32.0 GB/s | bench `workload` |
| Trigger latency after the FIFO | at most 12 core cycles | 8 | bench, all runs |
| Cells | about 50,000 | 55,487 after synthesis, 62,013 at global route, 62,860 placed in the routed database | sign-off on the routed database |
| Die | fixed at RTL freeze | 411.572 x 105.893 um, 43,583 um2 (411.73 x 105.93 um before the state-encoding change) | sign-off on the routed database |
| Utilization | 53% at the floorplan | 54.9% placed, 56.6% at global route, 57.0% routed | sign-off on the routed database |
| Setup at sign-off, 1.0 GHz | slack at least 0 | +39.5 ps at SS in func: met | sign-off on the routed database |
| Hold at sign-off | slack at least 0 | -31.1 ps at FF (128 endpoints), -3.2 ps at TT (1): missed | sign-off on the routed database |
| Max transition at sign-off | 0.32 ns | 17 pins over at SS, worst 0.346 ns; met at TT and FF: missed | sign-off on the routed database |
| Clock transition at sign-off | 60 ps | 93.1 ps at one flop, 60.3 to 60.5 ps at five, at TT: missed | sign-off on the routed database |
| Static IR drop | at most 3% per rail | 2.45% VDD, 2.38% VSS: met (estimate) | sign-off on the routed database |
| Final netlist against the RTL | every register and output matches | met; 7 of 32,950 points on random cycles | sign-off on the routed database |
| Detailed route | no marker | 1 marker after 64 iterations (M2 spacing at a pattern-store SRAM edge): missed | sign-off on the routed database |
| core_clk insertion delay | at most 350 ps | 341.8 ps at SS, extracted from the routed design: met (255.1 ps at FF) | `make check_clock_targets` on the routed database |
| core_clk skew | at most 80 ps | 75.2 ps spread at SS, extracted: met (92.7 ps at FF, where the target does not apply; sign-off reads 84.3 ps of clock skew) | `make check_clock_targets` on the routed database |
| SLVT share | at most 35% | 23.4% of 62,860 cells, routed | `make check_vt_share` on the routed database |
| Scan chains | at most 500 flops each | 25 chains, longest 436, all shift a pattern through the routed netlist | `make check_scan_shift` on the routed database |
| Regional gate coverage of core_clk flops | at least 85% | 98.7% (8,610 of 8,726), routed | `make check_gate_coverage` on the routed database |
| Idle standard-cell power | at most 18% of full load | 5.7% (2.115 of 37.173 mW) on parasitics extracted from the routing, estimate (macros' typical view) | `make check_idle_power` on the routed database |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | `make bench` |
| RTL coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | `make coverage` |

![Routed design: signal and clock wiring](runs/routed.png)

The routed database of that run, supplies hidden; `runs/routed_clock.png` shows the clock nets alone.

## Status

Closed: the specification and interface description, the reference model, the RTL at full size (ENTRIES = 12),
the testbench with its eleven runs, mutants and coverage (checked in CI), the constraints for both modes, and the
flow from synthesis through scan, the planned clock trunk and tree, global and detailed routing (one marker left,
see Open), fill and GDS.
RTL freeze is declared (see the specification's RTL freeze section), with one change since, recorded there with
its reason: the state machines keep their binary encodings. The static IR drop and the comparison of the final
netlist with the RTL now pass.

Open: the whole `signoff run` on the routed database (the route stage's database finished without the timing
ECO) passes lock, size, structure, design, lvs, crossings, grid, equiv, placement, macros, power, bench, parasitics,
corners, coverage, ir, rtl, constrained, sdc, exceptions, gatesim, drc, mutants and goals, and its main
figures are recorded in `runs/signoff.csv` (verdict SIGNOFF OPEN). It misses hold
by 31.1 ps at FF (128 endpoints), the transition limit at 17 pins at SS, the router's clean result by one M2
marker, and the clock transition limit at six flops at TT (93.1 ps at the worst, against 60). Each miss stands in
`signoff/pending` with its figure. The design is not signed off.

The timing ECO, which repairs hold and transition on extracted parasitics and routes the nets that it changes,
now replays its edits on the routed database so that untouched nets keep their wires. On this design its
detailed route stopped twice with DRT-1231 at the scan pin of a flop that it had not changed; the third attempt
routed clean and met hold, but left setup at -173.1 ps at SS (flow extraction; the clock
latencies are unchanged, and the worst path runs through two of its buffers on long wires), far worse than the
routed database, so its result was not taken to sign-off. The flow has no
repair of clock leaf nets after the tree, which the clock transition miss needs.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog, GNU make and
Python 3.

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks: lock, design description, bench, coverage and mutants; the four-state reset simulation and its bad-input case; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan check and its bad-input case |
| `make bench` | lock, design description, bench, coverage and mutants on the RTL |
| `make coverage` | line and branch coverage of the RTL by the bench |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement, a database after each stage under `build/flow` |
| `make early` | constraints and taps on the globally placed database |
| `make check_floorplan` | the floorplan and scan rules on the placed database |
| `make checks` | the project's own checks on the latest database: scan shift through every chain, control outputs known after reset in a four-state simulation, both beat counters past 2^24 beats from an arm in a Verilator run of the RTL, regional gate coverage, SLVT share, clock latency and spread by region at both corners, idle against full-load standard-cell power |
| `make checks_faults` | each own check on its bad input, which it must reject |
| `make final` | the flow on from placement: clock trunk and tree (wide rule on the trunk, balanced subtrees), global and detailed routing, fill, the timing ECO on extracted parasitics, GDS |
| `make final_base` | the route stage's database finished (fill, final report, GDS, pictures) without the timing ECO, in `build/flow_base` |
| `make signoff_base` | the whole `signoff run` and every own check on that database |
| `make views` | the LEF abstract and one Liberty view a corner, each corner in a session of its own |
| `make signoff` | the flow to GDS and the views, the whole `signoff run`, every own check and its bad-input case |

A stage of the flow runs again when the content of its inputs changes. `build/` holds every result and is not
committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `rtl/memories/` holds the behavioural models of the macros |
| `model/` | the reference model that the bench uses as its scoreboard |
| `tb/` | the self-checking testbench |
| `constraints/` | the SDC of the functional and scan shift modes |
| `flow/` | the ORFS configuration and the floorplan, pin, power-grid, scan and report hooks |
| `scripts/` | the project's own checks: floorplan and scan rules, scan shift, gate coverage, SLVT share |
| `signoff/` | the specification's limits and the sign-off configuration |
| `doc/` | specification, interface description, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the benches and models of the own checks, and their bad-input cases |
