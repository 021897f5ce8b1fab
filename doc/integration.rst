==============================
Blanding-ATR integration notes
==============================

The analyzer chip carries two Blanding-ATR instances, each tapping both directions of one PCIe 5.0 x8 link. Both
sit on the chip's register ring and drive the capture buffer's trigger inputs. The layout tables below are written by
``make integration_figures`` from the reports of one build, and each table's title names the run it comes from.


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


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 1.0 ns
     - chip PLL through the clock spine, pin near the middle of the north edge
   * - ``rxa_clk``, ``rxb_clk``
     - 1.0 ns
     - each direction's PCS, with spread-spectrum downspread only
   * - ``ring_clk``
     - 10 ns
     - register ring

The four clocks are asynchronous to each other. An rx clock must not run faster than ``core_clk``, because the
block takes one beat per rx cycle and reads one per core cycle, and its FIFO would otherwise overflow and drop
TLPs.

Each clock has its own tree inside the block, starting at its pin. The tables give the latency from the pin to the
clock pins of the block's flops and macros at each corner. It is the late arrival of the rising edge with the
functional constraints' derates, on parasitics extracted at that corner, with the pin driven as in the port
budgets. The trunk rows list the clock inputs of the regional gates and of the taps that feed the ungated flops,
so they count no sinks. Gate in and Gate out are the latencies at a regional gate's clock input and output. The
block holds ``core_clk`` within 350 ps and 80 ps of skew over all its sinks at every corner (specification, section
Clocking).

.. include:: integration_clocks.rst

The port budgets count from each clock's mean register arrival in the last table, not from the pin. The chip's tree
must therefore deliver each clock to the pin earlier than to the chip's registers at the other end of the port paths,
by that mean arrival. Any difference is taken from the port budget, one for one. For example, if the capture
buffer's registers see ``core_clk`` 50 ps before the block's registers do on average, the trigger outputs leave
the chip 400 ps instead of 450 ps.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Pin
     - Synchronized into
     - Bound from the pin inside the block
   * - ``core_rst_n``
     - ``core_clk``, ``rxa_clk``, ``rxb_clk``, ``ring_clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - own rx clock, ``core_clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
   * - ``ring_rst_n``
     - ``ring_clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``

Each reset is active low and may be asserted and released at any time. In each domain it acts on, it passes
through a reset synchronizer of two flops with asynchronous clear followed by two plain flops, so the chip needs no
synchronizer of its own for the block. The bound is a maximum delay without a hold check, from the pin to the
synchronizers in ``func`` and to the reset logic in ``shift``, where the synchronizers are bypassed. A low pulse
of any length resets every domain that the pin acts on. When a synchronized copy takes effect is given in the
interface description, section Clocks and modes, and what each reset clears in the specification, section Resets.

The block needs no order between its resets, but the register ring needs a wait after them. An instance whose
``ring_rst_n`` is low forwards nothing, so the second instance cannot be reached while the first one's ring reset
is asserted. A request whose last byte arrives while the ring copy of ``core_rst_n`` is asserted is answered with
status 0x02 and not performed. At power-up the chip therefore does the following:

#. Hold every reset pin of both instances low while each clock runs for at least four of its cycles.
#. Release the reset pins in any order.
#. Send the first ring packet no earlier than six ``ring_clk`` cycles after the last ``core_rst_n`` or
   ``ring_rst_n`` of the two instances has risen. The copies release at the fifth edge in simulation and can take
   one edge more in silicon.

The taps need no wait. Each lane drops tap beats until the copies of its rx reset and of ``core_rst_n`` in its rx
domain have released, and then takes the tap from its next ``start`` beat. A reset asserted later, in mid-traffic,
acts as the interface description gives in section Resets.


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

Each budget counts from the mean register arrival of the port's clock (see Clocks), and each has a hold bound of
0 ps from the same point. Ports are timed with a ``BUFx2_ASAP7_75t_R`` driver and clocks with a
``BUFx4_ASAP7_75t_R``, and each output drives 10 fF.


Scan
====

Scan is full, with chains of at most 450 flops, each within one clock domain. ``scan_in`` and ``scan_out`` are
``SCAN_CHAINS`` bits wide, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Scan insertion stitches 25
chains: 20 on ``core_clk``, two each on ``rxa_clk`` and ``rxb_clk``, and one on ``ring_clk``. The lengths below
are those of the clean build of commit 2359248. Insertion divides each clock's flops evenly among its
chains, so any change in a clock's flop count can move flops between them, and the table is written from the
released build.

.. Table written by scripts/scan_chains.py --table from the build's scan_chains.txt

=====  ============  =====  ===============  ================
Chain  Clock         Flops  Scan input       Scan output
=====  ============  =====  ===============  ================
0      ``core_clk``  438    ``scan_in[0]``   ``scan_out[0]``
1      ``core_clk``  439    ``scan_in[1]``   ``scan_out[1]``
2      ``core_clk``  439    ``scan_in[2]``   ``scan_out[2]``
3      ``core_clk``  439    ``scan_in[3]``   ``scan_out[3]``
4      ``core_clk``  438    ``scan_in[4]``   ``scan_out[4]``
5      ``core_clk``  439    ``scan_in[5]``   ``scan_out[5]``
6      ``core_clk``  439    ``scan_in[6]``   ``scan_out[6]``
7      ``core_clk``  439    ``scan_in[7]``   ``scan_out[7]``
8      ``core_clk``  438    ``scan_in[8]``   ``scan_out[8]``
9      ``core_clk``  439    ``scan_in[9]``   ``scan_out[9]``
10     ``core_clk``  439    ``scan_in[10]``  ``scan_out[10]``
11     ``core_clk``  439    ``scan_in[11]``  ``scan_out[11]``
12     ``core_clk``  438    ``scan_in[12]``  ``scan_out[12]``
13     ``core_clk``  439    ``scan_in[13]``  ``scan_out[13]``
14     ``core_clk``  439    ``scan_in[14]``  ``scan_out[14]``
15     ``core_clk``  439    ``scan_in[15]``  ``scan_out[15]``
16     ``core_clk``  438    ``scan_in[16]``  ``scan_out[16]``
17     ``core_clk``  439    ``scan_in[17]``  ``scan_out[17]``
18     ``core_clk``  439    ``scan_in[18]``  ``scan_out[18]``
19     ``core_clk``  439    ``scan_in[19]``  ``scan_out[19]``
20     ``rxa_clk``   228    ``scan_in[20]``  ``scan_out[20]``
21     ``rxa_clk``   229    ``scan_in[21]``  ``scan_out[21]``
22     ``rxb_clk``   228    ``scan_in[22]``  ``scan_out[22]``
23     ``rxb_clk``   229    ``scan_in[23]``  ``scan_out[23]``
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


