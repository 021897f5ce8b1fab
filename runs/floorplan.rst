============================================
FIFO register files moved to the lane corner
============================================

The first floorplan put each lane's two face-to-face pairs of FIFO register files in the north row above the
compare channels, as the plan sketches. A trial global route of the placed design (no clock tree) overflowed::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              786071        343116           43.65%             4 /  1 / 723
   M4              808116        343696           42.53%             6 /  0 / 3320
   M6              734167        214922           29.27%             5 /  0 / 1625
   Total          5009230       1680440           33.55%            18 / 12 / 5816

The congestion map showed the overflow on M4 and M6 around the inner pair, which sat inside the entry-table
cluster. The register files' pins are on their west and east faces on M4, so the read data of 128 bits per pair
had to turn south through the densest logic of the lane, across the tag fan-out.

We moved both pairs of each lane to the lane's outer north corner, beside the tap pins, and kept the 10 um pin
channel between the faces with a soft keep-out over it and its mouth. The read data now leaves the corner into
the decoder region, which is less crowded. The same trial route at ENTRIES = 12::

   M4              768582        295667           38.47%             2 /  0 /  5
   M6              711554        211975           29.79%             3 /  0 /  4
   Total          4799595       1436494           29.93%             8 /  3 / 15

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Global-route overflow
     - Wire length (um)
   * - Pairs above the compare channels
     - 5,816
     - 1,153,222
   * - Pairs in the lane corners
     - 15
     - 953,591

The 15 remaining overflows are single edges spread over the die. The clock tree and repair buffers are still to
come, so the routed overflow is judged again at the global route of the full flow.
