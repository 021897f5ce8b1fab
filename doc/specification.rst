==========================
Blanding-ATR specification
==========================

Blanding-ATR is the address-range data-pattern trigger of a PCIe 5.0 x8 protocol analyzer. It watches both
directions of one link and raises a trigger when memory writes leave a programmed data pattern in a programmed
64-byte block. Tap A (direction 0) feeds match lane A and tap B (direction 1) feeds match lane B. A lane decodes
each memory-write header, gives each payload byte its address, and compares the bytes that land in a watched block
against that block's pattern. A match vector for each watched block records which bytes hold the pattern at
present. A pattern written by several TLPs is therefore found by address alone. A sequencer chains the entries of
both lanes into a trigger program of up to four ordered steps, and a byte-wide register ring reaches all
registers.

The block only observes the link. It sends nothing to the taps, applies no back-pressure, and implements none of
the link's flow-control, ordering or replay rules.

Each lane holds ENTRIES entries. ENTRIES is a parameter of the top, and the first synthesis set it to 12 within
the range of 12 to 24 that the requirements accept (see Main sizes). Throughput does not depend on it. The ports,
the tap format, the register map and the ring packet are given in the interface description, and this document
points there instead of repeating its tables.


Units
=====

Each lane is a ``tap_capture`` and a ``beat_fifo`` in front of one ``match_lane``. The ``trigger_sequencer``, the
``config_bridge``, the ``ring_node`` and three regional clock gates serve both lanes. Memories, clock gates and
synchronizers sit behind the wrappers ``sram_64x256_sp``, ``regfile_32x46_2p``, ``regfile_64x64_2c``,
``clock_gate``, ``sync_cell`` and ``reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Clock
     - Job
   * - ``tap_capture``
     - rx
     - Registers the tap word at the pins. The data registers are clocked only when the tap's valid is high.
   * - ``beat_fifo``
     - rx to core
     - Holds 16 beats. The 256 data bits go into four 64x64 register files (rows 0 to 15) and the 10 sideband
       bits (dword valids, start, end) into flops in the rx domain. Gray pointers cross through two-flop
       synchronizers. The stage-0 register is part of it.
   * - ``header_decoder``
     - core
     - Finds memory writes, skips prefixes, and gives each beat its two block tags and 32 byte enables over
       two stages.
   * - ``dword_rotator``
     - core
     - Rotates the payload dwords so that each lands at its offset within its half-block.
   * - ``entry_table``
     - core
     - Holds each entry's tag (address bits 63:6), 64-bit byte mask and enable in flops, and compares each
       tag with both halves of the beat.
   * - ``pattern_store``
     - core
     - Four 64x256 SRAMs hold pattern value and pattern mask for the low and the high half, one row per entry.
       A 256-bit staging register serves register writes.
   * - ``byte_compare``
     - core
     - Makes the 64 masked byte compares of a beat.
   * - ``match_state``
     - core
     - Keeps the match bits in two 32x46 register files, merges each update with forwarding, and decides which
       entries fire.
   * - ``trigger_sequencer``
     - core
     - Steps through the trigger program and drives the trigger port.
   * - ``config_bridge``
     - core
     - Performs the register accesses that the ring node passes to it.
   * - ``ring_node``
     - ring
     - Receives, forwards and answers ring packets.


Pipeline and latency
====================

