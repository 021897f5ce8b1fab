=============================
Flow and sign-off correlation
=============================

The timing ECO of c75aaec closed hold at FF at +3.0 ps on its own extraction, and sign-off read +1.9 ps on the
same database. ``make correlate`` measures where such gaps come from. It times the final database of c75aaec in
the ECO's kind of session (both corners loaded, the flow's SDC with scan enable free) three ways, and
``scripts/correlate.py`` compares each endpoint, clock pin and transition with sign-off's run of that database
(the recorded run of 99a699d). Excerpts: ``correlation_c75aaec.txt`` and ``worst_paths_c75aaec.txt``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Variant
     - Session
     - Result
   * - stage
     - the ECO's parasitics and the stage SDC (``5_route.sdc``)
     - hold per endpoint within 5.6 ps at SS and 5.9 ps at FF; hold WNS at FF +3.1 ps against +1.9 ps
   * - routed
     - the same parasitics, the constraints read again on the routed tree
     - hold per endpoint within 0.4 ps at SS and 1.5 ps at FF; hold WNS at FF +2.7 ps
   * - signoff
     - sign-off's parasitics, constraints as in routed
     - the same figures as routed to the tenth of a picosecond

Causes
======

The parasitics are not the gap. The flow's SPEF of the final database and sign-off's differ only in their date
and divider lines, so the via resistances and extraction rules agree.

The constraints are. The port budgets take their reference pin from the register nearest the mean clock
arrival, chosen when the SDC is read. The flow reads it after the tree and then carries the written
``5_route.sdc`` to the end, so on the routed design tap B's inputs counted from
``u_fifo_b/write_gray[3]`` (89.3 ps at FF) while sign-off chose ``u_tap_b/captured_data[46]`` (87.4 ps):

.. code-block:: text

   flow, stage SDC:  tapb_data[0] -> u_tap_b/captured_data[0]/D  hold +3.79 ps  (reference 89.30 ps)
   sign-off, FF:     tapb_data[0] -> u_tap_b/captured_data[0]/D  hold +1.86 ps  (reference 87.40 ps)

The remaining 1.5 ps at FF comes from choosing one reference pin for both corners in one session, where
sign-off chooses one per corner.

Setup agrees to 0.5 ps at 21,596 of the 22,370 endpoints that both time. About 430 differ by more than 50 ps
because the flow's single SDC and sign-off's two modes constrain them differently (scan enable and scan ports
free in the flow, ring paths, shift budgets), and a few hundred by up to 50 ps for the same reason. The worst
transitions are the same pins with the same values (315.0 ps at SS). Sign-off's per-register clock figure sits
halfway between the flow's early and late arrivals (19.3 ps either side on average at SS), so it is the arrival
without the 5% derate.

Fixes
=====

``extract.tcl`` and ``timing_eco.tcl`` read the project SDC again once the parasitics are in. The ECO's hold
margin is now 8 ps: the nets that the ECO changes lost 2.1 ps of hold from their global-route estimate to their
extraction on c75aaec (5.1 to 3.0 ps), and corner mixing is worth up to 1.5 ps, which leaves about 4 ps at
sign-off. The transition target stays at 288 ps, since the flow reads transitions as sign-off does. Three
two-pin nets of 73 to 88 um in the pattern stores, whose drivers (AO21x2, OA211x2) were already the strongest of
their family, stayed at 296 to 315 ps after sizing. The ECO now buffers such nets halfway. Run by hand on the
route stage's database of c75aaec, the new ECO session repaired 79 hold endpoints (7 before), buffered those
three nets and read hold +8.0 ps at FF and setup +24.9 ps at SS on its estimates. The margins per stage are in
the specification, section Clocking.

Worst paths by class
====================

On the same sign-off run, the 20 worst setup endpoints at SS in ``func`` all start at the bridge's shared
``lane_cfg_address[4]`` (+25.1 ps), and so do the first 295, down to +202 ps. The worst one spent 528 ps in eight
placement and repair buffers between the middle of the die and lane B's pattern store. The next classes start at
+202 ps (entry table read data), +213 ps (match state) and +234 ps (tap valid into its clock gate). Hold at FF is
led by tap input ports (+1.9 ps, the reference-pin gap above), then scan input ports (+2.7 ps) and scan shift
between flops (+5.3 ps). Setup in ``shift`` starts at +713 ps on the FIFO crossings' bounded delays.

The configuration class is fixed in the RTL (specification, section RTL freeze): each lane gets its own copy of
the request fields. Placed with ideal clocks, the class's worst path reads +207.1 ps against +152.3 ps on
c75aaec, through three buffers instead of six, and it still leads. What limits it now is the fan-out of the word
select inside one lane's pattern store, about 300 staging and read multiplexers. A next step would be a one-hot
word select registered in the pattern store. The tap and scan port classes get the 8 ps hold margin on the
routed tree. The die stays at the frozen outline, which the floorplan now sets directly.

Not run: the global-route estimate of the clock tree was not correlated again. On the first run of the record
Clock estimates, column drivers and a sizing-only ECO it read core_clk 382.6 ps late against 339.7 ps extracted,
and the balance still measures on the placement estimate.


Release 1.0
===========

``make correlate`` on the final database of the clean run of 851a0f6, against the record run of that database,
gave the same picture (``correlation_851a0f6.txt``). With the constraints read again on the routed tree, as the
ECO reads them, hold agreed with sign-off within 0.5 ps at 32,170 of 32,172 endpoints at FF (at most 4.8 ps) and
within 1.6 ps at every endpoint at SS. The stage SDC alone differed by up to 5.3 ps at FF. Setup agreed within
0.5 ps at about 21,300 endpoints at each corner, and the rest differ because the flow's one SDC and sign-off's two
modes constrain them differently. The ECO's 8 ps hold margin therefore left +7.0 ps at sign-off, as its +8.0 ps
estimate and the flow's extraction after it (+7.0 ps) said.
