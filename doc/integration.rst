==============================
Blanding-ATR integration notes
==============================

The analyzer chip carries two Blanding-ATR instances, each tapping both directions of one PCIe 5.0 x8 link. Both
sit on the chip's register ring and drive the capture buffer's trigger inputs. No layout figures are measured yet,
and they will be added here with the hand-off views.


Parameters
==========

ENTRIES, the number of entries in each lane, is 12. The first synthesis set it (specification, section Main
sizes), and software can read it from bits 7:0 of the ID register. ``SCAN_CHAINS`` is 25, the number of chains
that scan insertion stitched (section Scan). Neither is overridden at instantiation.


Register ring and hop counts
============================

The ring runs from the master's output to ``ring_in`` of the first instance (west edge), from its ``ring_out``
(east edge) to ``ring_in`` of the second instance, and from there back to the master. The hop count of a request
is the number of nodes it passes before its target. The first instance is reached with hop count 0 and the second
with hop count 1. The first instance forwards a hop-1 request with hop count 0, one ring cycle later. Each
instance forwards responses unchanged. The first instance's response passes through the second to the master, and
the second does not perform it. The ring carries one transaction at a time. The master must wait for each response
before it sends the next packet, and it may use a time-out of 16 ring cycles plus one cycle for each node that
the request or the response passes on its way.

For example, a read of the ID register of the second instance is the request 0x11, 0x00, 0x00, 0x00, 0x00, 0x00,
0x00, 0x00. The first instance passes it on as 0x01 followed by the same bytes, and the second answers with 0x09,
0x00, 0x00, 0x0C, 0x52, 0x54, 0x41, 0x00. The packet format and status codes are given in the interface
description, section Register ring.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 1.0 ns
     - chip PLL through the clock spine, pin at the middle of the north edge
   * - ``rxa_clk``, ``rxb_clk``
     - 1.0 ns
     - each direction's PCS, with spread-spectrum downspread only
   * - ``ring_clk``
     - 10 ns
     - register ring

The four clocks are asynchronous to each other. An rx clock must not run faster than ``core_clk``, because the
block takes one beat per rx cycle and reads one per core cycle, and its FIFO would otherwise overflow and drop
TLPs. Each reset is active low and may be asserted and released at any time, because the block synchronizes each
reset in each domain it acts on. Each clock must run at least four cycles while its reset pin is low.


Taps and trigger
================

Each tap delivers at most one beat per rx cycle, a beat holds at most one TLP, and a TLP begins at dword 0 of a
beat. The block cannot stall a tap. A stream of short TLPs at full link rate needs more than one beat per
nanosecond, and the tap must absorb that excess by buffering. The specification works this out in section
Throughput. The tap word is given in the interface description, section Tap word.

The trigger outputs are flops on ``core_clk``. ``trig_valid`` is high for one cycle per trigger step, and its
latency from the beat that caused it stays within the capture buffer's bound of 12 core cycles (specification,
section Pipeline and latency).


Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Mode ``func``
     - Mode ``shift``
   * - ``tapa_*``, ``tapb_*``
     - input delay 400 ps
     - 5.0 ns
   * - ``trig_*``
     - output delay 450 ps
     - 5.0 ns
   * - ``ring_in``, ``ring_out``
     - 5.0 ns
     - 5.0 ns
   * - ``test_mode``
     - constant
     - constant
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - constant
     - 5.0 ns

Ports are timed with a ``BUFx2_ASAP7_75t_R`` driver and clocks with a ``BUFx4_ASAP7_75t_R``, and each output
drives 10 fF.


Scan
====

Scan is full, with chains of at most 450 flops, each within one clock domain. ``scan_in`` and ``scan_out`` are
``SCAN_CHAINS`` bits wide, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Scan insertion stitches 25
chains: 20 on ``core_clk``, two each on ``rxa_clk`` and ``rxb_clk``, and one on ``ring_clk``. The lengths below
are those of the clean build of commit 94c25a8, whose design files equal those of e959d7c. A later netlist can
divide a clock's flops differently among its chains, and the table is then written again from that build.

.. Table written by scripts/scan_chains.py --table from the build's scan_chains.txt