A beat crosses from its rx clock into the core through the lane's FIFO and then moves one stage per core cycle. We
count edges from E0, the core edge at which the stage-0 register captures the beat, and stage n's result is
registered at edge E0 + n.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 0
     - The beat leaves the FIFO. Register-file read data and sideband are captured in the stage-0 register
       (in ``beat_fifo``, on the lane's gated clock).
   * - 1
     - Prefix count, memory-write check, and selection of the header fields (address, Length, First and Last
       BE, payload start). The lane's armed flag is sampled into the beat.
   * - 2
     - Open TLP and running block numbers, byte enables, low and high block tags, rotation offset.
   * - 3
     - Tag compares of both halves against every entry, for armed beats only. Dword rotation, bank split, and a
       flag for each half that the beat writes.
   * - 4
     - Hit encode (lowest hit entry of each written half) with collision detect. The pattern SRAMs and the state
       register files sample their read addresses at E0 + 4.
   * - 5
     - Byte compares against the 512-bit pattern read (value and mask of both banks). The state read data is
       merged with the older forwarded write-back and the stale bits.
   * - 6
     - Merge with the newest forwarded write-back, state write-back at E0 + 6, half-complete and stale flops,
       fire register.
   * - 7
     - Sequencer step decision register.
   * - 8
     - Trigger port register. The ``trig_*`` outputs are these flops.

The header decode takes two stages because selecting the header fields by the prefix count alone used most of a
cycle in a placed estimate. Stage 1 therefore only selects and registers the fields, and stage 2 derives the tags
and byte enables from them. The lane's fire vector leaves stage 6, the sequencer decides in stage 7, and
``trig_valid`` rises at E0 + 8. The latency is 8 core cycles against the bound of 12 in the requirements (section
Targets), which is fixed by the capture buffer's delay line. We keep the four spare cycles for long-path fixes
found after placement. The lane gate adds no wake-up cycle to this count, because it is already open while the
FIFO holds a beat.

The testbench needs the FIFO crossing to the cycle. ``tap_capture`` captures the tap word at rx edge r0. At the
next rx edge, r1, the word is written into the register files and the Gray write pointer advances. The first
synchronizer flop samples the pointer at c1, the first core edge after r1, and the second flop at c2. In
simulation a core edge at the same instant as r1 still samples the old pointer. The register files are read at c3,
and the stage-0 register captures the beat at c4, which is E0. When the FIFO already holds beats, the earlier ones
go first at one per core cycle.

A beat touches at most two 32-byte half-blocks, one with address bit 5 at 0 and one with it at 1. Each lane keeps
its pattern and match memories as a low and a high bank for that reason, and reads each bank at most once per
beat. The two halves can belong to different 64-byte blocks, which is why each entry has two tag comparators. The
rotation and bank rules are given with an example in the interface description, section TLP fields.


Throughput
==========

A lane takes one beat per core cycle, 32 bytes at 1 GHz or 32 GB/s. A PCIe 5.0 x8 link carries 31.5 GB/s (8 lanes
at 32 GT/s with 128b/130b coding). A lane therefore keeps up with a link full of long writes. The rx clocks have
downspread only and are not faster than ``core_clk``, and the core reads a beat in each cycle in which the FIFO is
not empty. The FIFO holds only the few beats that pointer synchronization keeps in flight, well below its depth of
16.

The ``workload`` run of the testbench measures this. It drives a beat every cycle on both taps at 1.0 GHz and
prints ``FIGURE throughput_gbyte_s``, which is 32 bytes times the beats that left a FIFO over the core cycles from
the first of them to the last, inclusive, at 1 GHz, taken for the slower lane. A lane with no bubble reads 32.0.

The tap format sets a limit that the tap's designers must allow for (design review, R1). A TLP always begins at
dword 0 of a beat and a beat holds at most one TLP. A TLP of n dwords (prefixes, header, payload and digest)
therefore occupies ``ceil(n / 8)`` beats, while on the link it takes its length plus 8 bytes of framing and LCRC.
Short TLPs thus need more beats than the link gives cycles. Back-to-back 64-byte writes with a 3DW header take 84
bytes on the wire, one every 2.67 ns, and three beats each, which is 1.125 beats per ns against the block's 1.0.
Because the block cannot stall a tap, the tap must absorb such bursts by buffering them. A stream fits on average
when its TLPs need no more beats than their time on the wire in nanoseconds. The shortfall is largest for short
TLPs and for TLPs whose last beat carries only a few dwords.


Matching rules
==============

An entry holds a 58-bit tag (address bits 63:6 of its block), a 64-bit byte mask (bit i for byte i of the block)
and an enable bit. Its pattern is a row in each of the four pattern SRAMs, value and mask for the low half and for
the high half. A beat updates half h of entry e only when all of the following hold:

- the lane was armed when the beat entered stage 1 (the armed flag travels with the beat),
- e is enabled,
- e's tag equals the block tag of that half of the beat,
- the beat writes at least one byte of that half.

Each written byte of an updated half is compared with the pattern. Byte i matches when ``((data ^ value) & mask)``
is zero over its 8 bits, where value and mask are bits ``8i+7:8i`` of the entry's pattern rows for that half. A
matching byte sets its match bit, a differing byte clears it, and unwritten bytes keep their bits. This applies to
bytes outside the byte mask as well, although they play no part in firing.

Entry e fires on an update that writes at least one byte of its byte mask and after which every byte in the mask
has its match bit set, counting this beat's updates of both halves. A beat that updates both halves of one entry
makes one update and fires the entry at most once. Writes outside the mask do not fire an entry, and an entry with
an empty byte mask does not fire. An entry fires again on each later update that writes a masked byte and leaves
the whole mask matching. A beat without the armed flag neither reads nor writes the match state, does not forward
and does not fire. What happens when two enabled entries of a lane share a tag is given in the interface
description, section Where requests meet.

We keep the match bits in one 32x46 register file per bank. The row is the entry number, bits 31:0 hold the match
bits of the 32 bytes of that half, and bits 45:32 are written 0 and not used. A beat's read is sampled at its
E0 + 4 and its write-back happens at its E0 + 6. The beat two cycles ahead writes back at the same edge as the read,
when the register file still returns the old row, and the beat one cycle ahead writes back one edge after the
read. Both write-backs are therefore forwarded. Stage 5 merges the read data with the older one and with the stale
bits, and stage 6 merges the result with the newer one, which takes precedence.

Arming a lane must start all its entries with no matching bytes, and we want no clear cycle for the memory. Each
entry and half has a stale bit that is set when the lane is armed, and the first read of each row then takes
zeros. The stale bit clears on the write-back of its half, and forwarded data takes precedence over it. Each entry
and half also has a half-complete flop, which is set when every byte of that half's byte mask has its match bit
set. It is loaded at arming with "this half's byte mask is zero" and updated at each write-back, and the fire
decision uses it for a half that the beat does not update.

A lane's configuration (entry writes, pattern reads and writes, arming) is carried out only while the lane is
disarmed and no beat carrying the armed flag is in stages 1 to 6. The bridge waits for those beats, at most 6
cycles. Because only armed beats read the pattern SRAMs, stage-4 reads and configuration accesses do not meet on
the SRAMs' single port. Entry reads are allowed while the lane is armed, since the entries are flops. The bridge
issues one lane command at a time, and the armed flop would in any case take a disarm over an arm in the same
cycle.


Sequencer
=========

The sequencer holds one program of up to four steps. Step s names a set of entries in each lane (ENTRIES bits per
lane), and the last step L is 0 to 3. Arming the sequencer sets it running at step 0. In each cycle while it runs,
if any entry of the current step fires (fire vectors from stage 6 of both lanes), the step advances by one and the
trigger port reports it for one cycle. ``trig_step`` gives the step that advanced, and ``trig_dir`` and
``trig_entry`` give the entry that fired. When step L advances, the sequencer stops until it is armed again. Fires
of entries outside the current step, and all fires while the sequencer is stopped, are ignored. Several fires in
one cycle, restarts and stops are covered in the interface description, sections Register map and Where requests
meet.


Register access
===============

The ring packet, its forwarding rules and the register map are given in the interface description. Inside the
block the ring node (``ring_clk``) passes each access that it takes to the config bridge (``core_clk``) through a
four-phase request and acknowledge, each through a two-flop ``sync_cell``. Address, write flag and write data stay
stable while the request is high, and read data and status stay stable while the acknowledge is high, so these are
qualified crossings. The node raises a request only when it sees the acknowledge low, and after its reset the
bridge takes a request only once it has seen the request low. Together these keep a reset of either side from
starting an access twice or performing one late.

Pattern writes go through the 256-bit staging register of the lane's pattern store. The bridge reads the row into
it, replaces one word and writes the row back, because the SRAM has no write mask.


Resets
======

Each reset pin is asserted asynchronously. In each domain that a reset acts on it passes through a ``reset_sync``.
It consists of two flops with asynchronous clear (``DFFASRHQNx1_ASAP7_75t_R`` class, not scanned), which catch a
pulse shorter than a clock cycle, followed by two plain flops in the receiving domain. The reset that logic sees
is thus synchronous at both edges. Only this final output is used for resets, gate enables and state machines. In
``test_mode`` the output is the pin itself. All other flops reset synchronously, because no ASAP7 scan flop has an
asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Domain
     - Synchronized copies of
   * - ``rxa_clk``
     - ``rxa_rst_n``, ``core_rst_n``
   * - ``rxb_clk``
     - ``rxb_rst_n``, ``core_rst_n``
   * - ``core_clk``
     - ``core_rst_n``, ``rxa_rst_n``, ``rxb_rst_n``
   * - ``ring_clk``
     - ``ring_rst_n``, ``core_rst_n``

A synchronous reset needs clock edges. Every clock-gate enable, the tap-valid gates included, is therefore forced on
while a reset of its domain is asserted, and the synchronizer holds its copy asserted for at least two edges after
the pin rises, however short the pulse. In silicon a copy that asserts an edge late and releases on time acts at
one edge, which still resets every flop of its domain. The table gives the state that each reset clears and keeps when it is
asserted alone. What the ports show during each reset, and the outcome of the first access after it, are given in
the interface description, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Reset alone
     - Clears
     - Keeps
   * - ``rxa_rst_n`` (``rxb_rst_n`` alike)
     - Lane A's tap capture and FIFO write side (captured valid 0, write pointer 0). Through its core copy, the
       FIFO read side (read pointer 0, no read in flight), the beat in stage 0 and the header decoder's open TLP.
       After release the write side discards beats until the next start.
     - Beats in stages 1 to 6, which complete. Entries, patterns, armed state, match state, beat counter.
   * - ``core_rst_n``
     - Entry enables, armed state of both lanes, beats in all lane stages, the sequencer (stopped at step 0 with
       an all-zero program), trigger outputs, the bridge, collision bits, beat counters. Through its rx copies,
       both tap captures and FIFO write sides, which stay flushed and drop tap beats until the core is out of
       reset and then resume at the next start.
     - Tags, byte masks, patterns, match state.
   * - ``ring_rst_n``
     - The ring node, with any partial packet and any response it was sending.
     - An access in flight in the core, which completes. Its response is dropped.

The two sides of a FIFO are reset by different copies of the same pins: the write side by the rx domain's copies
and the read side by the core's. Each copy takes effect at its own domain's edges, so after a short pulse one side
can run again while its pointer synchronizer still holds the other side's pointer from before the reset, or before
the other side's copy has acted at all. A read side that compares a stale write pointer with its own pointer of 0
reads on until its 5-bit pointer wraps, which replays 32 old slots, and a write side that compares its pointer of 0
with a stale read pointer of 16 sees the FIFO full and drops the first start beat with its TLP. The pointer value
cannot tell the two apart, because a write pointer that stood at 0 modulo 32 before the reset also reads 0.

The write side therefore tells the read side when it is in reset. A flop (``write_resetting``) registers the
write side's reset and crosses to the read side through a two-flop synchronizer. While the read side sees the flag,
it holds its pointer at 0 and reads nothing, so that both pointers restart together whichever copy acts first.
The flag is high from the write side's first reset edge until the edge at which it runs again, so for at least two
cycles. A copy that asserts an edge late and releases on time can reset the write side at a single edge, and a
synchronizer could miss the one-cycle flag of that reset. The write side then stays in reset for a second edge
and, as after every reset, takes no beat at its first running edge, so that it acts as after a copy that released
an edge late as well.

After its own reset the read side waits (``read_waiting``) until it has seen the write side's flag high at one of
its own running edges (``read_saw_write_reset``) and then low at two edges in a row. While it waits, the FIFO reads
as empty, which also holds the register-file read enable and the lane gate's FIFO term at 0. The write side needs
no flag in return. The only stale read pointer that it can see is the read side's pointer from before the hold,
and the hold comes from the write side's own flag. After its reset the write side therefore ignores the full flag
for eight rx edges (``write_wait_count``). The flag reaches the read side within three rx cycles of the write
side's first reset edge and the pointer of 0 comes back within three more, one edge later for each synchronizer
that takes its change late, so eight edges after the release cover the round trip with two to spare. Fewer than
eight beats can be written in that time, so the FIFO cannot fill.

For example, take a write pointer at 0, a pulse from 0.4 to 0.5 ns, core edges at n + 0.6 and rx edges at n + 0.3.
The core copy resets the read side at 2.6 and 3.6 and lets it run from 4.6. The rx copy comes an edge late and
resets the write side at 4.3 and 5.3, and a beat written at 3.3 moves the write pointer to 1 and back to 0. The read
side runs from 4.6 with its synchronizer still showing the 0 from before that beat, but its wait holds. The write
side's flag reaches it at 6.6 and falls at 8.6, by which time the write pointer that it sees is the reset one, so
the beat is dropped and nothing leaves the FIFO.

The read side's wait takes the flag of its own pulse, for any spacing of pulses on one pin or on two. Take the
latest pulse whose copy reset the read side. The read side runs again at the fifth or sixth core edge after that
pulse rises. The write side's copy of the same pulse lets its side run again at the fifth rx edge after the rise or
later, where the flag falls, and the fall reaches the read side two core edges after the next core edge. Because
the rx clocks have ``core_clk``'s 1.0 ns period, longer only by their downspread, that is the seventh core edge
after the rise or later. The flag is therefore high at a running edge of the read side or still to come, and the
wait cannot hang. An older flag that the write side's copies kept apart from the newer one fell at the edge at which
the write side ran again, and the write side's reset for the newer pulse begins no later than the fourth rx edge
after that pulse falls. If the write side ran for two edges or more in between, the older flag's fall reaches the
read side no later than its first running edge, so the seen bit never takes it. If the write side ran for one
edge, the read side sees the flag low for one edge only, which does not end the wait.

In silicon a synchronizer can take a change an edge late. If it takes the older flag's fall late, the read side
can see that flag at its first running edge when the write side ran for two edges between the pulses. The one
beat that the write side can write in those edges shows at the read side for one edge, while the flag is low
between the two pulses' flags, and the rule of two low edges keeps the wait from ending there.

The wait delays no beat. The write side's flag falls at its first running edge, and the first beat after the reset
is written one rx edge later at the earliest (the tap capture runs again from the same edge). Its pointer thus
reaches the read side one core edge after the flag's fall at the earliest, which is the edge at which the wait
ends, so the beat leaves the FIFO at the edges given in section Pipeline and latency. A synchronizer that takes the
flag's fall an edge late delays that first beat by the same edge. The write side's wait blocks no beat, because it
only holds off the full flag. The read pointer then stands at 0 until the first new beat is read.

The testbench's ``resets`` run pulses each reset pin for 0.2 ns after writes that fired, with both copies at their
simulated edges. ``make check_fifo_reset`` simulates ``beat_fifo`` alone, first with its resets driven as the
copies would change and then through ``reset_sync`` copies of ``rxa_rst_n`` and ``core_rst_n`` in both domains,
each of which can assert and release an edge late. With the read side's copy late, the start beat sent at the
first possible edge must pass the write side. With the write side's copy late, the write pointer at 0 and at 32,
and a beat written at the last rx edge before that copy acts, no beat may leave the FIFO, and a beat sent after
the reset must leave it once. With the core copy acting and releasing before the rx copy acts, the beats in the
FIFO must be dropped. Two pulses 3.25 ns apart followed by a third with the core copy late must let the first start
beat after the third pulse pass. A sweep takes pairs of pulses 1 to 9 ns apart on one pin and on two, 0.1 and
0.75 ns wide, under 16 combinations of late copies, each followed by a third pulse with one copy late, and in
part with the flag's rise taken late. Two directed cases give a reset of one edge whose flag's rise is taken
late, and two pulses between which the write side ran for two edges with both flag changes taken late. In every
case no beat may be refused, repeated, replayed or left after a reset that acted after its write, every beat
written after the last reset must leave, and both waits must end, which the check reads from the two wait flags,
since a write side that kept waiting would only show when the FIFO fills.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 18 8 22 22

   * - Use
     - Macro (wrapper)
     - Count
     - Rows used
     - Clocks
   * - Pattern value and mask, low and high half, each lane
     - ``fakeram7_64x256`` (``sram_64x256_sp``)
     - 8
     - Row e for entry e, ENTRIES of 64
     - ``core_clk`` behind the lane gate
   * - Match state, low and high half, each lane
     - ``fakeregfile_32x46`` (``regfile_32x46_2p``)
     - 4
     - Row e for entry e, ENTRIES of 32
     - ``core_clk`` behind the lane gate, both ports
   * - FIFO data, 64 bits of the beat each (dword pairs 0-1, 2-3, 4-5, 6-7), each lane
     - ``fakeregfile_64x64`` (``regfile_64x64_2c``)
     - 8
     - One row per FIFO slot, 16 of 64
     - Write on the rx clock behind the write-port gate, read on ``core_clk`` behind the lane gate

The register-file wrappers tie the write masks to all ones. Each wrapper instantiates exactly one macro. The kit
ships no simulation model for ``fakeram7_64x256``, and its register-file model has other ports. We therefore write
the models to the LEF pins. The SRAM model, at a clock edge with ``ce_in`` high, writes ``wd_in`` (replacing the
row) when ``we_in`` is high and otherwise loads ``rd_out`` from the row. The register-file models write the bits
whose mask is 1 at a write-clock edge with ``wen_in`` high, and load ``rdata_out`` at a read-clock edge with
``ren_in`` high. A read at the same edge as a write to that row returns the old data, which the forwarding allows
for. All read outputs hold between reads.

Each macro ships Liberty with a single typical view (clock to output 218 ps, setup and hold 50 ps). Paths through
the macros therefore carry a 10% derate, and all timing figures that rest on these views are estimates.


Floorplan
=========

The outline is 4:1, wide along the north and south edges, between the PCS taps to the north and the capture buffer
to the south. The flow fixes a die of 411.572 by 105.893 um (43,583 um²) and, about 2 um inside it, a core of
407.484 by 101.52 um, and the clean run of 94c25a8 was built on them. This is the outline that a starting
utilization of 53% gave the netlist frozen at RTL freeze (see Main sizes and RTL freeze). A netlist that grows later
keeps it, and the die area is a locked goal of at most 43,600 um².

Lane A sits in the west half and lane B mirrors it in the east half. The FIFO register files of each lane sit in the
lane's outer north corner, beside the tap pins, as two face-to-face pairs (MY and R0) with a pin channel between the
two macros of each pair. Their pins are on the left edge on M4 and would run the wrong way after a 90-degree turn,
so the read data turns south out of the pin channels. We first put the pairs above the compare channels, where their
read data had to cross the entry-table logic, and a trial global route overflowed there (the run record FIFO
register files moved to the lane corner). The pattern SRAMs stand flush with the south core edge. The value and mask
macros of one half face each other across a compare channel, which also holds that half's state register file at its
upper end. A channel gets half an M5 track (0.024 um) of width for each pin that faces into it, because about half
of the nets end on cells in the channel and the rest leave it on M5 or M7. A facing pair of SRAMs thus brings 1,042
signal pins into a channel 25.01 um wide (clean run of 94c25a8). The pin channels and their mouths carry soft
placement blockages, and the rows stop 1 um short of every macro.

The table gives the macro rows as the clean run of 94c25a8 placed them. Macro sizes are those of the kit's LEF.

.. list-table::
   :header-rows: 1
   :widths: 40 10 20 30

   * - Item
     - Count
     - Size (um)
     - Set by
   * - Pattern SRAM (``fakeram7_64x256``)
     - 8
     - 33.25 x 46.8
     - LEF, 521 signal pins
   * - Compare channel
     - 4
     - 25.01 wide
     - 2 x 521 pins at 0.024 um
   * - State register file (``fakeregfile_32x46``)
     - 4
     - 6.08 x 16.8
     - LEF
   * - FIFO register file (``fakeregfile_64x64``)
     - 8
     - 8.36 x 28
     - LEF, 208 signal pins
   * - FIFO pin channel
     - 4
     - 9.98 wide
     - 2 x 208 pins at 0.024 um
   * - SRAM row of one lane
     - 2
     - 183.02 wide
     - four SRAMs and two compare channels
   * - Centre column
     - 1
     - 41.45 wide
     - core less both SRAM rows
   * - Space between the SRAMs and the FIFO register files
     - 
     - 26.69 high
     - SRAMs at the south core edge, FIFO register files at the north

The decoders, rotators and entry tables sit in the space between the SRAMs and the FIFO register files. The
centre column holds the clock spine, the config bridge, the sequencer and the trigger pins. Pin sides are listed
in the interface description, section Ports.

Signals may route on M1 to M7, and M8 and M9 carry power only. The clean run of 94c25a8 has its signal wires on M2
to M7 and none on M1, M8 or M9, and it was built with the power grid below. M6 and M8 both run east-west, so M7
straps join them under the M9 straps. The M9 straps are the block's supply pins (38 shapes on each net), and the
abstract lists the M8 straps as obstructions. Every macro, the register files included, gets M5 straps at 1.08 um
across its M4 supply pins, joined to the M6 straps above. At a pitch of 2.7 um the match-state register files
dropped 3.22% in sign-off's static analysis of the routed database of the flow of 496eebc (run record Margins before
routing and the first routed sign-off), against the limit of 3%.

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
   * - M5
     - straps, denser over the macros
     - 0.12
     - 5.4 (1.08 over macros)
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps joining M6 to M8
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 1.6
     - 10.8
   * - M9
     - mesh and supply pins
     - 1.6
     - 10.8


