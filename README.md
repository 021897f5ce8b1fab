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

Release 1.4 (`2a6d784`) is the latest signed-off release. It has the RTL, constraints and flow of release 1.3 but
for the timing ECO, whose detailed route now also routes afresh the nets on scan flops' SE and SI pins near the
nets that it routes again (see Status), and it meets every one of release 1.1's own targets, the ECO's route at the
first attempt included. The figures below come from one `make signoff` from a fresh clone of `2359248` with
`build/` on an empty folder and 8 threads (build r19). Its `signoff run` read SIGNOFF PASS, 29 passed, with the run
record as committed; every own check and bad input of the run passed, the timing views matched flat timing within
their bounds, and the hand-off was built and read back. `signoff run --release` at `2a6d784` on the same database
read SIGNOFF PASS, 29 passed. The commits after `2359248` change only documents, a comment in the ECO script, the
pending list, the run record and the pictures. The run record is Layout of the ECO's scan-net reroute, and the figures come from that run's
committed excerpts (`runs/layout_signoff_2359248_excerpts.txt`, `runs/layout_checks_2359248_excerpts.txt`,
`runs/clock_regions_2359248.txt`). Every figure on a path through a macro rests on the macros' typical-only timing
view and is an estimate, and so are power and IR drop.

| Target | Limit | Measured | Corners, run |
|---|---|---|---|
| Throughput | at least 32.0 GB/s | 32.0 GB/s | bench `workload` in sign-off |
| Trigger latency after the FIFO | at most 12 core cycles | 8 | bench, all runs, in sign-off |
| Cells | about 50,000; sign-off's size check: at most 75,000 after synthesis (1.5 times 50,000) | 55,571 after synthesis, of which sign-off's size check counts 51,280 (buffers and ties aside; passed), 59,300 placed in the final database | sign-off |
| Die | fixed at RTL freeze, at most 43,600 um2 | 411.572 x 105.893 um, 43,583 um2 | sign-off |
| Utilization | 53% at the floorplan | 56.6% in the final database | sign-off |
| Setup, 1.0 GHz | slack at least 0 | +86.6 ps at SS, +313.9 ps at TT, +393.6 ps at FF (func); shift +747.5 ps at SS | sign-off, each corner and mode |
| Hold | slack at least 0 | +7.4 ps at FF, +16.2 ps at TT, +29.7 ps at SS (func); shift +7.4, +16.2, +23.6 ps | sign-off, each corner and mode |
| Max transition | 0.32 ns | 0.293 ns at SS, 0.289 ns at TT, 0.300 ns at FF | sign-off, each corner |
| Clock-pin transition | 60 ps | 36.1 ps | sign-off, at TT only |
| Clock skew | | 53.4 ps | sign-off |
| Static IR drop | at most 3% per rail | 2.45% (estimate) | sign-off |
| Final netlist against the RTL | every register and output matches | met | sign-off |
| Detailed route | no marker | 0 markers after the route stage (from pass 8) and after the ECO | sign-off |
| core_clk latency at every corner | at most 350 ps to every sink | latest sink 288.6, 234.4, 207.9 ps at SS, TT, FF | `make clock_regions`, extracted per corner |
| core_clk skew at every corner | at most 80 ps | 75.2, 68.1, 66.9 ps at SS, TT, FF | `make clock_regions`, extracted per corner |
| SLVT share | at most 35% | 25.0% of 59,300 cells | `make check_vt_share` |
| Scan chains | at most 500 flops each | 25 chains, longest 439, each shifts a pattern through the final netlist | `make check_scan_shift`, `make check_scan_chains` |
| Regional gate coverage of core_clk flops | at least 85% | 98.6% (8,655 of 8,781) | `make check_gate_coverage` |
| Idle standard-cell power | at most 18% of full load | 6.0% (2.219 of 37.232 mW), estimate | `make check_idle_power` |
| Timing views against flat timing | within 8 ps, or a listed bound with its reason | 4,408 port checks at SS and FF: 4,360 within 8 ps, 48 within their bounds (largest 24.1 ps) | `make check_views_timing` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off |
| RTL coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | sign-off |

### Release 1.4 against release 1.1's targets

Release 1.1's own targets, which release 1.2 missed in part, against the clean run of each (1.1: `make signoff` of
`a85b2b8`; 1.2: of `6f4f3da`; the layout of `c527110`; 1.3: of `3dd5004`; 1.4: of `2359248`).