=====  ============  =====  ===============  ================
Chain  Clock         Flops  Scan input       Scan output
=====  ============  =====  ===============  ================
0      ``core_clk``  438    ``scan_in[0]``   ``scan_out[0]``
1      ``core_clk``  438    ``scan_in[1]``   ``scan_out[1]``
2      ``core_clk``  438    ``scan_in[2]``   ``scan_out[2]``
3      ``core_clk``  439    ``scan_in[3]``   ``scan_out[3]``
4      ``core_clk``  438    ``scan_in[4]``   ``scan_out[4]``
5      ``core_clk``  438    ``scan_in[5]``   ``scan_out[5]``
6      ``core_clk``  438    ``scan_in[6]``   ``scan_out[6]``
7      ``core_clk``  439    ``scan_in[7]``   ``scan_out[7]``
8      ``core_clk``  438    ``scan_in[8]``   ``scan_out[8]``
9      ``core_clk``  438    ``scan_in[9]``   ``scan_out[9]``
10     ``core_clk``  438    ``scan_in[10]``  ``scan_out[10]``
11     ``core_clk``  439    ``scan_in[11]``  ``scan_out[11]``
12     ``core_clk``  438    ``scan_in[12]``  ``scan_out[12]``
13     ``core_clk``  438    ``scan_in[13]``  ``scan_out[13]``
14     ``core_clk``  438    ``scan_in[14]``  ``scan_out[14]``
15     ``core_clk``  439    ``scan_in[15]``  ``scan_out[15]``
16     ``core_clk``  438    ``scan_in[16]``  ``scan_out[16]``
17     ``core_clk``  438    ``scan_in[17]``  ``scan_out[17]``
18     ``core_clk``  438    ``scan_in[18]``  ``scan_out[18]``
19     ``core_clk``  439    ``scan_in[19]``  ``scan_out[19]``
20     ``rxa_clk``   225    ``scan_in[20]``  ``scan_out[20]``
21     ``rxa_clk``   226    ``scan_in[21]``  ``scan_out[21]``
22     ``rxb_clk``   225    ``scan_in[22]``  ``scan_out[22]``
23     ``rxb_clk``   226    ``scan_in[23]``  ``scan_out[23]``
24     ``ring_clk``  89     ``scan_in[24]``  ``scan_out[24]``
=====  ============  =====  ===============  ================

``test_mode`` is static for the whole test and, with ``scan_en``, sets the mode. ``scan_en`` switches between shift
and capture, and its 5.0 ns budget counts from core_clk's mean arrival at every scan flop and clock gate of all four
clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - ``scan_out`` is 0
   * - ``shift``
     - 1
     - 1
     - all clocks at 10 ns, clock gates held open, reset synchronizers bypassed so each reset pin acts directly

Only these two modes have constraints.


Power
=====

The block holds its static IR drop within 3% of the supply on each rail, measured at the block's supply pins on
the M8 and M9 mesh. The chip grid's drop adds to it, and the chip's budget must therefore leave that share to the
block.


Hand-off views
==============

``make handoff`` writes the views of the final database into ``build/handoff`` and reads each of them back. The
folder's ``MANIFEST.tsv`` lists every file with its SHA-256, the commit and the command that wrote it, and the
database it was written from.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``blanding_atr.gds``
     - layout of the routed and filled block
   * - ``blanding_atr.lef``
     - abstract with the pins on their layers and positions, M1 to M7 obstructed over the whole block, the supply
       mesh above M7 drawn as built, and the ``VDD`` and ``VSS`` pins on M9
   * - ``blanding_atr_func_ss.lib``, ``_tt``, ``_ff``
     - timing model in mode ``func`` at SS, TT and FF
   * - ``blanding_atr_shift_ss.lib``
     - timing model in mode ``shift`` at SS
   * - ``blanding_atr.v``
     - gate-level netlist with scan chains stitched, logic cells only
   * - ``blanding_atr_physical.v``
     - the same with fill, tap and decap cells
   * - ``blanding_atr_pg.v``
     - the same with fill, tap and decap cells and the supply connections, for LVS against the LEF's supply pins
   * - ``blanding_atr.spef``
     - parasitics of the routed block, extracted with the kit's RC rules
   * - ``blanding_atr_func.sdc``, ``blanding_atr_shift.sdc``
     - constraints of each mode for the chip
   * - ``clock_regions.txt``
     - trunk latency and skew of each clock region at each corner

Each timing model is written in an OpenROAD session of its own from the sign-off constraints of its mode, because
with several corners loaded the fast model took the slow corner's clock-to-output. The port drivers are left out
when the models are written, since ``write_timing_model`` would count a driver into every arc and the chip brings
its own. The models include the clock gates as the block's trees see them and the port budgets' setup, hold and
clock-to-output arcs. Mode ``func`` holds ``scan_en``, ``test_mode`` and ``scan_in`` by case analysis, so the
functional models have no arcs on the scan ports, and scan timing at the chip uses the shift model. The macros
have typical views only, so every figure of a path through them is an estimate at SS and FF.

In mode ``shift`` only ``test_mode`` is held. ``scan_en`` is timed against its 5.0 ns budget at every scan flop's
``SE`` pin and every clock gate's test enable, so the shift model has setup and hold arcs for it, for every scan
port, and for the functional inputs at the shift period.

The kit's extraction rules hold a single RC corner, which sign-off extracts for each of SS, TT and FF. One SPEF
therefore serves all three corners.

The SDC files are written by OpenSTA from the sign-off constraints of each mode as read at SS. They keep the
clocks, uncertainties, case analysis, drivers, loads, derates, port budgets and the bounds on the reset pins. The
exceptions whose ends all lie inside the block (FIFO pointers, the register ring's handshake and its fields) are
left out, since the block's own sign-off covers them. Each port budget counts from the register named by its
``-reference_pin``, the one whose clock arrival is nearest the clock's mean at SS.