Clocking
========

``core_clk`` enters on the north edge at x = 211.788 um, 6.0 um east of the die's centre line (205.786 um), which is
the east end of the window that the pin placement allows it (clean run of 94c25a8). A spine buffer on the centre
line at mid-height drives a trunk that runs east and west to the centre of each lane. The three regional gates (lane
A, lane B, configuration) are ``clock_gate`` instances, each an ``ICGx2_ASAP7_75t_R`` in the RTL, placed on the
trunk and swapped to the SLVT flavor of the same cell in the layout. The lane gates sit straight on the trunk,
without a buffer at the end of each arm. Below a lane gate a driver feeds one column driver at the centre of each
column of the lane, and each column driver feeds the branch buffers of its column, one at the centre of each row.
Each branch drives about ten leaf buffers of up to 30 sinks, and a flop more than 20 um from its leaf moves to a
nearer leaf of the same gate. In the clean run of 94c25a8 each lane has 5 columns and 15 branches over 146 leaf
buffers. Each SRAM and register-file clock pin has a buffer of its own beside the pin, on the subtree of the gate or
tap that clocks it. The macros' timing views ask 50 ps of hold on every input, and a macro clocked beside its
nearest leaf arrives 30 to 50 ps after the flops that write it, so every input path needed one to three hold
buffers. Once the subtrees are balanced, the flow therefore measures, at FF on the placement estimate, the worst
hold slack of the inputs that each macro clock pin times (every input of a pattern SRAM, the write or the read side
of a register file). A pin short of 15 ps has its buffer fed from the branch or column net above its leaf instead,
or from a tap buffer of its own beside the lane driver (a short stub on the driver's net, so that the lane's other
sinks see only its input), at the latest level that meets the slack, with BUFx2 delay buffers ahead of it where that
level is too early. A level is taken only if the macro's inputs keep 40 ps of setup, and no core_clk macro pin may
come more than 10 ps before the domain's earliest register at SS and FF, which keeps the domain's spread within the
limit. The climb stops below the lane drivers and gates, whose nets feed a whole lane, so that a stub there cannot
slow the other sinks. The pattern SRAMs of the high halves are written by staging flops among the earliest core_clk
registers, so the skew bound stops them short. The leaves of those flops are then clocked later by delay buffers
ahead of their leaf buffers, no later than the domain's latest registers, and only while every flop on the leaf
keeps the same setup floor. The FIFO register files' write clocks are set otherwise, in the step before. In each rx
domain one gate clocks the register files' write ports and the FIFO's write-side registers, and the placer puts it
at the centre of all its sinks. Left there, the register files' clock buffers hung at the far end of the gate's
first net and arrived about 20 ps after the tap registers that write them, so each of the 284 write inputs of a lane
that have a hold check (data, address and enable; the write masks are tied) took one to three hold buffers. The
register files' clock buffers are therefore fed from the gate's output itself, and the gate moves to their centre,
beside the rx clock port and the register files' clock pins, where the stage's detailed placement legalizes it. The
balance of the subtrees leaves this gate out, since a delay buffer ahead of it would make the register files' write
clocks later and undo the move. The gate's first buffer keeps the write-side registers over a longer wire, so they
come later than the tap registers. The flow keeps the move only where the delay that hold repair would have to add
at FF, summed over the write inputs and the write-side registers' inputs, falls. The rx domains have no skew limit
of their own, and the tap registers, which capture the tap ports, are not below this gate and keep their place in
the port-skew band. A second gate with the same enable for the register files alone would avoid slowing the
write-side registers, but would add a cell that the RTL does not have. The tree stage's steps run in this order: the
balance of the subtrees, the write clocks, the macro clocks, the leaf delays, the scan restitch, and the hold
repair. The trunk and the two lane driver nets are routed at twice the spacing and the normal width. The
configuration subtree and the taps of the ungated flops are smaller than the lane subtrees and are padded to their
delay, and the branches of a lane to each other.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Gate
     - Enabled while any of these holds
     - Clocks
   * - Lane d
     - core reset asserted, lane d's rx reset (core copy) asserted, FIFO d not empty, a register-file read in
       flight, a beat in any of the lane's stages 0 to 6, a configuration access to lane d pending (held by the
       bridge from decode until the access has completed, arm, disarm and collision clear included)
     - Stage-0 register, all ``match_lane`` flops, pattern SRAM and state register-file clocks, FIFO
       register-file read clocks
   * - Configuration
     - core reset asserted, synchronized request high, acknowledge high
     - The bridge's address, write data, read data and status registers, the sequencer's program and last step
   * - None
     - 
     - FIFO read pointers and in-flight flags, write-pointer synchronizers, the bridge's request synchronizer and
       state machine, the sequencer's running and step state, the step decision and trigger registers, reset
       synchronizers

