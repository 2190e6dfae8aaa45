# Cloquet-MQE top level: the references of the slice port budgets
#
# Sourced by the ECO's budget step (eco.tcl) and by its trials. ::mqe::budget_means holds,
# for each corner (slow, fast), the slice's register means from its clock pin as
# ::mqe::slice_means returns them (port_reference.tcl).

# Mean register arrival of a slice instance for a clock at a corner, in ps
proc ::mqe::slice_reference {slice clock corner} {
    upvar #0 ::mqe::budget_means means
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $slice/$clock] vertices] 0] rise]
    if {![dict exists $arrival $clock $corner] || ![dict exists $means($corner) $clock]} {
        error "no $clock arrival at $slice at $corner"
    }
    return [expr {[sta::time_sta_ui [dict get $arrival $clock $corner]] + [lindex [dict get $means($corner) $clock] 0]}]
}

# Arrival of a path at one of its pins, in ps
proc ::mqe::point_arrival {path pin_name} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [get_property $point arrival]
        }
    }
    error "the path does not cross $pin_name"
}
