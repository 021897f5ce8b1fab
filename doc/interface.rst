======================
Blanding-ATR interface
======================

The block takes the beats of two taps, each on a separate rx clock, and reports trigger steps on ``core_clk``.
Registers are reached over a byte-wide register ring on ``ring_clk``. The design behind these ports is described
in the specification. Here we give what can be seen at the ports and registers, which is what the testbench
checks.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 12 8 18 18 20

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - 1
     - in
     - 
     - north, middle
     - core clock
   * - ``rxa_clk``, ``rxb_clk``
     - 1 each
     - in
     - 
     - north, west and east
     - tap clocks
   * - ``ring_clk``
     - 1
     - in
     - 
     - west
     - ring clock
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - north, middle
     - core reset, active low
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - 1 each
     - in
     - asynchronous
     - north, west and east
     - tap resets, active low
   * - ``ring_rst_n``
     - 1
     - in
     - asynchronous
     - west
     - ring reset, active low
   * - ``tapa_data``
     - 256
     - in
     - ``rxa_clk``
     - north, west half
     - tap A dwords
   * - ``tapa_dw_valid``
     - 8
     - in
     - ``rxa_clk``
     - north, west half
     - dword valids
   * - ``tapa_start``, ``tapa_end``, ``tapa_valid``
     - 1 each
     - in
     - ``rxa_clk``
     - north, west half
     - TLP start, TLP end, beat valid
   * - ``tapb_*``
     - as tap A
     - in
     - ``rxb_clk``
     - north, east half
     - tap B
   * - ``trig_valid``
     - 1
     - out
     - ``core_clk``
     - south, centre
     - step advanced
   * - ``trig_dir``
     - 1
     - out
     - ``core_clk``
     - south, centre
     - lane of the entry (0 lane A, 1 lane B)
   * - ``trig_entry``
     - 5
     - out
     - ``core_clk``
     - south, centre
     - entry number
   * - ``trig_step``
     - 2
     - out
     - ``core_clk``
     - south, centre
     - step that advanced
   * - ``ring_in``
     - 9
     - in
     - ``ring_clk``
     - west
     - bit 8 frame, bits 7:0 byte
   * - ``ring_out``
     - 9
     - out
     - ``ring_clk``
     - east
     - bit 8 frame, bits 7:0 byte
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - static
     - south
     - test controls
   * - ``scan_in``, ``scan_out``
     - ``SCAN_CHAINS``
     - in, out
     - chain's domain clock
     - south
     - scan chains

``SCAN_CHAINS`` is 25, a local parameter of the top that scan insertion fixed. In the RTL
``scan_in`` is not read and ``scan_out`` is 0. Scan insertion stitches the chains and drives ``scan_out[i]`` from
the last flop of chain i through an AND with ``test_mode``. In functional mode ``scan_out`` is therefore 0.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Note
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 
   * - ``rxa_clk``, ``rxb_clk``
     - 1.0 ns
     - 10 ns
     - downspread only, not faster than ``core_clk``
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 

The four clocks are asynchronous to each other. In mode ``func`` both ``test_mode`` and ``scan_en`` are 0, and in
mode ``shift`` both are 1. ``test_mode`` is static for the whole test, while ``scan_en`` switches between shift
and capture and is timed in mode ``shift``.

A reset pin may fall and rise at any time with respect to any clock, and a low pulse of any length, also one
shorter than a clock cycle, resets every domain that the pin acts on. Each domain that a reset acts on sees a
synchronized copy of it. In simulation that copy takes effect at the third edge of the domain's clock after the pin
falls, and the domain runs normally again from the fifth edge after the pin rises. In silicon either point can come
one edge later. In ``test_mode`` the copies follow the pins directly.


Tap word
========

A beat is the 267-bit tap word on a rising rx edge with ``valid`` high. Beats with ``valid`` low are ignored. The
block takes each beat, one per rx cycle, and cannot stall the tap.

- Dword i is ``data[32*i+31:32*i]``. Valid dwords are contiguous from dword 0, and only dwords with
  ``dw_valid`` set carry data.
- Every dword carries its first link byte in bits 7:0. Payload byte j of a dword is therefore the byte at
  address offset j, and header fields appear byte-swapped against the drawings of the PCIe specification.
