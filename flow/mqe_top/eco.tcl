# Cloquet-MQE top level ECO on the routed database

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

# Time the routed top
::mqe::eco_time

# Repair hold on the extracted wires
# Hold is repaired to 10 ps, which covers the slices' views, since they read hold up to 6 ps
# better than flat timing. A delay cell in front of a slice's pin starts at the pin.
set repairs [::mqe::eco_hold_repairs 10.0]

# Legalize and route the top again
# The top's detailed route takes over an hour on 8 threads, so a top that needs no delay
# cell keeps its routed wires.
if {[llength $repairs]} {
    ::mqe::eco_add_delay_cells $repairs 1
    ::mqe::eco_legalize
    source [file join [file dirname [info script]] route_layers.tcl]
    ::mqe::eco_reroute
}