In the clean run of 94c25a8, 116 of the 8,771 ``core_clk`` flops stay ungated. The lane gates clock 4,188 flops
each and the configuration gate 279, which puts 98.7% behind the three gates against the required 85%. A lone beat
on an idle lane shows why the read-in-flight term is needed. The FIFO is empty again in the cycle after the beat
is read, and without that term the gate would close before the stage-0 register captures it (design review, R3).

The flops that compute the enables are ordinary sinks on balanced leaves. Clocked early from the trunk they would
sit ahead of the lane flops by the whole depth of the subtree below the gate and break the skew limit (design
review, R4). The limits are 350 ps of insertion delay at every sink and 80 ps of skew across the whole domain, macro
clock pins included. We planned 130 ps from the pin to the gates and 190 ps below them, gate delay included, which
gives 320 ps and leaves 30 ps. These planned figures remain the budget for the stage timing below. The built tree is
faster, as the table shows for the slow corner (late arrival with the 5% derate, on parasitics extracted from the
routing). At TT and FF its latest sinks are at 234.1 and 207.1 ps, with 50.4 and 55.8 ps of skew.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - ``core_clk`` at SS
     - Budget or limit (ps)
     - Clean run of 94c25a8 (ps)
   * - Pin to the lane gates' clock inputs
     - 130
     - 74.3 (lane A), 81.6 (lane B)
   * - Pin to the configuration gate's clock input
     - 130
     - 139.7, behind its padding
   * - Lane gate's clock input to its sinks
     - 190
     - 160 to 210
   * - Latest sink
     - 320, limit 350
     - 291.9, which leaves 58
   * - Skew over the domain
     - limit 80
     - 57.3