- ``start`` is only set with dword 0. A TLP begins at dword 0 of a beat, and a beat holds at most one TLP.
- ``end`` marks the last valid dword of the beat as the TLP's last.


TLP fields
==========

The first dwords of a TLP with Fmt = 100 are prefixes of any kind. Up to four are skipped, and a TLP with more
than four has no effect. The header follows them, and its fields are read at these bits:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Field
     - Header dword
     - Bits
   * - Fmt, Type
     - 0
     - 7:5, 4:0
   * - TD, EP
     - 0
     - 23, 22
   * - Length (0 means 1024 dwords)
     - 0
     - {17:16, 31:24}
   * - First BE, Last BE
     - 1
     - 27:24, 31:28
   * - Address 63:56, 55:48, 47:40, 39:32
     - 2 (4DW only)
     - 7:0, 15:8, 23:16, 31:24
   * - Address 31:24, 23:16, 15:8, 7:2
     - 2 (3DW) or 3 (4DW)
     - 7:0, 15:8, 23:16, 31:26

A 3DW header has address bits 63:32 at zero. Only memory writes act, that is Fmt 010 (3DW) or 011 (4DW) with Type
00000 and EP = 0. All other TLPs, and poisoned writes, have no effect. A start beat whose header dwords do not
all have ``dw_valid`` set has no effect either.

The payload starts at dword p = prefixes + 3 (3DW) or prefixes + 4 (4DW). Thus p ranges from 3 to 8, and p = 8
means dword 0 of the next beat. Payload dword i (0 to Length - 1) is at address A + 4i, where A is the header's
address with bits 1:0 zero. Its byte enables are First BE for i = 0, Last BE for i = Length - 1 when Length > 1,
and all four otherwise. A write of Length 1 thus uses First BE only. Dwords after the payload (the ECRC when
TD = 1, or anything else) have no effect.

A start always begins a new TLP, and an open TLP is dropped. Bytes that a truncated TLP did not deliver (an
``end`` or a new ``start`` before Length dwords) count as unwritten. Beats without ``start`` while no TLP is open
are ignored.

Beat k of a TLP (k = 0 is the start beat) covers the 32 bytes from ``B_k = A - 4p + 32k``, and dword j of the beat
holds address ``B_k + 4j``. The beat is rotated so that dword j moves to position ``r = (j + B_k[4:2]) mod 8``.
Rotated dword r belongs to half-block ``H = B_k[63:5]`` when ``r >= B_k[4:2]`` and to H + 1 otherwise. The half
with address bit 5 at 0 goes to the low bank and the other to the high bank. The block tags are ``B_k[63:6]`` for
the high bank and ``B_k[63:6] + B_k[5]`` for the low bank. Within a bank, rotated dword r holds bytes 4r to 4r + 3
of the half, byte 4r + b in bits ``8b+7:8b``. Byte i of a half is bits ``8i+7:8i`` of the 256-bit bank word, and
byte i of the 64-byte block is low byte i for i < 32 and high byte i - 32 otherwise.


Worked example
--------------

A 3DW memory write to address 0x1000_0024 with Length 3, First BE 0xE, Last BE 0x3 and one prefix arrives on tap A
as one beat with ``dw_valid`` = 0x7F and ``start``, ``end`` and ``valid`` set. The payload bytes at addresses 0x24
to 0x2F are 0xA0 to 0xAB.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Dword
     - Content
     - Value
   * - 0
     - prefix, Fmt 100
     - 0x0000_0080
   * - 1
     - header dword 0, Fmt 010, Type 00000, TD 0, EP 0, Length 3
     - 0x0300_0040
   * - 2
     - header dword 1, First BE 0xE, Last BE 0x3
     - 0x3E00_0000
   * - 3
     - header dword 2, address 0x1000_0024
     - 0x2400_0010
   * - 4
     - payload dword 0, addresses 0x24 to 0x27
     - 0xA3A2_A1A0
   * - 5
     - payload dword 1, addresses 0x28 to 0x2B
     - 0xA7A6_A5A4
   * - 6
     - payload dword 2, addresses 0x2C to 0x2F
     - 0xABAA_A9A8

