# Cloquet-MQE top level global route setup

source [file join [file dirname [info script]] feet.tcl]
source [file join [file dirname [info script]] route_layers.tcl]

# Part channel feet again
# Timing repair after the clock tree may have joined two feet on one net.
if {[llength [::mqe::split_feet "global route"]]} {
    detailed_placement
    check_placement -verbose
}

# Leave overflow to the detailed router
# On the tree of commit 7010859, global routing kept 40 tracks of overflow in 23 tiles at
# the west end of the channel above the south row, one to three tracks a tile, where the
# 367 west-edge pins of the rep0 and rep1 buses enter between their port registers.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