A core stage has 1,000 ps. Taking off 30 ps of setup uncertainty and 80 ps of skew leaves 890 ps. The 5% derate
adds about 16 ps on each of the two 320 ps clock paths of the budget and stretches the data path by 5%, so
(890 - 32) / 1.05, about 820 ps, remain for clock to output, logic and setup. On paths through a macro the
macro's delays carry the 10% derate of its timing view instead. An enable path starts at a leaf flop about 190 ps
after its gate has seen the same edge. Because the trunk is common to both ends, only the 190 ps below the gate
is derated (about 10 ps), and (1,000 - 30 - 190 - 10) / 1.05 leaves about 730 ps from the leaf to the gate. That
closes without a timing exception. At sign-off of the clean run of 94c25a8 the enable paths of the lane B, lane A
and configuration gates had +260.3, +311.3 and +387.3 ps of setup slack at SS.

``rxa_clk``, ``rxb_clk`` and ``ring_clk`` have separate trees. In each rx domain the tap data registers (data,
dword valids, start, end) sit behind a gate enabled by the tap's valid port or a reset of that domain, and the
FIFO write port (register-file write clock and sideband flops) sits behind a gate enabled by the captured valid or
a reset. The captured-valid flop and the write-pointer logic are ungated. Because each tap register is on a port
path and must lie within the port-skew band, the tap gate and the free branches of each rx tree are balanced. The
FIFO write gate is left to the step that moves it to its register files' clock buffers (see above), which leaves
the write-side registers later than the tap registers. All gates take ``scan_en`` as their test enable.

