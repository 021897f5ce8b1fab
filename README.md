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

The design of `e959d7c` is not signed off yet. Its clean `make signoff` read SIGNOFF FAIL on one net's transition
at SS and on the record check, and every other sign-off check passed; every own check passed and rejected its bad
input. The transition miss came from delay cells that the platform bars, which the timing ECO took because its
session never set the don't-use list. The ECO of the flow from `3e2642e` on sets it, but has not finished a run:
on the clean run's routed database its detailed route stopped on a pin without an access point (DRT-1231), and
the flow's retry ran out of memory beside a second ECO run. The last design with SIGNOFF PASS is still that of
`c75aaec` (setup +25.1 ps at SS, hold +1.9 ps at FF, its record in `runs/signoff.csv`).

The table gives the clean run: one `make signoff` from a fresh clone of commit `94c25a8` (the design of
`e959d7c`; the later commits change documents, records, checks, the shift constraints and the timing ECO), with
`build/` on an empty folder. Its `signoff run` read SIGNOFF FAIL on two checks, the transition limit (two pins at
SS) and the record (the setup slack moved with the design change). The figures come from the excerpts of that
run's sign-off report (`runs/clean_signoff_94c25a8_excerpts.txt`) and of the own checks
(`runs/clean_checks_94c25a8_excerpts.txt`); the run record is Clean sign-off runs. Every figure on a path
through a macro rests on the macros' typical-only timing view and is an estimate, and so are power and IR drop.

| Target | Limit | Measured | Corners, run |
|---|---|---|---|
| Throughput | at least 32.0 GB/s | 32.0 GB/s | bench `workload` in sign-off |
| Trigger latency after the FIFO | at most 12 core cycles | 8 | bench, all runs, in sign-off |
| Cells | about 50,000 | 56,373 after synthesis, 63,670 placed in the final database | sign-off |
| Die | fixed at RTL freeze, at most 43,600 um2 | 411.572 x 105.893 um, 43,583 um2 | sign-off |
| Utilization | 53% at the floorplan | 57.4% in the final database | sign-off |
| Setup, 1.0 GHz | slack at least 0 | +74.5 ps at SS, +257.2 ps at TT, +335.4 ps at FF (func): met | sign-off, each corner |
| Hold | slack at least 0 | +7.0 ps at FF, +15.7 ps at TT, +18.9 ps at SS (func); shift +7.0, +13.3, +15.4 ps: met | sign-off, each corner and mode |
| Max transition | 0.32 ns | 0.395 ns at SS on one net (two pins): **not met**; 0.258 ns at TT, 0.270 ns at FF | sign-off, each corner |
| Clock-pin transition | 60 ps | 49.4 ps: met | sign-off, at TT only |
| Clock skew | | 50.2 ps | sign-off |
| Static IR drop | at most 3% per rail | 2.41%: met (estimate) | sign-off |
| Final netlist against the RTL | every register and output matches | met; 7 of 33,085 compare points rest on random cycles | sign-off |
| Detailed route | no marker | 0 markers after the route stage and after the ECO | sign-off |
| core_clk insertion delay | at most 350 ps | 291.9 ps at SS, 207.0 ps at FF, extracted: met | `make check_clock_targets`, SS and FF |
| core_clk skew | at most 80 ps | 57.3 ps spread at SS, 55.7 ps at FF, extracted: met | `make check_clock_targets`, SS and FF |
| core_clk latency and skew at every corner | at most 350 ps, at most 80 ps | latest sink 291.9, 234.1, 207.1 ps and skew 57.3, 50.4, 55.8 ps at SS, TT, FF: met | `make clock_regions` (`runs/clock_regions_94c25a8.txt`) |
| SLVT share | at most 35% | 23.9% of 63,670 cells | `make check_vt_share` |
| Scan chains | at most 500 flops each | 25 chains, longest 439, each shifts a pattern through the final netlist | `make check_scan_shift`, `make check_scan_chains` |
| Regional gate coverage of core_clk flops | at least 85% | 98.7% (8,655 of 8,771) | `make check_gate_coverage` |
| Idle standard-cell power | at most 18% of full load | 5.8% (2.179 of 37.541 mW), estimate | `make check_idle_power` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off |
| RTL coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | sign-off |

