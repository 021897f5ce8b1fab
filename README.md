# Blanding-ATR

Blanding-ATR is the address-range data-pattern trigger of a PCIe 5.0 x8 protocol analyzer. It taps both
directions of one link, decodes memory writes, and raises a trigger when the written bytes leave a programmed
pattern in a programmed 64-byte block. Two match lanes of 12 entries each feed a four-step trigger sequencer,
and a byte-wide register ring reaches every register. The block is built flat in ASAP7 with
OpenROAD-flow-scripts at a 1.0 GHz core clock, with 20 SRAM and register-file macros and three regional clock
gates on the core clock.

![Placed design: macros and placement density](runs/placed.png)

The picture shows the placed design (core 407.6 x 101.5 um): the pattern SRAMs along the south edge, facing in
pairs across their compare channels with the state register files in them, the FIFO register files in each
lane's north corner, and lane B mirroring lane A. The colours give the placement density.

## Targets and results

Figures are from the flow of commit `496eebc` run from synthesis (run record Margins before routing and the
first routed sign-off), except where a row names an earlier run. "The routed database" is the route stage's
database finished without the timing ECO (`make final_base`, see Status); the sign-off figures come from the
whole `signoff run` on it and the own checks from the scripts of commit `5309a95` and later on it. Earlier figures name
commit `af78499` (placement), `3e492a5` (pre-ECO sign-off run) and the checks of commit `9d9ae95`. Every figure
on a path through a macro rests on the macros' typical-only timing view and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 32.0 GB/s | 32.0 GB/s | bench `workload` |
| Trigger latency after the FIFO | at most 12 core cycles | 8 | bench, all runs |
| Cells | about 50,000 | 55,701 after synthesis, 62,354 at global route | run record Margins before routing and the first routed sign-off |
| Utilization | 53% at the floorplan | 53.2% at the floorplan, 56.6% at global route | run records First full-size placement, Margins before routing and the first routed sign-off |
| Setup at sign-off, 1.0 GHz | slack at least 0 | -6.5 ps at SS in func, one endpoint: missed | sign-off on the routed database |
| Hold at sign-off | slack at least 0 | -11.0 ps at FF in func and shift, 8 scan SI endpoints: missed | sign-off on the routed database |
| Max transition at sign-off | 0.32 ns | 46 pins over at SS, worst 0.350 ns: missed (213 pins, worst 0.428 ns, in the pre-ECO run of `3e492a5`) | sign-off on the routed database |
| Static IR drop | at most 3% per rail | 3.22% VDD, 3.26% VSS: missed | sign-off on the routed database |
| core_clk insertion delay | at most 350 ps | 307.2 ps at SS, extracted from the routed design: met | `make check_clock_targets` on the routed database |
| core_clk skew | at most 80 ps | 65.4 ps spread at SS, extracted: met | `make check_clock_targets` on the routed database |
| SLVT share | at most 35% | 24.1% of 63,201 cells, routed | `make check_vt_share` on the routed database |
| Scan chains | at most 500 flops each | 25 chains, longest 438, all shift a pattern through the routed netlist | `make check_scan_shift` on the routed database |
| Regional gate coverage of core_clk flops | at least 85% | 98.5% (8,619 of 8,747), routed | `make check_gate_coverage` on the routed database |
| Idle standard-cell power | at most 18% of full load | 5.7% (2.107 of 37.104 mW) on parasitics extracted from the routing, estimate (macros' typical view) | `make check_idle_power` on the routed database |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | `make bench` |
| RTL coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | `make coverage` |
| Detailed route | no marker | 0 markers after 21 iterations, signals on M2 to M7 | run record Margins before routing and the first routed sign-off |

![Routed design: signal and clock wiring](runs/routed.png)

The routed design of that run, supplies hidden; `runs/routed_clock.png` shows the clock nets alone.

## Status

Closed: the specification and interface description, the reference model, the RTL at full size (ENTRIES = 12),
the testbench with its eleven runs, mutants and coverage (checked in CI), the constraints for both modes, and the
flow from synthesis through scan, the planned clock trunk and tree, global and detailed routing (0 markers),
fill and GDS. RTL freeze is declared (see the specification's RTL freeze section): later RTL changes need a
reason from a report, a review or a failing test. The clock targets are met on the extracted routed design.

Open: the whole `signoff run` on the routed database, finished without the timing ECO, passed lock, size,
structure, design, grid, equiv, lvs, crossings, placement, parasitics, corners, routing, macros, power, bench,
coverage, constrained, clocks, sdc, exceptions, gatesim, drc, mutants and goals. It misses setup by 6.5 ps, hold by 11.0 ps, the
transition limit at 46 pins, static IR drop (3.26% against 3%), and the comparison of the final netlist with
the RTL (three registers differ, cause not yet found, while equivalence to the synthesised netlist and the
gate-level bench pass); no run is recorded yet. The verdict of that run reads FAIL only for the pending rows of
the earlier run, under which nothing failed any more; they are removed. The timing ECO stage, which repairs slew, setup and hold on the extracted parasitics, stopped in its detailed route
at DRT-1231 and did not converge on its retry in the same session, so `make final` has not yet finished. The
stage now retries in a new session with the named nets rerouted, which has not yet run on the full design.
Each miss stands in `signoff/pending` with its figure. The design is not signed off.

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
| `make checks` | the project's own checks on the latest database: scan shift through every chain, control outputs known after reset in a four-state simulation, regional gate coverage, SLVT share, clock latency and spread by region at both corners, idle against full-load standard-cell power |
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
