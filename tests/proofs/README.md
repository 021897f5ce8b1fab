# Header decoder equivalence proofs

Two changes of `header_decoder` that the mutants check leaves as survivors, each proved not to alter the lane's
outputs. Each miter compares the RTL with a changed copy of `header_decoder`, which `run_proofs.py` writes from
`rtl/header_decoder.sv` at every run, and it stops if the changed text is no longer in the RTL. The proofs are
unbounded: SymbiYosys k-induction with smtbmc and yices, with the invariants that make the property inductive
asserted in the miter. Each proof has a control, a change that does alter the outputs, which the same miter must
reject with a trace that reaches its outputs.

    python3 tests/proofs/run_proofs.py build/proofs                 # all cases, about 5 minutes (make proofs)
    python3 tests/proofs/run_proofs.py build/proofs first_pending   # one case

The folder is emptied for each case. The last line reads `N passed, N failed`, and the exit code is 1 when any case
ends otherwise than expected. sby, yosys (with its built-in read_slang) and yices must be on PATH.

| Case | Change of `header_decoder` | Expected |
| --- | --- | --- |
| `advance` | `assign advance = stage1_valid && 1'b1;` (line 207, `stage1_start \|\| tlp_open` stuck at 1) | PASS |
| `advance_control` | `assign advance = stage1_valid && stage1_start;` | FAIL |
| `first_pending` | `first_pending` loads at every edge, outside `if (advance)` (line 239) | PASS, tasks `reset` and `zero` |
| `first_pending_control` | `first_pending <= stage1_payload_start[3];` at every edge | FAIL |

## advance

The miter holds the header decoder, the dword rotator and the entry table (ENTRIES = 12), twice, with every input
free: beats, resets, the stage-2 armed flag and the configuration accesses. Both copies start from the same state,
which is otherwise any state. All these flops are on the lane clock, so one clock models them; a closed lane gate
only removes edges. The outputs asserted equal in every cycle are all that the pattern store, the byte compare, the
match state and the bridge take from these units: stage-3 data and byte enables, hits, hit selects, hit entries,
collision event, byte masks, access done and read data. The units downstream are the same in both copies and see the
same inputs.

The changed decoder advances on valid beats that are neither a start beat nor inside an open TLP. Such a beat
leaves the TLP closed and enables no byte, so the two decoders differ only while no TLP is open, in state that the
next start beat reloads, and in the block tags and half of beats without byte enables. The entry table uses those
tags only in hits that it masks with the written halves.

## first_pending

The miter holds one `beat_fifo` and the lane clock gate (`clock_gate` with the ICG model of `tests/models`), which
feed the header decoder and the changed copy, on two clocks. Each of these parts allows every behaviour of the
real one:

- The FIFO write side is cut: the Gray write pointer ahead of the read-side synchronizer and the sideband slots
  take any value at any time.
- `regfile_read_port.sv` stands in for the `fakeregfile_64x64` model. A read returns any row, and the output holds
  between reads, as the model's does.
- The core and link resets are any sequence of levels on core flops, as the reset synchronizers give them.
- The lane gate enable has the terms of the top (resets, FIFO not empty, read in flight, beat valid) and a free
  core flop for the lane's busy and pending-access terms. Scan enable and test mode are low.

Task `reset` starts from any state, the same in both decoders, and asserts the decoder outputs equal from the
second lane clock edge after the first core reset; the first edge can still load stage 2 from a beat that
power-up left in stage 1. Task `zero` starts with every flop at zero and asserts them in every cycle. The rest of
the lane is the same in both, so equal decoder outputs give equal lane outputs.

The changed decoder also loads `first_pending` in cycles without a beat in stage 1. While a TLP is open, such a
cycle holds a copy of the last beat in stage 0 and stage 1: the stage-0 sideband loads only with a read in flight,
and the register-file output holds between reads (Blanding-ATR specification, section Memories). A cycle without a
beat between a start beat and its first payload beat therefore repeats the start beat, with `beat_start` high, and
reloads the value that `first_pending` already holds. Only a core or link reset changes stage 0 without a beat,
and it also closes the TLP.
