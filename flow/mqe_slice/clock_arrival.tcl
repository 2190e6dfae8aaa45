# Cloquet-MQE slice clock arrivals

# Measure clock arrivals as sign-off does
# An arrival is the mean of the early and late ones at the slow corner, in ps.
source /opt/signoff/sdc.tcl
proc ::mqe::latency {pin} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {1e12 * [dict get $found core_clk slow]}]
}

proc ::mqe::flop_mean {} {
    set times [dict values [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]]
    set total 0.0
    foreach corners $times {
        set total [expr {$total + [dict get $corners slow]}]
    }
    return [expr {1e12 * $total / [llength $times]}]
}