Closure margins
---------------

Each repair stage keeps a margin against the error of the timing it works on, on top of the clock uncertainty of
the constraints (30 ps for setup and 8 ps for hold), which sign-off applies as well. Before routing the flow
repairs on placement and global-route estimates, which read setup and transitions better than the extracted
routed design. The sign-off of the routed database of the flow of 3e492a5, which had neither these margins nor a
timing ECO, read setup -95.5 ps at SS and 213 pins over the 320 ps transition limit (worst 428 ps).

The timing ECO repairs on the extracted routed design. Its extraction is the same as sign-off's (the parasitics
files of the final database of c75aaec differ only in their header). Once the constraints are read again on the
routed tree, the flow and sign-off agree closely on that database. Hold agreed within 0.4 ps at every endpoint at
SS and within 1.5 ps at FF, setup within 0.5 ps at 21,596 of the 22,370 endpoints that both time, and the worst
transitions were the same pins with the same values (run record Flow and sign-off correlation). The setup
endpoints that differ more are those that the flow's single set of constraints and sign-off's two modes
constrain differently.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 14 12 34

   * - Stage
     - Setup
     - Hold
     - Transition
     - Capacitance
     - Reason
   * - Placement, tree and global route
     - 30 ps
     - 10 ps
     - 30% (224 ps)
     - 20%
     - Estimates before routing. On the flow of cbf376a a hold margin of 20 ps took 12,328 buffers after the
       tree and stopped at the resizer's buffer limit with -4.2 ps left, so the rest of hold is left to the ECO.
       With a transition margin of 20%, the routed design of the flow of 5619aba had 17 pins over the limit at
       SS (worst 0.346 ns).
   * - Timing ECO
     - 10 ps
     - 8 ps
     - 10% (288 ps)
     - not repaired
     - Nets that the ECO changes are routed again after it. On c75aaec they lost 2.1 ps of hold from their
       global-route estimate to extraction, and the flow's fast corner read hold up to 1.5 ps better than
       sign-off at single endpoints, so 8 ps should leave about 4 ps at sign-off. Transitions read as at
       sign-off, so 10% is enough.

In the clean run of 94c25a8 the routed design read setup +39.3 ps at SS and hold -5.3 ps at FF on the flow's
extraction before the ECO. The ECO's own estimate was hold +8.0 ps at FF. Its changed nets lost 1.0 ps on
extraction, and sign-off read the same +7.0 ps at FF and setup +74.5 ps at SS. The same sign-off found two pins over
the transition limit at SS (0.395 ns). Both are on the net of an HB4xp67 delay cell, which the platform bars and
which the ECO's hold repair took because its session had not set the platform's don't-use list. The ECO now sets the
list. In the clean run of 851a0f6 (release 1.0) it took 52 BUFx2 in their place, the worst transition at SS was
0.288 ns, and hold at FF and setup at SS read +7.0 ps and +74.3 ps at sign-off.

