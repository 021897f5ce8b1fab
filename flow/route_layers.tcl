# Clock nets on M4 to M7, the layers that the tree's wire estimate stands for
set_routing_layers -clock M4-M7

# With the platform's 25% derate on every layer, 36 gcells stayed over capacity,
# on M4 and M6 beside the state register files in the compare channels, while
# M6 and M7 carried under 30% of their tracks. The upper layers give up less.
# At 10% on M4 to M7 the route after the stage's design repair left 8 gcells
# one horizontal track over, above the compare channels' write-data bands
# (the release run of 6c781e9, GRT-0116, GRT-0704 asking for 4%), with M4 to
# M7 at 32%, 15%, 24% and 7% of their tracks.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.05
