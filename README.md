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

Figures are from the RTL, constraints and flow of commit `af78499` (through placement) and `e13b767` (clock tree
and global route), measured by the checks of commit `23705b6`, and name the run that gave them. Every figure on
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
| core_clk insertion delay | at most 350 ps | 407.4 ps at SS, global route: missed | run record First clock tree on the planned trunk |
| core_clk skew | at most 80 ps | 126.2 ps spread at SS, global route: missed | run record First clock tree on the planned trunk |
| Regional gate coverage of core_clk flops | at least 85% | 98.5% (8,619 of 8,747) placed | `make check_gate_coverage` on the placed database |
| Idle standard-cell power | at most 18% of full load | not measured yet | |
| Static IR drop | at most 3% per rail | not measured yet | |
| Hold at FF | slack at least 0 | +5.1 ps at global route (flow report, not sign-off) | run record First clock tree on the planned trunk |

## Status

Closed: the specification and interface description, the reference model, the RTL at full size (ENTRIES = 12),
the testbench with its eleven runs, mutants and coverage, the constraints for both modes, and the flow through
detailed placement on the designed floorplan with scan stitched. Placed setup timing at the slow corner is met
with ideal clocks.

Open: the clock targets (the first tree on the planned trunk misses insertion and skew in the lane subtrees),
detailed routing (the first run had 2 router markers left after 16 iterations and was stopped unfinished), GDS, the hand-off views, idle power
and IR drop, and the full sign-off. The design is not
signed off. `signoff run` has been run only in part (lock, design, bench, mutants, coverage, and the early
checks of constraints and taps on the placed database).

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
| `make checks` | the project's own checks on the latest database: scan shift through every chain, control outputs known after reset in a four-state simulation, regional gate coverage, SLVT share |
| `make checks_faults` | each own check on its bad input, which it must reject |
| `make final` | the flow on from placement: clock trunk and tree, global and detailed routing, fill, GDS |
| `make signoff` | the flow to GDS, the whole `signoff run`, and the own checks on the final database |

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
