# -----------------------------------------------------------------------------
# route_reserve.tcl  Global route reserves by layer, before routing
# -----------------------------------------------------------------------------

# The banks block M1 to M4, so every wire across a bank column runs on M6,
# between the supply straps. With the platform's 25 % reserve, gcell edges
# at the column sides ended one track over (6 of 8 tracks, 7 used), as did
# M3 in the channels (20 of 27, 21 used), with the tracks themselves free.
# At 0.20 on M3, six channel edges next to bank pins were still one over.
# M3 and M6 keep a smaller reserve, set here so that placement, which
# reads the same reserves, is not changed by it.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10

# Clock nets keep to the layers of the tree's estimate
set_routing_layers -clock $::env(MCI_CLOCK_LAYERS)
