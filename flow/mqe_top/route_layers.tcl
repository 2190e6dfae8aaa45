# Cloquet-MQE top level routing layers

source $::env(FASTROUTE_TCL)

# Derate the layers by 15%
# The rep buses of u_slice0 and u_slice1 leave through the west end of the channel above
# the south row, and u_slice3's turns into the channel beside it under its entry bus. At
# the platform's 25% those corridors lacked one to three horizontal tracks a tile, while
# the top as a whole uses 15% of its tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