The ECO repairs transitions by sizing. A long net whose driver is already the strongest of its family gets one
buffer halfway along.

The tap inputs get a tighter hold budget in the ECO. With both corners loaded, the flow's constraints take the
register nearest the mean arrival at the worse of the two corners as the ports' reference, while sign-off loads FF
alone. In the release run of 3cdd7f2 the flow's tap B reference rose 2.8 ps later at FF than sign-off's, and the
ECO's detailed route rerouted the port net of ``tapb_end`` past a new hold buffer, which took 6.6 ps of hold from
that input. Sign-off then read +0.7 ps there. The ECO therefore moves each tap's min input delay by the difference
between its reference and the register that sign-off would choose at FF, and by 4 ps more for rerouted port nets.

The ECO's detailed route keeps the wires of the nets that it does not change, and routes again the changed nets,
the nets of the cells that abut a changed cell, and any net that the route stage's last marker report names. Every
time that such a route stopped with DRT-1231 (a pin without access point: seven pins in five runs of the run
record), the pin was the SE or SI pin of a scan flop that the ECO had not changed, on a net that had kept its wires,
and wherever a session ran again with those nets' wires gone, they routed. Before its route the ECO therefore also takes the wires off
every net on a scan flop's SE or SI pin within 2 um of a guide of a net that it routes again, so that the router
routes them afresh from their guides. Should the route still stop on DRT-1231, the stage runs its session again
with the named pin's net added to those routed again, at most four times.


Power
=====

Standard-cell power with both links idle must stay at or below 18% of full load. With both taps idle the tap,
write-port and lane gates close, and what still toggles is the spine and trunk up to the gates, the ungated flops
listed above, the captured-valid and pointer flops of the rx domains and the ring node. Full load is the
``workload`` run with a beat every cycle on both taps, which also gives the switching activity for the power
analysis. SLVT cells may make up at most 35% of all cells, and LVT is unrestricted. Static IR drop must stay
within 3% on each rail, with the supplies fed at the M9 pins.

The macros' timing views are typical-only, and sign-off takes each macro's power from that view at the workload's
activity and adds a fixed figure to each instance. Power and IR drop therefore rest on those views, and every
figure below is an estimate. The table gives the macro power of the clean run of 94c25a8 at TT.

.. list-table::
   :header-rows: 1
   :widths: 28 10 20 20 22

   * - Macro
     - Count
     - From the view (mW each)
     - Added (mW each)
     - Total (mW)
   * - ``fakeram7_64x256``
     - 8
     - 2.8
     - 8
     - 86.5
   * - ``fakeregfile_32x46``
     - 4
     - 5.5
     - 2
     - 30.0
   * - ``fakeregfile_64x64``
     - 8
     - 5.5
     - 4
     - 76.3
   * - All macros
     - 20
     - 
     - 104 in all
     - 192.8

In the same run the whole block drew 230.5 mW at TT on the ``workload`` run, and the static drop was 2.41% on
VDD and 2.39% on VSS. Idle standard-cell power was 5.8% of full load (2.179 of 37.541 mW), and SLVT cells made up
23.9% of the 63,670 cells.


Scan
====

Scan is full. Every flop except the asynchronous-clear flops of the reset synchronizers becomes a scan flop (SDFH
class). Chains stay within one clock domain and hold at most 450 flops, which leaves later changes room below the
limit of 500. No chain ends on a synchronizer's first stage (``sync_first``). In shift mode ``test_mode`` and
``scan_en`` are 1, the clock gates are held open through their test enable, and the reset synchronizers are
bypassed, which lets each reset pin drive its domain's logic directly. The shift constraints hold ``test_mode``
at 1, since it stays there for the whole test, and leave ``scan_en`` free with its 5.0 ns budget counted from
core_clk's mean arrival, so that its arrival at every scan enable and every clock gate's test enable is checked.
The chain count, ``SCAN_CHAINS``, is fixed by the first scan insertion.

Global placement stitches the chains by location, so that the placer sees the scan nets, and the tree stage
stitches them again once the clock tree exists, before its hold repair. Each clock domain's scan flops are then
ordered by a walk of the built tree from the clock port, which takes a node's own flops first and then its child
buffers and gates, each time the one nearest the last flop taken, and the flops of one leaf in nearest-neighbour
order. A chain thus leaves a leaf only when its flops are used up, and a branch or gate only when its leaves are.
The walk is cut into the same number of chains of the same lengths on the same scan ports, so the chain table in
the integration notes stands, and a chain that would end on a synchronizer's first stage ends on its previous flop
instead. Consecutive flops on different leaves are mostly on sibling leaves of one balanced branch. The flow's
constraints leave ``scan_en`` free, so the tree stage's hold repair times every shift path, and the few crossings
whose leaves differ by more than the scan flop's clock to output allows take hold buffers there instead of a
lockup latch. Each chain still starts at the clock port's end of its domain's walk, not at its scan port, so the
first scan net of a chain can run up to the width of the die.


Main sizes
==========

The first synthesis in OpenROAD-flow-scripts (ASAP7, hierarchical, without ABC, LVT, RVT and SLVT cells) counted
62,360 standard cells at ENTRIES = 16 and about 55,470 at ENTRIES = 12. The requirements estimate about 50,000
cells and accept ENTRIES from 12 to 24, so we set ENTRIES to 12, the value in that range nearest the estimate. One
lane comes to about 24,600 generic cells at ENTRIES = 12, well above the 16,000 of the plan. Its size is set by the
2 x 12 tag comparators of 58 bits, about 1,500 entry flops with their load enables, and about 1,000 flops of the
data pipeline.

The same synthesis counted the flops of each clock domain at ENTRIES = 16. Each entry table holds ENTRIES x 123
flops (58 tag bits, 64 byte-mask bits and the enable), so ENTRIES = 12 removes 2 x 4 x 123 = 984 of them. The hit,
select, stale, half-complete and fire flops of each entry and the sequencer's entry sets account for 34 flops per
entry, which removes 136 more. The other domains do not depend on ENTRIES.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Domain
     - Flops at ENTRIES = 16 (first synthesis)
     - Flops at ENTRIES = 12
   * - ``core_clk``
     - 9,271
     - about 8,150
   * - ``rxa_clk``
     - 455
     - 455
   * - ``rxb_clk``
     - 455
     - 455
   * - ``ring_clk``
     - 93
     - 93
   * - Total
     - 10,274
     - about 9,150

