# Cloquet-MQE top level global route setup

source [file join [file dirname [info script]] feet.tcl]
source [file join [file dirname [info script]] route_layers.tcl]

# Part channel feet again
# Timing repair after the clock tree may have joined two feet on one net.
if {[llength [::mqe::split_feet "global route"]]} {
    detailed_placement
    check_placement -verbose
}

# Time the slices' outputs at their earliest
# Repair after global routing then holds the paths behind them to the margin too.
source [file join [file dirname [info script]] earliest.tcl]
::mqe::assign_slice_outputs

# Hold the inputs against the reference register of both levels
# global_route_post.tcl sets the input delays back before the stage writes its constraints.
source [file join [file dirname [info script]] port_reference.tcl]
::mqe::shift_input_holds