| Figure | 1.1 target | 1.1 | 1.2 | c527110 | 1.3 | 1.4 |
|---|---|---|---|---|---|---|
| Hold buffers in the final database | at most 2,913 | 2,149 | 4,043 | 2,294 | 2,213 | 2,213 (FIFO write side 1,222, tap ports 817) |
| Cells in the final database | at most 61,000 | 60,149 | 62,216 | 59,386 | 59,300 | 59,300 |
| Standard-cell power at full load | below 37.543 mW | 37.118 mW | 38.032 mW | 37.068 mW | 37.231 mW | 37.232 mW (estimate) |
| Idle standard-cell power | at most 18% of full load | 5.6% | 6.0% | 5.9% | 6.0% | 6.0% |
| Detailed-route markers after pass 10 | none | 3 | 2 | none (0 after pass 7) | none (0 after pass 8) | none (0 after pass 8) |
| Detailed-route wall time, 8 threads | given | 2 h 08 min and 2 h 19 min | 1 h 11 min | 1 h 03 min | 1 h 09 min | 1 h 06 min |
| Hold at FF, func and shift | at least +7.0 ps | +8.1 ps, +8.1 ps | +8.0 ps, +3.3 ps | +7.3 ps, +7.3 ps | +7.6 ps, +7.6 ps | +7.4 ps, +7.4 ps |
| Setup at SS | at least +50 ps | +88.7 ps | +69.8 ps | +17.8 ps | +84.8 ps | +86.6 ps |
| core_clk skew at SS | at most 80 ps | 78.7 ps | 74.8 ps | 101.1 ps | 75.1 ps | 75.2 ps |
| ECO's first detailed route | routes at the first attempt | first attempt in both runs | retry acted once | first attempt | retry acted once (missed) | first attempt (its detailed route 36 min; 1.3's second attempt took 28 min) |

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

The final database of release 1.4 (the clean `make signoff` of `2359248`), supplies hidden; `runs/routed_clock.png`
shows the clock nets alone.

## Status

