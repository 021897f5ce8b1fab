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

Release 1.0 (`59abc35`) is signed off. Its design was built by one `make signoff` from a fresh clone of `851a0f6`,
with `build/` on an empty folder, and no flow stage input has changed since. On that final database `signoff run`
at `59abc35`, with the record renewed from the same database, read SIGNOFF PASS with the record check passing.
Every own check passed and rejected its bad input, the timing views matched the flat timing within their bounds,
and the hand-off views were written and read back. The run record is the section Release 1.0 of Clean sign-off runs, and
the figures below come from its committed excerpts (`runs/release_signoff_59abc35_excerpts.txt`,
`runs/release_checks_851a0f6_excerpts.txt`, `runs/clock_regions_851a0f6.txt`). Every figure on a path through a
macro rests on the macros' typical-only timing view and is an estimate, and so are power and IR drop.

| Target | Limit | Measured | Corners, run |
|---|---|---|---|
| Throughput | at least 32.0 GB/s | 32.0 GB/s | bench `workload` in sign-off |
| Trigger latency after the FIFO | at most 12 core cycles | 8 | bench, all runs, in sign-off |
| Cells | about 50,000 | 56,373 after synthesis, 63,671 placed in the final database | sign-off |
| Die | fixed at RTL freeze, at most 43,600 um2 | 411.572 x 105.893 um, 43,583 um2 | sign-off |
| Utilization | 53% at the floorplan | 57.4% in the final database | sign-off |
| Setup, 1.0 GHz | slack at least 0 | +74.3 ps at SS, +299.4 ps at TT, +378.1 ps at FF (func); shift +713.4 ps at SS | sign-off, each corner and mode |
| Hold | slack at least 0 | +7.0 ps at FF, +15.7 ps at TT, +18.9 ps at SS (func); shift +7.0, +13.3, +17.3 ps | sign-off, each corner and mode |
| Max transition | 0.32 ns | 0.288 ns at SS, 0.262 ns at TT, 0.275 ns at FF | sign-off, each corner |
| Clock-pin transition | 60 ps | 49.4 ps | sign-off, at TT only |
| Clock skew | | 50.2 ps | sign-off |
| Static IR drop | at most 3% per rail | 2.4% (estimate) | sign-off |
| Final netlist against the RTL | every register and output matches | met | sign-off |
| Detailed route | no marker | 0 markers after the route stage and after the ECO | sign-off |
| core_clk latency at every corner | at most 350 ps to every sink | latest sink 291.9, 234.1, 207.1 ps at SS, TT, FF | `make clock_regions`, extracted per corner |
| core_clk skew at every corner | at most 80 ps | 57.3, 50.4, 55.8 ps at SS, TT, FF | `make clock_regions`, extracted per corner |
| SLVT share | at most 35% | 23.9% of 63,671 cells | `make check_vt_share` |
| Scan chains | at most 500 flops each | 25 chains, longest 439, each shifts a pattern through the final netlist | `make check_scan_shift`, `make check_scan_chains` |
| Regional gate coverage of core_clk flops | at least 85% | 98.7% (8,655 of 8,771) | `make check_gate_coverage` |
| Idle standard-cell power | at most 18% of full load | 5.8% (2.180 of 37.543 mW), estimate | `make check_idle_power` |
| Timing views against flat timing | within 8 ps, or a listed bound with its reason | 4,408 port checks at SS and FF: 4,364 within 8 ps, 44 within their bounds (largest 21.9 ps) | `make check_views_timing` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off |
| RTL coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | sign-off |

![Routed design: signal and clock wiring](runs/routed.png)

The final database of release 1.0, supplies hidden; `runs/routed_clock.png` shows the clock nets alone.

## Status

