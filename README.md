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

Figures are from the RTL, constraints and flow of commit `af78499` (through placement), `e13b767` (first clock
tree and global route) and `3e492a5` (shallow lane subtrees, detailed route and the pre-ECO sign-off run),
measured by the checks of commit `23705b6` or, where named, of commit `9d9ae95`, and name the run that gave them. Every figure on
a path through a macro rests on the macros' typical-only timing view and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 32.0 GB/s | 32.0 GB/s | bench `workload` |
| Trigger latency after the FIFO | at most 12 core cycles | 8 | bench, all runs |
| Cells | about 50,000 | 55,700 after synthesis, 55,102 placed | run records First synthesis and the ENTRIES value, First full-size placement |
| Utilization at the floorplan | 53% | 53.2% | run record First full-size placement |
| Setup at SS, func, 1.0 GHz | slack at least 0 | +200.9 ps placed with ideal clocks; +4.3 ps at global route (flow report, not sign-off) | run records First full-size placement, First clock tree on the planned trunk |
| SLVT share | at most 35% | 26.2% of all cells placed, before the clock tree and repair | `make check_vt_share` on the placed database |
| Scan chains | at most 500 flops each | 25 chains, longest 438, all shift a pattern through | run record First full-size placement, `make check_scan_shift` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | `make bench` |
| RTL coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | `make coverage` |
| core_clk insertion delay | at most 350 ps | 358.1 ps at SS, global route: missed (407.4 ps with the first tree) | run record Shallow lane subtrees and wide trunk, `make check_clock_targets` |
| core_clk skew | at most 80 ps | 86.4 ps spread at SS, global route: missed (126.2 ps with the first tree) | run record Shallow lane subtrees and wide trunk, `make check_clock_targets` |
| Regional gate coverage of core_clk flops | at least 85% | 98.5% (8,619 of 8,747) placed | `make check_gate_coverage` on the placed database |
| Idle standard-cell power | at most 18% of full load | 5.1% (1.956 of 38.524 mW), global-route parasitics, estimate | `make check_idle_power` on the global-routed database of commit `3e492a5`'s flow; its bad-input case not yet seen to fail |
| Setup and hold at sign-off | slack at least 0 | setup -95.5 ps at SS func; hold -34 ps SS func, -24 ps FF, -40 ps SS shift: missed | pre-ECO sign-off run, routed database of commit `3e492a5`'s flow |
| Max transition at sign-off | 0.32 ns at SS | 213 pins over, worst 0.428 ns: missed | pre-ECO sign-off run |
| Static IR drop | at most 3% per rail | not measured yet | |
| Hold at FF | slack at least 0 | +5.1 ps at global route (flow report, not sign-off) | run record First clock tree on the planned trunk |

## Status

Closed: the specification and interface description, the reference model, the RTL at full size (ENTRIES = 12),
the testbench with its eleven runs, mutants and coverage (checked in CI), the constraints for both modes, and the
flow through detailed placement on the designed floorplan with scan stitched, the clock tree and global and
detailed routing (0 router markers, commit `3e492a5`'s flow). RTL freeze is declared (see the specification's
RTL freeze section): later RTL changes need a reason from a report, a review or a failing test.

Open: the clock and timing ECO stages (`clock_eco`, `timing_eco`) are written but have not yet run to the end on
the full design, so the clock targets, setup, hold and max transition stand at the pre-ECO figures above, all
missed; GDS, the hand-off views and one full `make signoff` on the final database are still to run. The pre-ECO
sign-off run passed lock, size, placement, design, grid, lvs, coverage, bench, macros, corners, routing, clocks,
constrained, sdc, exceptions, drc and goals, and stopped with errors on the checks that read the final netlist,
whose clock nets had the names of instances (renamed by the clock ECO). Each miss stands in `signoff/pending`
with its figure. The design is not signed off.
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
