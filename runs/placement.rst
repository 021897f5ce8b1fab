=========================
First full-size placement
=========================

The flow ran from the committed RTL (ENTRIES = 12, 25 scan chains) through detailed placement with
``make place``, 8 threads, in 13.6 minutes including the floorplan checks. The figures are from
``flow/place_report.tcl``: slow corner, functional mode with scan_en and test_mode at 0, scan flops and clock
gates in, 5% derate on cells and nets, 10% on the macros, 30 ps setup uncertainty, placement parasitics and ideal
clocks. The macros have a typical view only, so every figure on a path through them is an estimate.

::

   Die 411.73 x 105.93 um, core 407.65 x 101.52 um
   Cells 55102, cell area 7988.4 um2, macro area 14730.0 um2, utilization 54.9%
   Flavor R: 23971 cells (43.5%)
   Flavor SL: 14644 cells (26.6%)
   Flavor L: 16487 cells (29.9%)
   Worst setup slack 200.9 ps (u_bridge/lane_cfg_address[4]$_DFFE_PP_/QN to
   u_lane_b/u_pattern_store/access_read_data[29]$_DFF_P_/D), total negative slack 0.0 ps

The worst path is a configuration read, not the match pipeline. It leaves the bridge in the centre column, crosses
half the die to lane B's pattern store and selects one word of the 256-bit staging data::

   u_bridge/lane_cfg_address[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)        89.8
   u_lane_b/u_pattern_store/place10240/Y (BUFx2_ASAP7_75t_L)  fanout 14  323.4
   u_lane_b/u_pattern_store/_5021_/Y (AO21x1_ASAP7_75t_R)     slew 271   555.6
   u_lane_b/u_pattern_store/access_read_data[29]$_DFF_P_/D               732.5
   slack (MET)                                                           200.9

Before the header decode was split over two stages, a trial placement of the same floorplan had its worst path
in stage 1 of the decoder, from ``u_fifo_b/beat_data[6]`` through 13 levels to the running block number, at
+60 ps. With ideal clocks the 80 ps skew budget is not in these figures, so the margin after the clock tree is
about 120 ps on the worst path.

The check after global placement passed (no unconstrained endpoint, no unmatched constraint, macros legal,
supplies connected), and so did the floorplan check::

   Floorplan: core 407.6 x 101.5 um, utilization at the floorplan 53.2%, 25 scan chains, the longest 438 flops.
   Floorplan rules hold on .../3_3_place_gp.odb.

``signoff run --early`` on the globally placed database passed lock, placement (taps), constrained, exceptions
and sdc in both modes at every corner (SIGNOFF PARTIAL, as an early run always is).

Not yet run at this point: clock tree, routing, hold at the fast corner, and every sign-off check that needs a
routed database.
