=====================================
Shallow lane subtrees and wide trunk
=====================================

The first tree missed both ``core_clk`` targets, and its lane subtrees set both misses (run record First clock
tree on the planned trunk). Each lane subtree had five buffer levels of about 27 ps below its gate, and the arms of
the trunk carried a buffer each. These runs started from the placement of commit ``3e492a5``, whose flow SDC times
each scan port against the clock of its chain and the scan controls from the core clock's mean arrival. They ran
the clock-tree hooks alone, without timing repair, so the figures below are the tree's own, with placement
parasitics at the slow corner. Min is the earliest arrival with the 0.95 early derate and Max the latest with the
1.05 late derate, as the flow's region report gives them.

.. list-table::
   :header-rows: 1

   * - Tree
     - Lane depth below the gate
     - core_clk min (ps)
     - core_clk max (ps)
   * - Tree builder's defaults (clusters of about 13 on BUFx12)
     - 5 to 6 levels
     - 275.9
     - 372.9
   * - Clusters of up to 30 sinks within 60 um, BUFx16f and BUFx24 allowed
     - 4 to 5 levels
     - 247.4
     - 366.3
   * - Tree builder's leaves kept, one driver and 15 branch buffers above them
     - 3 levels
     - 233.5
     - 321.3
   * - As above, gates straight on the trunk without arm buffers, spine BUFx24
     - 3 levels
     - 215.3
     - 310.3

The last row went into the flow (commit ``3e492a5``): the gates are swapped to the SLVT flavor of ``ICGx2``, a
BUFx24 driver beside each lane gate feeds 15 BUFx16f branch buffers on a grid of five columns and three rows,
each at the centre of an equal share of the tree builder's leaf buffers (about 148 a lane, of up to 30 sinks each),
and the builder's levels in between are removed. Each branch is then padded with BUFx2 delay buffers to the
slowest branch of its lane, and the smaller regions to the lanes.

The full run through timing repair and global route then gave, with the own check ``make check_clock_targets``
(late arrival at each sink with the 5% derate, slow corner, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - First tree
     - Shallow lane subtrees
   * - core_clk latest sink
     - at most 350 ps
     - 407.4 ps
     - 358.1 ps
   * - core_clk spread
     - at most 80 ps
     - 88.2 ps
     - 86.4 ps
   * - Hold buffers after the tree
     -
     - 5,802
     - 5,778
   * - Global-route overflow
     -
     - 0
     - 0

The hold buffers did not drop as hoped: with the scan ports timed right, what remains is mostly the shift paths
between neighbouring scan flops on different branches and the SRAM inputs. The branch delays showed why the targets
were still missed. Within a branch the sinks lie within 5 to 20 ps, but from the lane driver to the branches at the
far corners the wire alone took 90 to 120 ps at global route, against about 40 ps in the placement estimate. The
driver net is a star of about 340 um on M4 and M5, and the padding made at the tree with placement parasitics no
longer matched. Lane B, padded with 29 delay buffers against lane A's 21, came out 20 ps later on average.

Two causes, two fixes, both in the ``clock_eco`` stage that runs on the routed database. The trunk net and the two
lane driver nets get a rule of twice the width and spacing on M4 to M7, which halves their resistance. The branches
and the smaller regions are then balanced on extracted parasitics to the lowest target that each can reach by
removing the delay buffers ahead of it, and hold is repaired on the moved edges. Tried on the global-route database
with global-route estimates, the wide nets alone took 46 to 53 ps off the far branches, and after balancing the
check gave 315.8 ps for the latest sink and 55.7 ps of spread.

Clock and timing ECO stages
===========================

The ECO stages after detailed route were written as a clock ECO of two rounds (wide trunk, then balance on
extracted parasitics), each with a detailed route of its own, and a timing ECO. Two faults of the tool version
found while writing them, on the flow's small ``gcd`` example of the ASAP7 platform, shaped them:

- ``extract_parasitics`` rewrites the wires of the loaded design. A ``detailed_route`` after it, in the same
  session or on a database written after it, reported thousands of markers in its first pass and stopped with
  DRT-0206 (broken connectivity), even with nothing changed. A route of the same database without extraction
  was clean. Extraction therefore runs in a session of its own (``flow/extract.tcl``) that writes only the
  parasitics, and the ECO reads them.
- ``repair_timing`` on a routed database with read parasitics stopped with RSZ-0074 (no tree from the global
  routes) unless ``estimate_parasitics -global_routing`` had run first, and crashed in the global router without
  ``global_route -start_incremental``. The timing ECO sets both up before it reads the parasitics. A resizer
  move can also change a net's pins without resizing a cell (pin swaps, removed buffers), so the ECO reroutes every
  net whose pins changed, not only the nets of changed cells.

The clock ECO's first round on the full design was still in detailed route after 2 h 50 min, and each further
round would cost a detailed route of its own. It was dropped: the wide rule on the trunk and the two lane driver
nets is now set at the end of the tree stage, so that the main global and detailed route carry it, and the nets
named like instances are no longer made (``flow/clock_repair.tcl``). The subtrees stay balanced at the tree, on
placement estimates. One timing ECO follows the route, on the parasitics extracted from the routed database.