Scan insertion sets the number of chains from these counts (see Scan).

The macro area follows from the LEF sizes:

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Macro
     - Count x width x height (um)
     - Area (um²)
   * - ``fakeram7_64x256``
     - 8 x 33.25 x 46.8
     - 12,448.8
   * - ``fakeregfile_32x46``
     - 4 x 6.08 x 16.8
     - 408.6
   * - ``fakeregfile_64x64``
     - 8 x 8.36 x 28
     - 1,872.6
   * - Total
     - 
     - 14,730.0

The core area is (cell area + 14,730 um²) / 0.53, with the cell area taken from the synthesis. The synthesis of the
RTL at ENTRIES = 12 with binary state encodings gives 7,280.3 um² of cells, so the core needs about 41,530 um².
The floorplan makes it 407.48 by 101.52 um (41,368 um² after rounding to rows and tracks), inside a die of 411.57
by 105.89 um. Before that change, 7,296.7 um² gave a core of 407.65 by 101.52 um and a die of 411.73 by 105.93 um.

The macros' 50 ps hold time applies at about 3,000 data, address and enable pins, since the tied write masks have
no hold path. Hold fixing at the fast corner therefore adds several thousand buffers, which the synthesis count
does not include yet.


RTL freeze
==========

The RTL is frozen at the ENTRIES = 12 design with full scan ports, whose first complete layout this specification
describes. With it the outline is fixed: the die was 411.73 by 105.93 um (43,615 um²) and the core 407.65 by
101.52 um. The state-encoding change below shrank the synthesised cell area by 16 um², and the outline that the
starting utilization gives with it: the die is now 411.572 by 105.893 um (43,583 um²) and the core 407.484 by
101.52 um. The die, the core and every pin's edge, layer and box, as the clean build of commit 94c25a8 placed
them, are kept in a pin map, and the floorplan check fails a build whose outline or pins differ from it by one
database unit. Global placement places every signal pin at its box in the pin map and holds it there, so that the
I/O placer places none, since the test ports on the south edge, placed by their region alone, follow the cells
that they reach and move with any change of the netlist. A later change to the RTL needs a reason from a report, a
review finding or a failing test, and is recorded with that reason.

Changes after the freeze:

- State encodings kept binary (``fsm_encoding = "none"`` on the bridge's state, action and selected registers,
  the pattern stores' access state and the ring node's packet mode). Reason: the sign-off comparison of the final
  netlist with the RTL (the rtl check) found 17 registers of the RTL and 32 of the netlist without a partner, all
  in state machines that synthesis had recoded one-hot, and the next states of most registers then differed in
  its random runs. The attribute changes no function; it keeps the netlist's state registers those of the RTL.
- Request fields per lane (the bridge's ``lane_cfg_write``, ``lane_cfg_address`` and ``lane_cfg_write_data``
  became one copy for each lane, loaded at decode only for an access in that lane's address space). Reason: the
  sign-off of the final database of c75aaec had its 295 worst setup endpoints at SS, down to +202 ps, on paths from
  the one shared copy in the middle of the die to both lanes' pattern stores and entry tables. The worst of them
  (+25.1 ps) spent 528 ps in eight repair buffers between ``lane_cfg_address[4]`` and lane B's pattern store.
  A lane uses its fields only while its own access runs, so the behaviour at the ports is unchanged. The copy
  adds 45 flops, and the floorplan now sets the frozen outline directly instead of deriving it from the
  utilization, so the die stays 411.572 by 105.893 um.
- FIFO reset handshake (a registered reset flag on each side of ``beat_fifo`` and the waits that they end).
  Reason: the testbench's ``resets`` run, whose last cases pulse ``rxa_rst_n``, ``rxb_rst_n`` and
  ``core_rst_n`` low for 0.2 ns after 20 firing writes per lane have left both FIFOs, failed on the frozen RTL:
  about 10 core cycles after each rx pulse ``trig_valid`` rose on four consecutive cycles with no beat sent, and
  after the core pulse BEATS_A and BEATS_B read 0x20 instead of 0, because the read side took the write pointer
  from before the reset as new and read 32 old slots. A wait that ended when the other side's pointer read 0 passed
  that run, but ``make check_fifo_reset`` fails on it with 32 beats out of the FIFO after a pulse whose rx copy acts
  an edge late, with the write pointer at 0 or at 32 and a beat written at the last rx edge before that copy acts:
  the read side took the stale pointer of 0 for the reset one, read that beat and then the 31 slots behind it. The
  handshake adds eight flops and a few gates per FIFO, and the behaviour of a running FIFO and the crossing's edge
  count are unchanged.
- FIFO reset wait without a read-side flag (``write_wait_count`` in place of ``read_resetting`` and
  ``write_saw_read_reset``, the read side's seen bit taken at its running edges only and a fall counted after two
  low edges, and a write-side reset of one edge held for a second, see section Resets). Reason:
  in ``make check_fifo_reset`` the FIFO refused the start beat of the first TLP after a short pulse as full. Two pulses on
  ``rxa_rst_n`` whose falls were 3.25 ns apart, both copies at their simulated edges, ended the write side's second
  wait on the first pulse's read-side flag and then left its seen bit set by the second pulse's flag. Sixteen beats
  later, with both pointers at 16, a third pulse whose core copy acted an edge late ended the next wait at once,
  and the write side compared its pointer of 0 with the read pointer of 16 from before the read side's reset. The
  read side's seen bit, which took the flag's level at its first reset edge, could likewise take an older pulse's
  flag. A reset of one edge, from a copy that asserts late and releases on time, gave a flag of one cycle, and with
  its rise taken late the read side waited for ever and the FIFO filled. The change adds one flop to each FIFO and
  removes one synchronizer, and the behaviour of a running FIFO and the crossing's edge count are unchanged.
