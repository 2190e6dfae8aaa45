# Cloquet-MQE slice port groups
#
# ::mqe::slice_port_groups reads the slice's constraints (file) for a mode (func or shift)
# and returns a dict from {direction clock ports} to {max ps min ps}, where ports holds the
# options of get_ports and the port patterns last. The constraints run in an interpreter of
# their own, in which each delay command only records its clock, side, value and ports. The
# periods are those of the session's clocks, which the slice's constraints share. Sourced
# files are skipped, since mqe_common.sdc holds no port group. The budgets are read as
# sign-off reads them, without the flow's margins (MQE_SCAN_FREE unset while they are read).
# The flat timing check (scripts/flat_timing.tcl) and the top's ECO (flow/mqe_top/eco.tcl)
# read the budgets here.

namespace eval ::mqe {
    variable port_delays {}
}

proc ::mqe::ignore_command {args} {}

proc ::mqe::same_name {name} {
    return $name
}

proc ::mqe::record_delay {direction args} {
    lappend ::mqe::port_delays [list $direction {*}$args]
}

proc ::mqe::slice_port_groups {file mode} {
    set stream [open $file]
    set constraints [read $stream]
    close $stream
    set ::mqe::port_delays {}
    set reader [interp create]
    foreach command {create_clock set_clock_latency set_load all_outputs source} {
        $reader alias $command ::mqe::ignore_command
    }
    $reader alias get_ports list
    $reader alias get_clocks ::mqe::same_name
    $reader alias at_mean_arrival list -clock
    $reader alias set_input_delay ::mqe::record_delay in
    $reader alias set_output_delay ::mqe::record_delay out
    $reader eval [list set core_period [get_property [get_clocks core_clk] period]]
    $reader eval [list set ring_period [get_property [get_clocks ring_clk] period]]
    $reader eval [list set scan_mode [expr {$mode eq "shift"}]]
    set scan_free [info exists ::env(MQE_SCAN_FREE)]
    if {$scan_free} {
        set scan_free_value $::env(MQE_SCAN_FREE)
        unset ::env(MQE_SCAN_FREE)
    }
    set failed [catch {$reader eval $constraints} message]
    if {$scan_free} {
        set ::env(MQE_SCAN_FREE) $scan_free_value
    }
    interp delete $reader
    if {$failed} {
        error "cannot read the port groups of the slice constraints: $message"
    }

    set groups [dict create]
    foreach delay $::mqe::port_delays {
        set direction [lindex $delay 0]
        set clock ""
        set side ""
        set arguments [lrange $delay 1 end-1]
        while {[llength $arguments]} {
            set arguments [lassign $arguments option]
            switch -- $option {
                -clock {
                    set arguments [lassign $arguments clock]
                }
                -max - -min {
                    set side [string range $option 1 end]
                    set arguments [lassign $arguments value]
                }
                default {
                    error "the slice constraints give a port delay the option $option, which is not read here"
                }
            }
        }
        if {$clock eq "" || $side eq ""} {
            error "a port delay in the slice constraints has no clock or no side: $delay"
        }
        dict set groups [list $direction $clock [lindex $delay end]] $side $value
    }
    if {![dict size $groups]} {
        error "no port group in the slice constraints $file"
    }
    return $groups
}