One prefix and a 3DW header give p = 4. The base is B_0 = 0x1000_0024 - 16 = 0x1000_0014 with B_0[4:2] = 5, and
the payload dwords 4, 5 and 6 rotate to positions 1, 2 and 3. Positions below 5 belong to half-block H + 1, which
starts at 0x1000_0020. Its address bit 5 is 1, and the payload therefore goes to the high bank with tag
B_0[63:6], which is 0x40_0000, the block at 0x1000_0000. The low bank gets rotated positions 5 to 7, which hold
the prefix and header, and has no byte enabled. Within the high half, position 1 holds bytes 4 to 7 (addresses
0x24 to 0x27). With the byte enables, the beat writes high bytes 5 to 13 (byte-enable vector 0x0000_3FE0), that is
block bytes 37 to 45 with the values 0xA1 to 0xA9.

To make entry 0 of lane A fire on this write, we set its TAG_LO to 0x0040_0000, TAG_HI to 0, MASK_LO to 0, MASK_HI
to 0x0000_3FE0 and ENABLE to 1. Its high value row gets words 1 to 3 = 0xA3A2_A100, 0xA7A6_A5A4 and 0x0000_A9A8
(registers 0x1809 to 0x180B), and its high mask row gets words 1 to 3 = 0xFFFF_FF00, 0xFFFF_FFFF and 0x0000_FFFF
(0x1819 to 0x181B). With SEQ_STEP 0x0010 = 0x1, SEQ_CONTROL = 0x1 (L = 0) and lane A armed, the beat raises
``trig_valid`` with ``trig_step`` 0, ``trig_dir`` 0 and ``trig_entry`` 0, and the sequencer stops.


Trigger port
============

``trig_valid`` is high for one core cycle for each step that advances, and step advances can follow in consecutive
cycles. In that cycle ``trig_step`` is the step that advanced, and ``trig_dir`` and ``trig_entry`` name the entry
reported. ``trig_dir``, ``trig_entry`` and ``trig_step`` are 0 whenever ``trig_valid`` is 0. All four are flops
and are 0 during core reset. The latency from a beat to its trigger is given in the specification, section
Pipeline and latency.


Register ring
=============

A packet is 8 bytes on consecutive ``ring_clk`` cycles with the frame bit (bit 8) set on each byte. Frame 0 is
idle. A 9th consecutive byte with frame set starts a new packet.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - 0
     - bits 7:4 hop count, bits 3:0 operation (0x1 read request, 0x2 write request, 0x9 read response, 0xA
       write response). Bit 3 set marks a response.
   * - 1
     - register address bits 7:0
   * - 2
     - register address bits 15:8
   * - 3 to 6
     - data bits 7:0, 15:8, 23:16, 31:24
   * - 7
     - status (0 in requests)

A node handles each packet as follows.

- A response (operation bit 3 set) is forwarded unchanged, whatever its hop count.
- A request with hop count above 0 is forwarded with the hop count decremented.
- A request with hop count 0 is taken. Nothing of it is forwarded (``ring_out`` stays idle), the access is
  performed, and the node then sends an 8-byte response. Its byte 0 is ``{4'h0, operation | 4'h8}``,
  bytes 1 and 2 repeat the address, bytes 3 to 6 carry the read data of a read or the written data of a write,
  and byte 7 is the status.
- A request at hop count 0 with an operation other than 1 or 2 is taken and answered with operation | 8 and
  status 0x03, without reaching the core.

Forwarding has one ring cycle of latency. ``ring_out`` is a register, and byte n of a forwarded packet appears at
``ring_out`` one cycle after it was at ``ring_in``. The first byte of a response appears at ``ring_out`` at most
16 ring cycles after the last byte of its request was at ``ring_in``. The ring carries one transaction at a time.
The master sends a packet only after the response to the previous one has arrived.

For example, a read of ID from the first node on the ring is the request 0x01, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00,
0x00. With ENTRIES = 12 the response is 0x09, 0x00, 0x00, 0x0C, 0x52, 0x54, 0x41, 0x00.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - refused (lane armed, arm of an armed lane, SEQ_STEP write while the sequencer runs)
   * - 0x02
     - core in reset
   * - 0x03
     - no such register or operation, which includes writes to read-only registers and to entries at or above
       ENTRIES

When more than one status applies, the node's check of the operation comes first (0x03), then core reset (0x02),
then the bridge's check of the address and access (0x03), and last the refusal (0x01). The node itself gives the
responses with 0x02 and those with 0x03 for an unknown operation, and these echo the request's data bytes. A read
that the bridge refuses or answers with 0x03 returns data 0. A write response returns the written data whatever
its status.