Closed: the specification and interface description, the reference model, the RTL at full size (ENTRIES = 12),
the testbench with its twelve runs, mutants and coverage (checked in CI), the constraints for both modes, the
flow from synthesis through scan, the planned clock trunk and tree, global and detailed routing, the timing ECO,
fill and GDS, sign-off of release 1.4 (`signoff run --release`, record as committed), and the hand-off of release 1.4:
GDS, LEF, Liberty models of mode func at SS, TT and FF and of mode shift at SS, netlists, SPEF, SDC of each mode
and the clock report, each read back by an installed tool. The
outline and every pin are fixed at RTL freeze and checked in CI against the pin map, and global placement places
every signal pin from that map. RTL freeze is declared (see the specification's RTL freeze section), with four
changes since, recorded there with their reasons. The third is the FIFO reset handshake, and the fourth its change
to a wait without a read-side flag. The write side sends a registered in-reset flag to the read side, which holds
its pointer at 0 while it sees it and, after its own reset, waits until it has seen that flag high at a running
edge and then low for two edges. The write side ignores the full flag for eight rx edges after its release, which
covers the way of its flag to the read side and of the read pointer of 0 back, and it holds a reset of one edge
for a second edge. `make check_fifo_reset` simulates `beat_fifo` alone: with either reset copy an edge late, with
the core copy released before a slower rx copy acts, and through `reset_sync` copies of both pins in a sweep of
12,672 pulse pairs 1 to 9 ns apart, each followed by a third pulse, with some synchronizer changes taken an edge
late. It rejects five bad inputs, and on the RTL of `c527110` it refuses the first start beat after the
close-pulse case. The tree stage's subtree balance leaves the FIFO write gates to the write-gate step, the timing
ECO gives the scan inputs the tap ports' hold budget, and it swaps the balance buffers of a lane branch that the
routing made late for BUFx6f, measured on the extracted routing before its repairs (two in release 1.4). Before its
detailed route the ECO takes the wires off every net on a scan flop's SE or SI pin within 2 um of a guide of a net
that it routes again (4,617 nets in release 1.4), since each DRT-1231 of its earlier routes was on such a pin; the
retry on DRT-1231 stays as a guard and did not act.

Open and known weaknesses:

- A synchronizer that takes the write side's flag fall an edge late delays the first beat after a reset by that
  edge, and a write-side reset of one edge acts like a copy that released an edge late, so a beat that the tap
  capture took at its first edge after such a reset is dropped. Both are within the interface's allowance of one
  edge for either reset point; the testbench at the ports cannot show them, because in simulation no copy acts late.
- The latest core_clk sink at SS (288.6 ps, in lane A's gate region) lies 75.2 ps after the earliest, 4.8 ps
  inside the spread target. Lane A's branch 10, which the timing ECO found late on its estimate (288.3 ps), has no
  balance buffer to swap.
- The timing ECO's scan-net rule rests on the pins that DRT-1231 has named so far, all SE or SI pins of scan
  flops, and not on a cause inside the router: in release 1.4 it routed afresh 4,617 of the 10,069 nets on the
  9,778 scan flops' SE and SI pins (7% of all nets), and the ECO's detailed route took 36 min. A DRT-1231 on another kind of pin would still need the retry, which
  then runs the session again (about 45 minutes).
- Hold at FF is +7.4 ps in both modes, 0.4 ps above release 1.1's target of +7.0 ps (release 1.3: +7.6 ps).
- The timing views differ from flat timing by up to 24.1 ps on 48 port checks, each within a bound listed with its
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
| 1.3 | `671df8a` | SIGNOFF PASS on the final database of the clean `make signoff` of `3dd5004`, record renewed on that database | Layout of the FIFO reset wait |
| 1.4 | `2a6d784` | SIGNOFF PASS on the final database of the clean `make signoff` of `2359248`, whose own `signoff run` passed with the record as committed | Layout of the ECO's scan-net reroute |

Release 1.0 is built again with `git checkout v1.0` in a fresh clone and `make signoff`, with `build/` on an empty
folder. Its flow differs from 1.1's in the tree stage and the timing ECO. Releases 1.1 to 1.4 are built the same way
from `v1.1`, `v1.2`, `v1.3` and `v1.4`; 1.2 differs from 1.1 in the FIFO RTL and in the pins placed from the pin
map, 1.3 differs from 1.2 in the FIFO reset wait, the subtree balance and the timing ECO's scan-input budgets and
balance-buffer swap, and 1.4 differs from 1.3 only in the timing ECO's detailed route, which routes the scan-pin
nets near the rerouted nets afresh. The commits after `3dd5004` up to `671df8a` change only tests, documents, the
record and the pending list, so `v1.3` rebuilds the same database; those after `2359248` up to `2a6d784` change
only documents, a comment in the ECO script and the pending list, so `v1.4` rebuilds the same database. No ECO or
metal-change script is left that the flow does not use.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog, GNU make and
Python 3.

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks: lock, design description, bench, coverage and mutants; the four-state reset simulation and its bad-input case; the FIFO reset simulation and its five bad inputs; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan check and its two bad-input cases (a flipped macro, a wider die with core_clk one track east) |
| `make bench` | lock, design description, bench, coverage and mutants on the RTL |
| `make coverage` | line and branch coverage of the RTL by the bench |
| `make proofs` | the equivalence proofs of the two header-decoder mutants that sign-off's draw leaves as survivors, with their controls |
| `make correlate` | the flow's timing of the final database against a sign-off run of it, per corner and endpoint |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement, a database after each stage under `build/flow` |
| `make early` | constraints and taps on the globally placed database |
| `make check_floorplan` | the floorplan and scan rules on the placed database, and its die, core and every pin box against `constraints/pin_map.csv` to the database unit |
| `make pin_map FLOW_PIN_MAP=` | writes `constraints/pin_map.csv` again from the globally placed database, with the pins placed by their regions instead of from the map, only on request, when the frozen outline or a pin is changed on purpose; otherwise global placement places every signal pin from the map and holds it |
| `make checks` | the project's own checks on the latest database: scan shift through every chain, the chain count that the documents and the RTL state and the integration notes' chain table against the stitched netlist, control outputs known after reset in a four-state simulation, the FIFO reset handshake in a simulation of `beat_fifo` alone (short pulses with either reset copy an edge late, the write pointer at 0 and at 32, beats in the FIFO, the core copy released before the rx copy acts: no dropped beat may leave, the first start beat must pass, both waits must end), both beat counters past 2^24 beats from an arm in a Verilator run of the RTL, regional gate coverage, SLVT share, clock latency and spread by region at both corners, idle against full-load standard-cell power |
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
