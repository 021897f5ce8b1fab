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

The design of commit `e959d7c` and later is not signed off yet. It gives each lane its own copy of the
configuration request fields, fixes the outline at the frozen die, and changes the timing ECO (constraints read
again on the routed tree, an 8 ps hold margin, halfway buffers on long nets); see the run records Flow and
sign-off correlation and Clean sign-off runs. Its `make signoff` from a clean checkout
reached the timing ECO: the routed design read setup +39.3 ps at SS (+18.4 ps on `c75aaec` at the same point)
and hold -5.3 ps at FF before the ECO, with 0 router markers. After the ECO (53 hold buffers, one halfway buffer,
0 markers again) the flow's extraction reads setup +44.9 ps at SS and hold +7.0 ps at FF, where on `c75aaec` it
read +25.1 ps and +3.0 ps. The final stage and the sign-off of that run were not finished when this was written,
so no figure of that design is signed off.

The table gives the last signed-off design, the flow of commit `c75aaec` run from synthesis (run record Clock
estimates, column drivers and a sizing-only ECO). For it the whole `signoff run` on the final database gave
SIGNOFF PASS (`signoff run signoff/blanding_atr.toml -j 4 --record`, which wrote `runs/signoff.csv`), and every
own check passed (`make checks checks_faults`). Its steps were run one at a time on that database. A clean
checkout of `1b630b7` rebuilt its databases byte for byte up to the routed design. Every figure on a path through
a macro rests on the macros' typical-only timing view and is an estimate; so are power and IR drop, which rest on
the macros' typical power view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 32.0 GB/s | 32.0 GB/s | bench `workload` |
| Trigger latency after the FIFO | at most 12 core cycles | 8 | bench, all runs |
| Cells | about 50,000 | 55,487 after synthesis, 62,049 at global route, 62,901 placed in the final database | sign-off |
| Die | fixed at RTL freeze | 411.572 x 105.893 um, 43,583 um2 | sign-off |
| Utilization | 53% at the floorplan | 56.7% at global route, 57.1% in the final database | sign-off |
| Setup at sign-off, 1.0 GHz | slack at least 0 | +25.1 ps at SS in func: met | sign-off |
| Hold at sign-off | slack at least 0 | +1.9 ps at FF, +9.1 ps at TT, +10.9 ps at SS (worst of func and shift): met | sign-off |
| Max transition at sign-off | 0.32 ns | worst 0.315 ns at SS: met | sign-off |
| Clock transition at sign-off | 60 ps | met at every corner | sign-off |
| Static IR drop | at most 3% per rail | 2.44% VDD, 2.38% VSS: met (estimate) | sign-off |
| Final netlist against the RTL | every register and output matches | met; 7 of 32,950 points on random cycles | sign-off |
| Detailed route | no marker | 0 markers after the route stage and after the ECO | sign-off |
| core_clk insertion delay | at most 350 ps | 299.3 ps at SS, extracted from the routing: met (212.5 ps at FF) | `make check_clock_targets` |
| core_clk skew | at most 80 ps | 43.1 ps spread at SS, extracted: met (46.3 ps at FF; sign-off reads 41.0 ps of clock skew) | `make check_clock_targets` |
| SLVT share | at most 35% | 23.4% of 62,901 cells | `make check_vt_share` |
| Scan chains | at most 500 flops each | 25 chains, longest 436, all shift a pattern through the final netlist | `make check_scan_shift` |
| Regional gate coverage of core_clk flops | at least 85% | 98.7% (8,610 of 8,726) | `make check_gate_coverage` |
| Idle standard-cell power | at most 18% of full load | 5.6% (2.109 of 37.324 mW) on parasitics extracted from the routing, estimate (macros' typical view) | `make check_idle_power` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off, `make bench` |
| RTL coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | sign-off, `make coverage` |

![Routed design: signal and clock wiring](runs/routed.png)

The final database of that run, supplies hidden; `runs/routed_clock.png` shows the clock nets alone.

## Status

Closed: the specification and interface description, the reference model, the RTL at full size (ENTRIES = 12),
the testbench with its twelve runs, mutants and coverage (checked in CI), the constraints for both modes, the
flow from synthesis through scan, the planned clock trunk and tree, global and detailed routing, the timing ECO,
fill and GDS, and, for the design of `c75aaec`, sign-off of the final database (SIGNOFF PASS) with every own
check passing. RTL freeze is declared (see the specification's RTL freeze section), with two changes since,
recorded there with their reasons: the state machines keep their binary encodings, and each lane has its own
copy of the request fields.

Open and known weaknesses:

- The design of `e959d7c` is not signed off: its clean `make signoff` had not reached sign-off (run record Clean
  sign-off runs). Its detailed route took 2 h 24 min against 1 h 07 min for `c75aaec`, the last 5 markers
  taking over 30 iterations.
- Hold at FF was met by 1.9 ps only on `c75aaec`. The flow had read its tap B input ports against a stale
  reference pin; the ECO now reads the constraints on the routed tree and keeps 8 ps.
- The flow's timing agrees with sign-off's once the constraints are read on the routed tree (hold per endpoint
  within 0.4 ps at SS and 1.5 ps at FF on `c75aaec`); the global route's estimate of the clock tree was not
  correlated again, and it read core_clk 43 ps later than extraction on an earlier run.
- Three mutants survive sign-off's bench because they only change the top byte of a beat counter, which the
  bench never reaches. The own check `check_beat_count` sends just over 2^24 beats on each lane and catches them
  when they are applied to a copy of the RTL by hand, but it takes about a minute and is not part of sign-off's
  draw. The other two survivors (lane B's header `advance` on every valid beat, lane A's `first_pending` loaded at
  every edge) are proved equivalent by k-induction (`make proofs`), while sign-off's own bounded proofs of them stop
  at 8 frames and still list them.
- The configuration class still leads setup: with a copy per lane, the word select of one lane's pattern store
  drives about 300 multiplexers through three buffers.
- The LEF abstract and the slow and fast timing views were written from the final database and read back
  (`make views views_fault`); no top level has used them yet.
- `make handoff` has not been run on a final database. On the clock tree database of the clean run of `94c25a8`
  (parasitics estimated from placement, a GDS streamed from its DEF) every file was written and read back, and
  every bad input was rejected. On that run's routed database before its timing ECO, the scripts extracted a SPEF
  equal in size to the flow's own, and the netlist, SPEF, functional SDC, SS model and abstract read back clean.
  The netlist with supply connections failed there: the fill and decap cells (106,489 of 174,219 instances) have
  no supply connection in that database. The final database must connect them, as sign-off's grid check
  requires. `make handoff` stops at the clock region report until `make clock_regions` exists.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog, GNU make and
Python 3.

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks: lock, design description, bench, coverage and mutants; the four-state reset simulation and its bad-input case; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan check and its two bad-input cases (a flipped macro, a wider die with core_clk one track east) |
| `make bench` | lock, design description, bench, coverage and mutants on the RTL |
| `make coverage` | line and branch coverage of the RTL by the bench |
| `make proofs` | the equivalence proofs of the two header-decoder mutants that sign-off's draw leaves as survivors, with their controls |
| `make correlate` | the flow's timing of the final database against a sign-off run of it, per corner and endpoint |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement, a database after each stage under `build/flow` |
| `make early` | constraints and taps on the globally placed database |
| `make check_floorplan` | the floorplan and scan rules on the placed database, and its die, core and every pin box against `constraints/pin_map.csv` to the database unit |
| `make pin_map` | writes `constraints/pin_map.csv` again from the globally placed database, only on request, when the frozen outline or a pin is changed on purpose |
| `make checks` | the project's own checks on the latest database: scan shift through every chain, the chain count that the documents and the RTL state and the integration notes' chain table against the stitched netlist, control outputs known after reset in a four-state simulation, both beat counters past 2^24 beats from an arm in a Verilator run of the RTL, regional gate coverage, SLVT share, clock latency and spread by region at both corners, idle against full-load standard-cell power |
| `make checks_faults` | each own check on its bad input, which it must reject |
| `make final` | the flow on from placement: clock trunk and tree (spacing rule on the trunk, column drivers and balanced branches in the lanes), global and detailed routing, fill, the timing ECO on extracted parasitics (sizing and hold buffers), GDS |
| `make final_base` | the route stage's database finished (fill, final report, GDS, pictures) without the timing ECO, in `build/flow_base` |
| `make signoff_base` | the whole `signoff run` and every own check on that database |
| `make views` | the LEF abstract and one Liberty view a corner, each corner in a session of its own |
| `make handoff` | the hand-off to chip integration in `build/handoff`: GDS, LEF, Liberty of mode func at SS, TT and FF and of mode shift at SS, netlists, SPEF, the SDC of each mode, the clock region report and a manifest, each file read back (`make handoff_check`) |
| `make handoff_fault` | the hand-off read-back on bad inputs (a model without `tapa_valid`, an abstract with a pin off its port, the functional model as the shift view, a SPEF without a net, a netlist without a port, a GDS with another top cell), which it must reject |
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
| `tests/` | the benches and models of the own checks, their bad-input cases, and the mutant equivalence proofs |