Register map
============

Register numbers are 16 bits and registers are 32 bits. In the addresses below d is the lane (0 for A, 1 for B), e
the entry, s the step, k the pattern row and w the word. Unused bits read 0 and are ignored on writes. "Kept"
means not changed by core reset and unknown after power-up.

.. list-table::
   :header-rows: 1
   :widths: 22 13 8 45 12

   * - Address
     - Name
     - Access
     - Content
     - After core reset
   * - 0x0000
     - ID
     - RO
     - bits 31:8 = 0x415452, bits 7:0 = ENTRIES
     - constant
   * - 0x0001
     - LANE_ARM
     - W
     - Writing bit d = 1 arms lane d. A read returns the armed bits (bit d set while lane d is armed).
     - 0
   * - 0x0002
     - LANE_DISARM
     - W
     - Writing bit d = 1 disarms lane d, with no effect on a disarmed lane. A read returns the armed bits.
     - 0
   * - 0x0003
     - SEQ_CONTROL
     - RW
     - A write loads the last step L from bits 5:4 and then starts the sequencer at step 0 (bit 0 = 1) or
       stops it (bit 0 = 0), always with status 0x00. A read returns running in bit 0, L in bits 5:4 and the
       current step in bits 9:8.
     - 0
   * - 0x0004
     - STATUS
     - R/W1C
     - bit 0 collision in lane A, bit 1 collision in lane B. Writing 1 clears a bit.
     - 0
   * - 0x0005
     - BEATS_A
     - RO
     - beats that left lane A's FIFO since the last arm of lane A or core reset, wrapping at 2^32
     - 0
   * - 0x0006
     - BEATS_B
     - RO
     - the same for lane B
     - 0
   * - 0x0010 + 2s + d
     - SEQ_STEP
     - RW
     - entry set of step s (0 to 3) in lane d, bit e for entry e, bits ENTRIES-1:0
     - 0
   * - 0x1000 (d+1) + 16e
     - TAG_LO
     - RW
     - block address bits 37:6
     - kept
   * - 0x1000 (d+1) + 16e + 1
     - TAG_HI
     - RW
     - bits 25:0 = block address bits 63:38
     - kept
   * - 0x1000 (d+1) + 16e + 2
     - MASK_LO
     - RW
     - byte mask, bit i for byte i of the block (0 to 31)
     - kept
   * - 0x1000 (d+1) + 16e + 3
     - MASK_HI
     - RW
     - byte mask, bit i for byte 32 + i
     - kept
   * - 0x1000 (d+1) + 16e + 4
     - ENABLE
     - RW
     - bit 0
     - 0
   * - 0x1000 (d+1) + 0x800 + 32e + 8k + w
     - PATTERN
     - RW
     - k = 0 value low, 1 value high, 2 mask low, 3 mask high. Word w (0 to 7) is bits ``32w+31:32w`` of that
       256-bit row, which are bytes 4w to 4w + 3 of the half.
     - kept

For example, MASK_HI of lane B entry 3 is at 0x2033, and word 7 of the high mask row of lane B entry 1 is at
0x283F. Addresses between these registers, and entry or pattern addresses for e at or above ENTRIES, answer 0x03.

Arming a lane sets it armed, clears its beat counter and starts all entries of the lane with no matching bytes,
whatever the match state held before. After step L has advanced the sequencer reads as stopped with its current
step still at L, and a stop written to SEQ_CONTROL also leaves the current step where it was.


Resets
======

