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
# Routing and the ECO's clock trims move the top's flops after this repair: on the layouts
# of 685506b, in_data[42] to u_ingest.skid_low, repaired here against a lead of 9.5 ps with
# the flow's 15 ps margin, read -3.1 ps in flat timing at FF. The inputs therefore keep
# 10 ps more here. global_route_post.tcl sets the input delays back before the stage writes
# its constraints.
source [file join [file dirname [info script]] port_reference.tcl]
::mqe::shift_input_holds 1 10.0
