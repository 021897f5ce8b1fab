=======================
Clean sign-off runs
=======================

Two runs of ``make signoff`` from a fresh clone, each with ``build/`` linked to an empty folder under
``/var/cache`` and the flow's 8 threads. The first checks that the committed files rebuild the design of
c75aaec. The second builds the design of the README.

Rebuilding c75aaec (clone of 1b630b7)
=====================================

1b630b7 differs from c75aaec only in documents, records and the lock's new outline goal. Every database that
the run wrote up to the routed design is byte for byte the one of c75aaec (``1_synth.odb``, ``3_place.odb``,
``4_cts.odb`` and ``5_4_route_base.odb`` have the same MD5 sums), and the extraction of the routed design reads
the same figures (setup +18.4 ps and hold +10.4 ps at SS, hold +1.6 ps at FF). The flow is therefore repeatable at
8 threads, and no stage reads anything uncommitted. The run was stopped at the timing ECO so that the second run
could use the memory for its detailed route; no sign-off of this run was made.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
   * - synthesis
     - 2
   * - floorplan
     - 1
   * - global placement
     - 5
   * - placement
     - 2
   * - clock tree
     - 15
   * - global route
     - 11
   * - detailed route (0 markers, 1 h 07 min in the router)
     - 71

Design of the README (clone of e959d7c)
=======================================

e959d7c adds the changes of the run record Flow and sign-off correlation: the request fields per lane, the fixed
outline, the constraints read again on the routed tree in the ECO, a hold margin of 8 ps and halfway buffers on
long nets.

The stages to the routed design took 175 minutes (synthesis 2, floorplan 1, global placement 5, placement 1,
clock tree 10, global route 10, detailed route 144). Placement read the same +207.1 ps as the trial placement of
the run record Flow and sign-off correlation, so this part of the flow is repeatable too. Detailed route reached
0 markers, but took 2 h 24 min: 1,749 markers after the fourth pass where c75aaec had 427, and the last 5 took
over 30 passes. Its cause was not looked into.

.. list-table::
   :header-rows: 1

   * - Figure (the flow's extraction)
     - c75aaec
     - e959d7c
   * - Setup WNS at SS, routed, before the ECO
     - +18.4 ps
     - +39.3 ps
   * - Hold WNS at SS, routed, before the ECO
     - +10.4 ps
     - +2.6 ps
   * - Hold WNS at FF, routed, before the ECO
     - +1.6 ps
     - -5.3 ps
   * - ECO: hold endpoints repaired, long nets buffered
     - 7, none
     - 53, 1 (90.6 um in lane B's pattern store)
   * - ECO's own reading after its repairs, hold at FF
     - +5.1 ps
     - +8.0 ps
   * - After the ECO, routed again (0 markers) and extracted: setup at SS
     - +25.1 ps
     - +44.9 ps
   * - the same, hold at SS and FF
     - +11.3 ps, +3.0 ps
     - +15.7 ps, +7.0 ps

The flow now counts the port budgets from the reference pins chosen on the routed tree, as sign-off does, and on
c75aaec that read tap B's inputs 1.9 ps worse than the stale pins. Which endpoints set the -5.3 ps here was not
looked at. The changed nets lost 1.0 ps of hold at FF from the ECO's estimate to their extraction, inside the 2.1 ps that the
margin allows. The final stage and the sign-off of this run had not finished when this record was written, so
these figures are the flow's, not sign-off's.