The state that each reset clears and keeps is listed in the specification, section Resets. At the ports a reset of
one domain alone looks as follows. "After release" means from the fifth edge of the domain's clock after the pin
rises (see Clocks and modes).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - While asserted
     - First access after release
   * - ``rxa_rst_n`` (``rxb_rst_n`` alike)
     - Tap A beats are dropped. Beats in stages 1 to 6 complete and can still fire, while a beat in stage 0 and
       beats still in the FIFO are dropped. Ring accesses to lane A, and everything in lane B, go on as usual.
     - The first beat with ``start`` after release is taken, and beats without ``start`` before it are
       dropped. If the rx copy releases before the core copy, beats wait in the FIFO and none is lost. Lane A
       keeps its entries, patterns and armed state, and the TLP matches as it would have before the reset.
   * - ``core_rst_n``
     - Tap beats of both lanes are dropped, and so are beats in every lane stage. A request taken at hop count 0
       is answered at once with status 0x02 and does not reach the core. Forwarding goes on.
     - A request whose last byte arrives once the ring copy has released is performed, and one whose last byte
       arrives earlier is answered with 0x02. For example, arming a lane that was armed before the reset
       succeeds, because the reset disarmed it. Each tap is taken again from its first ``start`` beat after its
       rx copy has released.
   * - ``ring_rst_n``
     - ``ring_out`` is idle, and ``ring_in`` is ignored with nothing forwarded. A partial packet and a response
       being sent are dropped. An access in flight in the core completes and its response is dropped.
     - A packet whose byte 0 arrives after release is handled as usual. If the acknowledge of an access from
       before the reset is still high, a new request waits for it to fall and is then performed and answered
       as usual.

A core reset that interrupts an access, or that begins while the node waits for the acknowledge, makes the node
drop its request and answer with status 0x02. The exception is an acknowledge already seen high, in which case the
bridge's status is sent. The register targeted holds either its old or its new value, and a pattern row holds
either its old or its new contents (see Known limits).


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two or more enabled entries of one lane match one half's tag
     - Only the lowest-numbered entry is updated. The lane's sticky collision bit is set, but only by armed
       beats that write that half. Entries of different lanes do not collide.
   * - A collision in the cycle of a STATUS write that clears its bit
     - The bit stays set.
   * - Several entries of the current step fire in one cycle, in one lane or both
     - The step advances once. The report names a lane A entry before a lane B entry, and the lowest entry
       number within the lane. The other fires are not reported and not queued.
   * - Entries of steps s and s + 1 fire in one cycle while the current step is s
     - Only step s advances. The fire of step s + 1 does not count.
   * - SEQ_CONTROL write while the sequencer runs
     - Allowed. Bit 0 = 1 restarts at step 0 with the L just written, and bit 0 = 0 stops. Lane match state is
       unchanged. A fire in the cycle of the write advances no step and raises no trigger.
   * - SEQ_STEP write while the sequencer runs
     - Refused with 0x01, nothing changes. Reads are allowed.
   * - Entry write, pattern read or pattern write to an armed lane
     - Refused with 0x01, nothing changes. Entry reads, STATUS, the beat counters and the arm registers are
       allowed.
   * - LANE_ARM write naming an armed lane
     - Refused whole with 0x01, even when it names a disarmed lane as well. Nothing changes. The lane must be
       disarmed first.
   * - Disarm while armed beats are in flight
     - The disarm takes effect at once. Beats that entered stage 1 armed complete and can update state and
       fire. The next configuration access to the lane waits for them (at most 6 cycles) and is then
       performed.
   * - Arm while beats are in flight
     - Beats that entered stage 1 before the arm carry no armed flag and have no effect. The beat counter is
       cleared, and the first beat that it counts is the first that carries the armed flag.
   * - Pattern SRAM port, stage-4 read against a configuration access
     - They do not meet. Configuration waits until the lane is disarmed and no armed beat is in stages 1 to 6,
       and only armed beats read the SRAMs.
   * - Ring request that straddles a short core reset
     - Answered with 0x02 and not performed, even if the bridge leaves reset while the request is still
       high. The next request is performed as usual.
   * - Response packet with hop count 0 at a node
     - Forwarded unchanged. A second instance does not perform it as a request.
   * - Packet whose byte 0 arrives while the node sends a response, or in the cycle the response starts
     - Dropped whole.
   * - Request with hop count 0 arriving while the node is busy with an access
     - Dropped, with no response.
   * - Response ready while the node forwards a packet
     - The response waits and starts after the forwarded packet's last byte.
   * - Frame falling before 8 bytes
     - The partial packet is dropped. Bytes already forwarded stay forwarded, because the node forwards byte by
       byte. A partial request at hop count 0 is not performed.
   * - Tap beat arriving with the FIFO full
     - Cannot happen while rx is not faster than core. If it does, the beat and the rest of its TLP are
       dropped.
   * - Each reset alone, and the first access after it
     - See section Resets.


Known limits
============

A core reset that comes after the bridge has performed a write, but before its acknowledge reaches the ring node,
is answered with 0x02 although the write took effect. A 0x02 response to a write therefore does not show whether
the write was performed.
