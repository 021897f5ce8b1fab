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

Release 1.1 (`d2db2e3`) is signed off. The RTL has changed since (`acfb0a2`: each FIFO side waits after a reset
for the other side's pointer to read 0, see Status), and no layout of the changed RTL is signed off yet, so the
figures below are release 1.1's and not those of the RTL on this branch. Release 1.1's design was built by one `make signoff` from a fresh clone of `a85b2b8`,
with `build/` on an empty folder and 8 threads, and no flow stage input has changed since. That run's own
`signoff run` failed only on the record's cell area, which had not been renewed since 1.0. Its final database has
the same SHA-256 sum as that of a trial build that ran the same ECO stage on the same routed database (the GDS
differs only in its date records), and on that database the record was renewed (`signoff run --only placement
--record`) and `signoff run --release` read SIGNOFF PASS. Every own check passed and rejected its bad input, the
timing views matched the flat timing within their bounds, and the hand-off views were written and read back, on the
same database. The run record is Release 1.1, and the figures below come from its committed excerpts
(`runs/release_signoff_d2db2e3_excerpts.txt`, `runs/release_checks_a85b2b8_excerpts.txt`,
`runs/clock_regions_a85b2b8.txt`). Every figure on a path through a macro rests on the macros' typical-only timing
view and is an estimate, and so are power and IR drop.

| Target | Limit | Measured | Corners, run |
|---|---|---|---|
| Throughput | at least 32.0 GB/s | 32.0 GB/s | bench `workload` in sign-off |
| Trigger latency after the FIFO | at most 12 core cycles | 8 | bench, all runs, in sign-off |
| Cells | about 50,000 | 56,373 after synthesis, 60,149 placed in the final database | sign-off |
| Die | fixed at RTL freeze, at most 43,600 um2 | 411.572 x 105.893 um, 43,583 um2 | sign-off |
| Utilization | 53% at the floorplan | 56.8% in the final database | sign-off |
| Setup, 1.0 GHz | slack at least 0 | +88.7 ps at SS, +324.1 ps at TT, +382.4 ps at FF (func); shift +711.4 ps at SS | sign-off, each corner and mode |
| Hold | slack at least 0 | +8.1 ps at FF, +16.9 ps at TT, +32.7 ps at SS (func); shift +8.1, +16.9, +20.8 ps | sign-off, each corner and mode |
| Max transition | 0.32 ns | 0.285 ns at SS, 0.264 ns at TT, 0.268 ns at FF | sign-off, each corner |
| Clock-pin transition | 60 ps | 39.9 ps | sign-off, at TT only |
| Clock skew | | 61.2 ps | sign-off |
| Static IR drop | at most 3% per rail | 2.5% (estimate) | sign-off |
| Final netlist against the RTL | every register and output matches | met | sign-off |
| Detailed route | no marker | 0 markers after the route stage and after the ECO | sign-off |
| core_clk latency at every corner | at most 350 ps to every sink | latest sink 293.4, 243.3, 218.7 ps at SS, TT, FF | `make clock_regions`, extracted per corner |
| core_clk skew at every corner | at most 80 ps | 78.7, 72.7, 71.1 ps at SS, TT, FF | `make clock_regions`, extracted per corner |
| SLVT share | at most 35% | 25.4% of 60,149 cells | `make check_vt_share` |
| Scan chains | at most 500 flops each | 25 chains, longest 439, each shifts a pattern through the final netlist | `make check_scan_shift`, `make check_scan_chains` |
| Regional gate coverage of core_clk flops | at least 85% | 98.7% (8,655 of 8,771) | `make check_gate_coverage` |
| Idle standard-cell power | at most 18% of full load | 5.6% (2.097 of 37.118 mW), estimate | `make check_idle_power` |
| Timing views against flat timing | within 8 ps, or a listed bound with its reason | 4,408 port checks at SS and FF: 4,367 within 8 ps, 41 within their bounds (largest 20.9 ps) | `make check_views_timing` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off |
| RTL coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | sign-off |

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

The final database of release 1.1, supplies hidden; `runs/routed_clock.png` shows the clock nets alone.

## Status

Closed: the specification and interface description, the reference model, the RTL at full size (ENTRIES = 12),
the testbench with its twelve runs, mutants and coverage (checked in CI), the constraints for both modes, the
flow from synthesis through scan, the planned clock trunk and tree, global and detailed routing, the timing ECO,
fill and GDS, sign-off of release 1.1 (`signoff run --release`, record renewed), and the hand-off: GDS, LEF, Liberty
models of mode func at SS, TT and FF and of mode shift at SS, netlists, SPEF, SDC of each mode and the clock
report, each read back by an installed tool, with the integration notes' pin, clock and power tables generated
from the release run. The outline and every pin are fixed at RTL freeze and checked in CI against the pin map.
RTL freeze is declared (see the specification's RTL freeze section), with two changes since, recorded there with
their reasons. Release 1.1 took out the hold buffers at their causes: the tree stage stitches the scan chains again
by clock leaf, feeds each macro clock buffer from the level of its subtree that meets the macro's own hold checks,
clocks later the leaves of the flops that still write a macro too early, and feeds each rx domain's FIFO register-
file write clocks from their gate's output with the gate moved beside them; the timing ECO gives the tap inputs
sign-off's port reference less 4 ps. The table above gives its figures against 1.0's. The ECO's routed result
repeats: the clean release run and a trial build ran it from the same routed database and wrote the same database,
both routing at the first attempt.

Open and known weaknesses:

- The RTL on this branch is not the signed-off design. The testbench's `resets` run, whose last cases pulse each
  reset pin low for 0.2 ns after 20 firing writes per lane have left both FIFOs, failed on release 1.1's RTL: the
  FIFO read side took the write pointer from before the reset, still in its synchronizer, for new beats and
  replayed 32 old slots (four triggers after each rx pulse, both beat counters at 0x20 after the core pulse).
  `acfb0a2` makes each FIFO side wait after its reset until the other side's synchronized pointer reads 0; the run
  now passes with the other eleven, and the specification's Resets and RTL freeze sections give the change, its
  reason, why the wait ends and the one case it does not cover (a stale pointer that is itself 0, with a beat at
  the tap just before the write side's copy acts and that copy an edge late). A clean `make signoff` of
  `acfb0a2` is the layout of the change; until it passes, `signoff/pending` lists it.
- The specification's planned cell count is 50,000 (it read 100,000 before), so sign-off's size check allows at
  most 75,000 synthesised cells; the synthesis of `acfb0a2` has 56,448.

- Detailed route leaves 3 markers after pass 10, against release 1.1's target of none (two end-of-line keep-outs on
  M4, one M2 spacing at a pattern SRAM's pin edge that stays to pass 52); the route still ends with none, after
  2 h 08 min to 2 h 19 min (1.0: 2 h 20 min to 2 h 55 min). Listed in `signoff/pending`.
- `signoff run --release` and the record renewal ran on the trial build's final database, whose `6_final.odb`,
  DEF, netlist and SPEF content equal the clean release run's (the GDS differs in its date records only). The own
  checks, clock regions and hand-off likewise ran on that database. The clean run's own `signoff run` (at
  `a85b2b8`, before the record was renewed) read SIGNOFF FAIL on the record's cell area alone.
- core_clk skew at SS is 78.7 ps, 1.3 ps inside the 80 ps limit (1.0: 57.3 ps): the macro clocks and the later
  leaves of release 1.1 widen lane B's spread. Hold at FF is met by 8.1 ps; a top level's flat timing may read a
  few picoseconds less.
- The FIFO write side and the tap ports still hold 1,169 and 811 hold buffers: the tap registers clock 80 to 110 ps
  after the rx port at FF while the tap inputs' hold budget is 0 at their mean arrival.
- Setup at SS is led by the pattern stores' staging and read-data registers (+88.7 ps at
  `u_lane_b/u_pattern_store/staging[110]`); in 1.0 the word select of one lane's pattern store, which drives about
  300 multiplexers through three buffers, led at +74.3 ps. A registered one-hot word select is still the next change.
- The timing views differ from flat timing by up to 20.9 ps on 41 port checks, each within a bound listed with its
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

Release 1.0 is built again with `git checkout v1.0` in a fresh clone and `make signoff`, with `build/` on an empty
folder. Its flow differs from 1.1's in the tree stage and the timing ECO. Release 1.1 is built the same way from
`v1.1`.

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
