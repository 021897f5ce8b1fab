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

Release 1.2 (`e50ff1a`) is signed off. It adds the FIFO reset wait to the RTL (each FIFO side waits after a reset
until the other side's synchronized pointer reads 0, see Status) and places every signal pin from the frozen pin
map. Its design was built by one `make signoff` from a fresh clone of `6f4f3da`, with `build/` on an empty folder
and 8 threads, and no flow stage input has changed since. That run's own `signoff run` failed only on the record
(cell area and excepted endpoints, which the change moved); the record was renewed on its final database
(`signoff run --only placement,exceptions --record`, `e50ff1a`), and `signoff run --release` at `e50ff1a` on the
same database read SIGNOFF PASS, 29 passed. Every own check passed and rejected its bad input, the timing views
matched the flat timing within their bounds, and the hand-off views were written and read back, in the same run;
the scan chain count check passed after the integration notes' chain table was written again from this build (it
still held release 1.1's lengths). The run record is Release 1.2, and the figures below come from its committed
excerpts (`runs/release_signoff_e50ff1a_excerpts.txt`, `runs/release_checks_6f4f3da_excerpts.txt`,
`runs/clock_regions_6f4f3da.txt`). Every figure on a path through a macro rests on the macros' typical-only timing
view and is an estimate, and so are power and IR drop.

| Target | Limit | Measured | Corners, run |
|---|---|---|---|
| Throughput | at least 32.0 GB/s | 32.0 GB/s | bench `workload` in sign-off |
| Trigger latency after the FIFO | at most 12 core cycles | 8 | bench, all runs, in sign-off |
| Cells | about 50,000; sign-off's size check: at most 75,000 after synthesis (1.5 times 50,000) | 56,448 after synthesis, of which sign-off's size check counts 52,080 (buffers and ties aside; passed), 62,216 placed in the final database | sign-off |
| Die | fixed at RTL freeze, at most 43,600 um2 | 411.572 x 105.893 um, 43,583 um2 | sign-off |
| Utilization | 53% at the floorplan | 57.2% in the final database | sign-off |
| Setup, 1.0 GHz | slack at least 0 | +69.8 ps at SS, +287.8 ps at TT, +395.6 ps at FF (func); shift +703.5 ps at SS | sign-off, each corner and mode |
| Hold | slack at least 0 | +8.0 ps at FF, +17.2 ps at TT, +32.4 ps at SS (func); shift +3.3, +10.9, +13.5 ps | sign-off, each corner and mode |
| Max transition | 0.32 ns | 0.288 ns at SS, 0.269 ns at TT, 0.283 ns at FF | sign-off, each corner |
| Clock-pin transition | 60 ps | 44.3 ps | sign-off, at TT only |
| Clock skew | | 57.7 ps | sign-off |
| Static IR drop | at most 3% per rail | 2.44% (estimate) | sign-off |
| Final netlist against the RTL | every register and output matches | met | sign-off |
| Detailed route | no marker | 0 markers after the route stage and after the ECO | sign-off |
| core_clk latency at every corner | at most 350 ps to every sink | latest sink 291.5, 240.1, 215.6 ps at SS, TT, FF | `make clock_regions`, extracted per corner |
| core_clk skew at every corner | at most 80 ps | 74.8, 68.1, 66.6 ps at SS, TT, FF | `make clock_regions`, extracted per corner |
| SLVT share | at most 35% | 25.8% of 62,216 cells | `make check_vt_share` |
| Scan chains | at most 500 flops each | 25 chains, longest 439, each shifts a pattern through the final netlist | `make check_scan_shift`, `make check_scan_chains` |
| Regional gate coverage of core_clk flops | at least 85% | 98.7% (8,655 of 8,773) | `make check_gate_coverage` |
| Idle standard-cell power | at most 18% of full load | 6.0% (2.273 of 38.032 mW), estimate | `make check_idle_power` |
| Timing views against flat timing | within 8 ps, or a listed bound with its reason | 4,408 port checks at SS and FF: 4,366 within 8 ps, 42 within their bounds (largest 25.0 ps) | `make check_views_timing` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off |
| RTL coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | sign-off |

### Release 1.2 against 1.1

Each figure is from the clean release run of its release (1.1: `make signoff` of `a85b2b8`; 1.2: of `6f4f3da`).
Release 1.1's own targets are given against 1.2 as a regression check; 1.2 had no targets of its own beyond
sign-off and the requirements'.

| Figure | 1.1 target | 1.1 | 1.2 |
|---|---|---|---|
| Hold buffers in the final database | at most half of 1.0's (2,913) | 2,149 | 4,043 (missed: FIFO write side 2,931, tap ports 940) |
| Cells in the final database | at most 61,000 | 60,149 | 62,216 (missed) |
| Standard-cell power at full load | below 1.0's (37.543 mW) | 37.118 mW | 38.032 mW (missed, estimate) |
| Idle standard-cell power | at most 18% of full load | 5.6% | 6.0% |
| Detailed-route markers after pass 10 | none | 3 | 2 (missed), none after pass 16 |
| Detailed-route wall time, 8 threads | given | 2 h 08 min and 2 h 19 min | 1 h 11 min |
| Hold at FF, func and shift | at least +7.0 ps | +8.1 ps, +8.1 ps | +8.0 ps, +3.3 ps (shift missed) |
| Setup at SS | at least +50 ps | +88.7 ps | +69.8 ps |
| core_clk skew at SS | at most 80 ps | 78.7 ps | 74.8 ps |
| ECO's first detailed route | routes at the first attempt | first attempt in both runs | retry acted once (DRT-1231 on two scan-enable pins) |

### Release 1.1 against 1.0

Each figure is from the clean release run of its release (1.0: `make signoff` of `851a0f6`; 1.1: of `a85b2b8`),
except where the run record gives another source.

| Figure | 1.1 target | 1.0 | 1.1 |
|---|---|---|---|
| Hold buffers in the final database | at most half of 1.0's | 5,827 (5,775 at global route, 52 from the ECO) | 2,149 (2,033 at global route, 116 from the ECO) |
| Cells in the final database | at most 61,000 | 63,671 | 60,149 |
| Standard-cell power at full load | below 1.0's | 37.543 mW | 37.118 mW |
| Idle standard-cell power | at most 18% of full load | 5.8% | 5.6% |
| Detailed-route markers after pass 10 | none | 12 after pass 20, none after pass 35 | 3 after pass 10, 1 from pass 13 to 52, none after pass 53 (missed) |
| Detailed-route wall time, 8 threads | given | 2 h 20 min to 2 h 55 min | 2 h 08 min and 2 h 19 min in the two release runs |
| Hold at FF, func and shift | at least +7.0 ps | +7.0 ps, +7.0 ps | +8.1 ps, +8.1 ps |
| Setup at SS | at least +50 ps | +74.3 ps | +88.7 ps |
| core_clk skew at SS | at most 80 ps | 57.3 ps | 78.7 ps |
| ECO's first detailed route | routes at the first attempt | retry acted in one rebuild (DRT-1231) | first attempt in both runs, identical results |

![Routed design: signal and clock wiring](runs/routed.png)

The final database of release 1.2, supplies hidden; `runs/routed_clock.png` shows the clock nets alone.

## Status

Closed: the specification and interface description, the reference model, the RTL at full size (ENTRIES = 12),
the testbench with its twelve runs, mutants and coverage (checked in CI), the constraints for both modes, the
flow from synthesis through scan, the planned clock trunk and tree, global and detailed routing, the timing ECO,
fill and GDS, sign-off of release 1.2 (`signoff run --release`, record renewed), and the hand-off: GDS, LEF, Liberty
models of mode func at SS, TT and FF and of mode shift at SS, netlists, SPEF, SDC of each mode and the clock
report, each read back by an installed tool, with the integration notes' pin, clock and power tables generated
from the release run. The outline and every pin are fixed at RTL freeze and checked in CI against the pin map.
RTL freeze is declared (see the specification's RTL freeze section), with three changes since, recorded there with
their reasons; the third, in release 1.2, is the FIFO reset wait, for the bench's `resets` run, whose 0.2 ns
pulses on idle taps made the FIFO read side replay 32 old slots on release 1.1's RTL. Since release 1.2 global
placement places every signal pin from the pin map and holds it, because the I/O placer had moved 52 test ports
with the changed netlist. Release 1.1 took out the hold buffers at their causes: the tree stage stitches the scan chains again
by clock leaf, feeds each macro clock buffer from the level of its subtree that meets the macro's own hold checks,
clocks later the leaves of the flops that still write a macro too early, and feeds each rx domain's FIFO register-
file write clocks from their gate's output with the gate moved beside them (in release 1.2's placement the step
put both moves back, see below); the timing ECO gives the tap inputs
sign-off's port reference less 4 ps. The ECO's routed result repeated in 1.1: the clean release run and a trial
build ran it from the same routed database and wrote the same database.

Open and known weaknesses:

- The FIFO write side holds 2,931 hold buffers and the tap ports 940, 4,043 in all (1.1: 2,149), so release 1.1's
  targets on hold buffers, cells and power are missed again. Cause, from the tree stage's log: the subtree
  balancing (`balance` in `flow/clock_repair.tcl`) found each FIFO write gate 12.1 and 12.7 ps short of its rx
  clock's target, just over its 12 ps tolerance, and put a delay buffer ahead of it; that delayed the register
  files' write clocks by about 30 ps at FF, and the write-gate step, which runs after it, then put both of its
  moves back (FLW-1130). In 1.1 no delay buffer stood ahead of them (their clock inputs at 24.2 and 29.1 ps at
  SS, the trunk's earliest). Not changed in this round, since every change
  went through the one layout; the balancing needs to leave the FIFO write gates to the write-gate step, or to
  count only their register sinks.
- Hold in mode shift at FF is +3.3 ps (`scan_in[10]` to a scan input of lane B's entry table), under release 1.1's
  +7.0 ps target; mode func reads +8.0 ps. A top level's flat timing may read a few picoseconds less.
- The ECO's detailed route stopped once on DRT-1231 (two scan-enable pins without an access point) and routed at
  the retry; the abutting-cell reroute of release 1.1 does not prevent it in every placement, so the retry stays.
- Detailed route leaves 2 markers after pass 10, against release 1.1's target of none (two end-of-line keep-outs
  on M4 in lane A's high-half compare channel); the route ends with none after pass 16, in 1 h 11 min. Listed in
  `signoff/pending`.
- The FIFO reset wait leaves one case, found by reasoning on the RTL and covered by no test: a stale write pointer
  that is itself 0 (a multiple of 32 beats), with a beat at the tap in the rx cycle before the write side's reset
  copy acts and that copy an edge late, could be read as new. The bench's `resets` run covers the read side's
  wait, `make check_fifo_reset` the write side's (specification, section Resets).
- Setup at SS is led by the pattern stores' read-data registers (+69.8 ps at
  `u_lane_b/u_pattern_store/access_read_data[14]`, from the bridge's `lane_cfg_address[16]`); in 1.1 the staging
  registers led at +88.7 ps, and in 1.0 the word select of one lane's pattern store, which drives about
  300 multiplexers through three buffers, led at +74.3 ps. A registered one-hot word select is still the next change.
- The timing views differ from flat timing by up to 25.0 ps on 42 port checks, each within a bound listed with its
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
| 1.1 | `d2db2e3` | SIGNOFF PASS on the final database of the clean `make signoff` of `a85b2b8` (same database sums as the trial build's, on which it ran), record renewed | Release 1.1 |
| 1.2 | `e50ff1a` | SIGNOFF PASS on the final database of the clean `make signoff` of `6f4f3da`, record renewed on that database | Release 1.2 |

Release 1.0 is built again with `git checkout v1.0` in a fresh clone and `make signoff`, with `build/` on an empty
folder. Its flow differs from 1.1's in the tree stage and the timing ECO. Releases 1.1 and 1.2 are built the same
way from `v1.1` and `v1.2`; 1.2 differs from 1.1 in the FIFO RTL and in the pins placed from the pin map. No ECO or
metal-change script of an earlier release is left that the release 1.2 layout does not use.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog, GNU make and
Python 3.

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks: lock, design description, bench, coverage and mutants; the four-state reset simulation and its bad-input case; the FIFO reset-wait simulation and its bad-input case; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan check and its two bad-input cases (a flipped macro, a wider die with core_clk one track east) |
| `make bench` | lock, design description, bench, coverage and mutants on the RTL |
| `make coverage` | line and branch coverage of the RTL by the bench |
| `make proofs` | the equivalence proofs of the two header-decoder mutants that sign-off's draw leaves as survivors, with their controls |
| `make correlate` | the flow's timing of the final database against a sign-off run of it, per corner and endpoint |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement, a database after each stage under `build/flow` |
| `make early` | constraints and taps on the globally placed database |
| `make check_floorplan` | the floorplan and scan rules on the placed database, and its die, core and every pin box against `constraints/pin_map.csv` to the database unit |
| `make pin_map FLOW_PIN_MAP=` | writes `constraints/pin_map.csv` again from the globally placed database, with the pins placed by their regions instead of from the map, only on request, when the frozen outline or a pin is changed on purpose; otherwise global placement places every signal pin from the map and holds it |
| `make checks` | the project's own checks on the latest database: scan shift through every chain, the chain count that the documents and the RTL state and the integration notes' chain table against the stitched netlist, control outputs known after reset in a four-state simulation, the FIFO write side's reset wait in a simulation of `beat_fifo` alone (a short pulse with the read side's copy an edge late, then the first start beat must pass), both beat counters past 2^24 beats from an arm in a Verilator run of the RTL, regional gate coverage, SLVT share, clock latency and spread by region at both corners, idle against full-load standard-cell power |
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