![Routed design: signal and clock wiring](runs/routed.png)

The final database of the clean run, supplies hidden; `runs/routed_clock.png` shows the clock nets alone.

## Status

Closed: the specification and interface description, the reference model, the RTL at full size (ENTRIES = 12),
the testbench with its twelve runs, mutants and coverage (checked in CI), the constraints for both modes, the
flow from synthesis through scan, the planned clock trunk and tree, global and detailed routing, the timing ECO,
fill and GDS, a clean `make signoff` that rebuilds the design from committed files, and the hand-off target with
its read-backs. The outline and every pin are fixed at RTL freeze and checked in CI against the pin map. RTL
freeze is declared (see the specification's RTL freeze section), with two changes since, recorded there with
their reasons: the state machines keep their binary encodings, and each lane has its own copy of the request
fields. The last design with SIGNOFF PASS is that of `c75aaec`; its record is in `runs/`.

Open and known weaknesses (the sign-off misses and the failing own check stand in `signoff/pending` with their
figures):

- The clean run of the design of `e959d7c` is not signed off: one net at SS breaks the 0.32 ns transition limit
  (0.395 ns), on a delay cell that the timing ECO took because its session did not set the platform's don't-use
  list. The ECO now sets it; its first run on the clean run's routed database stopped in the ECO's detailed route
(DRT-1231 on a scan enable pin in lane A's entry table), and the retry that the flow then makes ran out of
memory beside a second ECO run, so the fix has no routed result yet. Until a clean `make signoff` of the closing commit reads SIGNOFF PASS,
  `runs/signoff.csv` stays that of `c75aaec`, and the record check fails on the setup slack (+74.5 ps against
  +25.1 ps), which moved with the design change.
- Detailed route of this design takes 2 h 23 min against 1 h 07 min for `c75aaec`, its last 13 passes on 5 or
  fewer markers. The cause was not looked into.
- The configuration class still leads setup at SS (+74.5 ps): the word select of one lane's pattern store drives
  about 300 multiplexers through three buffers. A registered one-hot word select is the next change.
- `make check_views_timing` (the block's Liberty model, two instances chained on the ring, against the flat
  timing of the block) fails on the clean run's final database: 3,001 port checks of
  the models at SS and FF differ from the flat timing by more than the 8 ps tolerance (trig_valid hold at FF
  +6.1 ps in the model against +57.4 ps flat, for one). The cause is not found, so the Liberty views are not yet
  fit for a top level's timing.
- Three mutants survive sign-off's bench because they only change the top byte of a beat counter, which the
  bench never reaches. `make check_beat_count` catches them when they are applied to a copy of the RTL by hand,
  but it takes about a minute and is not part of sign-off's draw. The other two survivors (lane B's header
  `advance` on every valid beat, lane A's `first_pending` loaded at every edge) are proved equivalent by
  k-induction (`make proofs`), while sign-off's own bounded proofs of them stop at 8 frames and still list them.
- `make handoff_views handoff_check` wrote and read back every hand-off view of the clean run's final database
  (13 files in the manifest); `make handoff_fault` was not run on it, and no top level has used the views. The
  integration notes do not yet give the clock latencies per port and corner or the power grid that the chip must
  connect.
- The pin map was written from one build; CI compares a fresh build's pins with it.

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
| `make clock_regions` | clock latency and skew of every clock region (trunk, each regional gate, the ungated rest, the rx and ring clocks) at SS, TT and FF on extracted parasitics, core_clk judged against 350 ps and 80 ps at each corner; `make clock_regions_fault` delays lane B's gate, which it must reject |
| `make check_views_timing` | the Liberty models at SS and FF, two instances chained on the register ring, against the flat timing of the block port by port; `make check_views_timing_fault` drops an arc, which it must reject |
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