Closed: the specification and interface description, the reference model, the RTL at full size (ENTRIES = 12),
the testbench with its twelve runs, mutants and coverage (checked in CI), the constraints for both modes, the
flow from synthesis through scan, the planned clock trunk and tree, global and detailed routing, the timing ECO,
fill and GDS, sign-off of the release (SIGNOFF PASS with the record check), and the hand-off: GDS, LEF, Liberty
models of mode func at SS, TT and FF and of mode shift at SS, netlists, SPEF, SDC of each mode and the clock
report, each read back by an installed tool, with the integration notes' pin, clock and power tables generated
from the release run. The outline and every pin are fixed at RTL freeze and checked in CI against the pin map.
RTL freeze is declared (see the specification's RTL freeze section), with two changes since, recorded there with
their reasons.

Open and known weaknesses:

- The release's `make signoff` was one command from a fresh clone of `851a0f6`, not of the release commit. The
  commits between change the views session, the hand-off and check targets, documents and the record, and no
  flow stage input. The views, sign-off and hand-off were run again at the release's scripts on that database.
  The clean run's own `signoff run` (at `851a0f6`) read SIGNOFF FAIL only because the pending row of the earlier
  transition miss had nothing left under it, with the stale record pending, as expected.
- Hold at FF is met by 7.0 ps, the ECO's 8 ps margin less the flow-to-sign-off gap. A top level's flat timing may
  read a few picoseconds less.
- Release 1.1 is under way on main (run record Release 1.1). The tree stage now stitches the scan chains again by
  clock leaf, feeds each macro clock buffer from the level of its subtree that meets the macro's own hold checks,
  clocks later the leaves of the flops that still write a macro too early, and feeds each rx domain's FIFO register-
  file write clocks from their gate's output with the gate moved beside them. On the global route this took the
  hold buffers from 5,775 to 2,033, the cells from 63,618 to 60,032, and the high-half compare bands from 54.8% and
  58.4% to 46.0% and 46.7% cell density. Detailed route left 3 markers after pass 10, so the target of none after
  pass 10 is missed (one M2 spacing at a pattern SRAM's pin edge stayed to pass 52), and ended with none after
  2 h 08 min (1.0: 2 h 20 min to 2 h 55 min). The first release run's sign-off read +0.7 ps of hold at FF at the
  tap input `tapb_end`: the flow's two-corner port reference sat 2.8 ps later than sign-off's, and the ECO's route
  had rerouted that port net. The ECO now moves the tap inputs' hold budgets to sign-off's reference, less 4 ps
  (a85b2b8). Run on the same routed database in a trial build, the changed ECO routed at its first attempt and
  sign-off read hold +8.1 ps at FF in both modes and setup +88.7 ps at SS, with 2,149 hold buffers, 60,149 cells and
  37.118 mW of standard-cell power at full load (1.0: 37.543 mW), and failed only on the record's cell area
  (8,607.2 um2 against 1.0's recorded 8,860.1). Still open: the clean `make signoff` of a85b2b8 from a fresh clone
  (running; its stages through detailed route have written the same databases as the first release run), the
  record renewal, `signoff run --release`, and the release itself. The core_clk skew at SS is 78.7 ps in the trial,
  1.3 ps inside the 80 ps limit (1.0: 57.3 ps). The figures in the table above are release 1.0's, built with the
  flow of its tag.
- Release 1.0's detailed route took 2 h 20 min to 2 h 55 min. Every marker after pass 5 lay in the two high-half
  compare channels' SRAM write-data bands, crowded by the pattern SRAMs' hold buffers (run record Detailed route,
  section Slow tail), which release 1.1 takes out.
- The timing ECO's first detailed route stopped once on a clean rebuild of release 1.0 (DRT-1231 on an untouched
  SE pin beside a hold buffer) and its retry took over, while the release run routed at the first attempt. The ECO
  now routes the nets of every cell that abuts a new, resized or moved cell again as well. That it routes at the
  first attempt in every run, and that two ECO runs from one routed database end alike, has not been shown yet:
  `make eco_repeat` runs the ECO stage a second time from the same routed database and compares the edits and the
  DEF of both results, but it has not run on a routed build.
- The configuration class still leads setup at SS (+74.3 ps): the word select of one lane's pattern store drives
  about 300 multiplexers through three buffers. A registered one-hot word select is the next change.
- The timing views differ from flat timing by up to 21.9 ps on 44 port checks, each within a bound listed with its
  reason in `tests/views_timing/waivers.txt` (ideal clock and data edges in the characterization). No top level
  has used the views yet.
- Three mutants survive sign-off's bench because they only change the top byte of a beat counter, which the
  bench never reaches. `make check_beat_count` catches them when they are applied to a copy of the RTL by hand,
  but it takes about a minute and is not part of sign-off's draw. The other two survivors (lane B's header
  `advance` on every valid beat, lane A's `first_pending` loaded at every edge) are proved equivalent by
  k-induction (`make proofs`), while sign-off's own bounded proofs of them stop at 8 frames and still list them.
- Power, IR drop and every path through a macro rest on the macros' typical-only views and are estimates.

## Releases

| Release | Commit | Sign-off | Record |
|---|---|---|---|
| 1.0 | `59abc35` | SIGNOFF PASS on the final database of the clean `make signoff` of `851a0f6`, record check passing | Clean sign-off runs, section Release 1.0 |

Release 1.0 is built again with `git checkout v1.0` in a fresh clone and `make signoff`, with `build/` on an empty
folder. Its flow differs from main's in the tree stage and the timing ECO.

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
| `make final` | the flow on from placement: clock trunk and tree (spacing rule on the trunk, column drivers and balanced branches in the lanes, macro clocks set by their hold checks, scan chains stitched again by clock leaf), global and detailed routing, fill, the timing ECO on extracted parasitics (sizing and hold buffers), GDS |
| `make final_base` | the route stage's database finished (fill, final report, GDS, pictures) without the timing ECO, in `build/flow_base` |
| `make signoff_base` | the whole `signoff run` and every own check on that database |
| `make views` | the LEF abstract and one Liberty view a corner, each corner in a session of its own |
| `make handoff` | the hand-off to chip integration in `build/handoff`: GDS, LEF, Liberty of mode func at SS, TT and FF and of mode shift at SS, netlists, SPEF, the SDC of each mode, the clock region report and a manifest, each file read back (`make handoff_check`) |
| `make handoff_fault` | the hand-off read-back on bad inputs (a model without `tapa_valid`, an abstract with a pin off its port, the functional model as the shift view, a SPEF without a net, a netlist without a port, a GDS with another top cell), which it must reject |
| `make clock_regions` | clock latency and skew of every clock region (trunk, each regional gate, the ungated rest, the rx and ring clocks) at SS, TT and FF on extracted parasitics, core_clk judged against 350 ps and 80 ps at each corner; `make clock_regions_fault` delays lane B's gate, which it must reject |
| `make check_views_timing` | the Liberty models at SS and FF, two instances chained on the register ring, against the flat timing of the block port by port; `make check_views_timing_fault` drops an arc, which it must reject |
| `make route_judgment` | the global-route database judged before a detailed route is spent on it: hold buffers by class (`scripts/hold_buffers.tcl`), cell density and guide boxes per gcell in the four compare channels' write-data bands, setup and hold at SS and FF on the estimate, the pattern SRAMs' hold and clock arrival, and core_clk latency and spread with the macro clock pins |
| `make eco_repeat` | the timing ECO run a second time from the same routed database in a copy of the build (`build/flow_eco_repeat`), its edits and the DEF of both results compared by `scripts/eco_compare.sh`, and whether the detailed-route retry acted in either run; about an hour and 28 GB on 8 threads |
| `make eco_repeat_fault` | the comparison given the build's ECO result with one new cell moved a site, which it must reject |
| `make signoff` | the flow to GDS and the views, the whole `signoff run`, every own check and its bad-input case, the timing views against flat timing, and the hand-off with its read-backs and their bad inputs |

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
| `scripts/` | the project's own checks (floorplan, pin map and scan rules, scan shift and chain count, gate coverage, SLVT share, clock targets and regions, idle power) and the run-record generators |
| `signoff/` | the specification's limits and the sign-off configuration |
| `doc/` | specification, interface description, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the benches and models of the own checks, their bad-input cases, and the mutant equivalence proofs |