Outline, pins and obstructions
==============================

The outline and pins below are read from the hand-off LEF, and the generator stops if they differ from the pin map
against which the floorplan check holds every build. Signal pins sit on the outline, on M5 at the north and south
edges and on M4 at the west and east edges. Each tap's bus lies above its lane's FIFO register files, ``core_clk``
and ``core_rst_n`` near the middle of the north edge, the trigger at the middle of the south edge, the scan ports
along the rest of it, and the ring at mid-height of the west (in) and east (out) edges. A run of pins is listed
from west to east or from south to north, so ``tapb_data[255:128]`` begins with bit 255 at its west end. The LEF
gives the position of every pin.

.. include:: integration_pins.rst

The abstract obstructs M1 to M7 over the whole outline, so the chip must route nothing over the block on those
layers. On M8 it obstructs only the block's supply straps, and on M9 it has the supply pins and no obstruction.
The LEF thus leaves M8 between the straps, M9 between the pins and the layer above M9 open to the chip. The block
itself routes signals on M1 to M7 only, and its parasitics and sign-off contain no wire above M7 other than its own
supply mesh. A chip net routed over the block on M8 or M9 therefore couples to the block's M7 wires without the
block's timing knowing it, and it must be covered by the chip's own extraction of both.

The abstract has no halo, and the flow defines no keep-out around the block. The block's cells stay inside the
core (see the outline table), and only wires reach between core and outline. The chip may therefore abut the
outline, as long as it reaches each pin from outside on the pin's own layer and keeps the tracks in front of each run
of pins free for that.


Power
=====

The block has one supply domain and takes ``VDD`` and ``VSS`` only at its M9 pins, straps that run north to south
over the core. Inside the block the grid continues down through M8, M7, M6 and M5 straps to the M2 and M1
rails, and the macros have M5 straps over their M4 supply pins.

.. include:: integration_power.rst

The chip's grid must connect to every M9 strap of both nets, either with M9 straps of its own on the same positions,
reaching into the outline far enough to overlap the pins, or from the layer above through V9 vias. The IR analysis
feeds each net at the ideal supply over all its straps, so a strap left open raises the block's drop above the
table's figure. The M8 straps are obstructions in the abstract and are no connection point. The lower strap of each
M8 pair is ``VSS`` and the upper one ``VDD``, as read from the final database of the clean run of 94c25a8.

The requirements give the block a static IR drop of at most 3% of the supply on each rail, and sign-off measures it
from ideal supplies at the M9 pins. The drop of the chip's grid up to those pins adds to it. The block uses the
worst figure of the table, and the rest of the 3% (Left) is what remains for the chip. A chip that holds every cell
within 3% of its supply may thus drop at most that much between its supply and the block's pins, at the power in
the table. A chip with a larger overall budget must still count the block's worst figure in it. The figures are
estimates, because the analysis takes the macros' power from their typical views, with the 8, 2 and 4 mW per macro
of the specification (section Power) added, and the activity from the testbench's workload run.


Hand-off views
==============

``make handoff`` writes the views of the final database into ``build/handoff`` and reads each of them back. The
folder's ``MANIFEST.tsv`` lists every file with its SHA-256, the commit and the command that wrote it, and the
database it was written from.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - File
     - Content
     - Mode and corner
   * - ``blanding_atr.gds``
     - layout of the routed and filled block
     - 
   * - ``blanding_atr.lef``
     - abstract with the pins on their layers and positions, M1 to M7 obstructed over the whole block, the M8
       supply straps as obstructions, and the M9 supply straps as the ``VDD`` and ``VSS`` pins
     - 
   * - ``blanding_atr_func_ss.lib``, ``_tt``, ``_ff``
     - timing model
     - ``func`` at SS, TT and FF
   * - ``blanding_atr_shift_ss.lib``
     - timing model
     - ``shift`` at SS
   * - ``blanding_atr.v``
     - gate-level netlist with scan chains stitched, logic cells only
     - 
   * - ``blanding_atr_physical.v``
     - the same with fill, tap and decap cells
     - 
   * - ``blanding_atr_pg.v``
     - the same with fill, tap and decap cells and the supply connections, for LVS against the LEF's supply pins
     - 
   * - ``blanding_atr.spef``
     - parasitics of the routed block, extracted with the kit's RC rules
     - one RC corner for SS, TT and FF
   * - ``blanding_atr_func.sdc``, ``blanding_atr_shift.sdc``
     - constraints of each mode for the chip
     - ``func`` and ``shift``, as read at SS
   * - ``clock_regions.txt``
     - latency and skew of each clock region, the source of the latency tables above
     - SS, TT and FF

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
