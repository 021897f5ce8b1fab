=====================================
First synthesis and the ENTRIES value
=====================================

The first synthesis of the full RTL ran in OpenROAD-flow-scripts with the project's settings (hierarchical,
no ABC, LVT, RVT and SLVT, clock gates kept). We then synthesized the same RTL with ENTRIES at 12 to see what an
entry costs.

.. list-table::
   :header-rows: 1

   * - RTL and ENTRIES
     - Standard cells
     - Cell area (um2)
     - Registers on core_clk
   * - first RTL, 16 (flow synthesis report)
     - 62,360
     - 8,044.9
     - 9,271
   * - first RTL, 12 (synthesis statistics only)
     - 55,470
     - not taken
     - not taken
   * - committed RTL, 12 (flow synthesis report)
     - 55,700
     - 7,296.7
     - 8,747

Report lines at ENTRIES = 16, from the synthesis report of the flow::

   Standard cells                62360
   Cell area                    8044.9 um2
   Macros                           20
   Macro area                  14730.0 um2
   Registers on core_clk          9271  (6 with asynchronous reset)

An entry costs about 1,720 cells over both lanes, mostly its two 58-bit tag comparators, its 123 flops with load
enables and its share of the hit encoder. The requirements estimate about 50,000 cells and allow ENTRIES from 12
to 24, so 12 is the value nearest the estimate. At 12 the design is still about 11% over it, because a lane came
out near 24,600 generic cells against the plan's 16,000. We did not add or remove logic to reach a size.

The committed RTL splits the header decode over two stages, which added a few hundred cells.
