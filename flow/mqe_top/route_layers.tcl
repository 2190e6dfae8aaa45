# Cloquet-MQE top level routing layers

source $::env(FASTROUTE_TCL)

# Derate the layers by 15%
# The rep buses of u_slice0 and u_slice1 leave through the west end of the channel above
# the south row, and u_slice3's turns into the channel beside it under its entry bus. At
# the platform's 25% those corridors lacked one to three horizontal tracks a tile, while
# the top as a whole uses 15% of its tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# Derate the horizontal layers by 6%
# The 367 west-edge pins of the rep0 and rep1 buses enter that channel between their port
# registers, where the M2-to-M5 supply stacks leave 13 to 20 derated tracks a tile. On the
# tree of commit 7010859 global routing kept 40 tracks of overflow in 23 tiles there, one
# to three a tile, and advised 6% (GRT-0704). A region adjustment over that end of the
# channel raised the overflow to 3,768.
foreach layer {M2 M4 M6} {
    set_global_routing_layer_adjustment $layer 0.06
}
