# Cloquet-MQE top level global route setup

source [file join [file dirname [info script]] feet.tcl]
source [file join [file dirname [info script]] route_layers.tcl]

# Part channel feet again
# Timing repair after the clock tree may have joined two feet on one net.
if {[llength [::mqe::split_feet "global route"]]} {
    detailed_placement
    check_placement -verbose
}
