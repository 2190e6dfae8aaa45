# Cloquet-MQE input hold against the reference register of both levels
#
# The constraints give each input port its delay from the register nearest the mean clock
# arrival (at_mean_arrival). The top's own session counts only its own registers, since each
# slice is a block there; flat timing counts every register of both levels, and the slices'
# registers sit earlier on the tree. On the final layouts of commit 9178b4b flat timing took
# its reference 11.9 ps earlier at FF than the top's own sign-off, and ack_ready to
# u_tracker.ack_taken, repaired to the margin in the top's view, read hold -0.0 ps flat.
#
# ::mqe::shift_input_holds estimates the flat mean of each clock from the top's own
# registers and, for each slice, its clock pin's arrival plus the slice's own register mean
# from its pin (slice_outputs.tcl writes it). Where that mean comes earlier than the top's,
# every input's minimum delay on that clock moves earlier by the difference, so that hold
# repair holds the input paths against the flat reference. Global routing moves them by a
# further margin, and the ECO stage, on the extracted wires, by the difference alone.
# ::mqe::restore_input_holds sets the delays back before the stage writes its constraints,
# and fails if any input delay then differs from the one read.

source [file join [file dirname [info script]] .. common setup.tcl]

# Measure clock arrivals as sign-off does
source /opt/signoff/sdc.tcl

namespace eval ::mqe {
    variable input_holds {}
}

# Each set_input_delay line of the session's constraints
proc ::mqe::input_delay_lines {} {
    set file [file join $::env(RESULTS_DIR) port_reference.sdc]
    write_sdc -no_timestamp $file
    set stream [open $file]
    set lines [lsearch -all -inline -glob [split [read $stream] \n] {set_input_delay *}]
    close $stream
    file delete $file
    return $lines
}

# {clock {mean_ps count}} of each slice's registers from its clock pin, at the fast corner
proc ::mqe::slice_means {} {
    set means [dict create]
    set stream [open $::env(MQE_SLICE_MEANS)]
    foreach line [split [string trim [read $stream]] \n] {
        if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is integer [lindex $line 2]]} {
            error "unparsed line in $::env(MQE_SLICE_MEANS): $line"
        }
        dict set means [lindex $line 0] [lrange $line 1 2]
    }
    close $stream
    if {![dict size $means]} {
        error "no slice clock mean in $::env(MQE_SLICE_MEANS)"
    }
    return $means
}

# The earlier flat reference, in ps, of each clock that reaches the slices
proc ::mqe::flat_reference_shifts {corner} {
    set shifts [dict create]
    dict for {clock slice} [::mqe::slice_means] {
        lassign $slice slice_mean slice_count
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict exists $means $corner]} {
            error "no register arrival of $clock at $corner"
        }
        set top_count [dict size $pins]
        set top_mean [sta::time_sta_ui [dict get $means $corner]]
        set sum [expr {$top_count * $top_mean}]
        set count $top_count
        foreach inst [::mqe::instances_of $::mqe::slice_master] {
            set pin [get_pins [$inst getName]/$clock]
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $arrival $clock $corner]} {
                error "no $clock arrival at [$inst getName] at $corner"
            }
            set pin_ps [sta::time_sta_ui [dict get $arrival $clock $corner]]
            set sum [expr {$sum + $slice_count * ($pin_ps + $slice_mean)}]
            incr count $slice_count
        }
        set flat_mean [expr {$sum / $count}]
        ::mqe::log [format "%s at %s: top register mean %.1f ps (%d), both levels %.1f ps (%d)" \
                        $clock $corner $top_mean $top_count $flat_mean $count]
        if {$flat_mean < $top_mean} {
            dict set shifts $clock [expr {$top_mean - $flat_mean}]
        }
    }
    return $shifts
}

# Set one written input delay to a value. With -add_delay the timer would keep the earlier
# of the old and the new minimum, so the delay is set without it.
proc ::mqe::replace_delay {value clock rest} {
    eval [list set_input_delay $value -clock [get_clocks $clock]] [regsub { -add_delay} $rest {}]
}

proc ::mqe::is_min_delay {line} {
    return [expr {[regexp { -min( |$)} $line] && ![regexp { -max( |$)} $line]}]
}

# Move the minimum input delays earlier by the flat reference's lead and margin (ps). With
# estimate, the wires are estimated as placed first: before global routing the session has
# none. Returns the number of delays moved.
proc ::mqe::shift_input_holds {estimate margin} {
    variable input_holds
    set input_holds [::mqe::input_delay_lines]
    if {$estimate} {
        estimate_parasitics -placement
    }
    set shifts [::mqe::flat_reference_shifts fast]
    dict for {clock shift} $shifts {
        dict set shifts $clock [expr {$shift + $margin}]
    }
    set moved 0
    foreach line $input_holds {
        if {![::mqe::is_min_delay $line]} continue
        if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)$} $line -> value clock rest]} {
            error "unparsed input delay: $line"
        }
        if {![dict exists $shifts $clock]} continue
        ::mqe::replace_delay [expr {$value - [dict get $shifts $clock]}] $clock $rest
        incr moved
    }
    set now [::mqe::input_delay_lines]
    set changed [llength [lmap line $now {expr {$line in $input_holds ? [continue] : $line}}]]
    if {$changed != $moved} {
        error "$moved minimum input delays were to move and $changed did"
    }
    dict for {clock shift} $shifts {
        ::mqe::log [format "%s inputs held %.1f ps earlier for hold repair" $clock $shift]
    }
    ::mqe::log "$moved minimum input delays moved"
    return $moved
}

proc ::mqe::restore_input_holds {} {
    variable input_holds
    if {![llength $input_holds]} {
        error "no input delays were kept to restore"
    }
    foreach line $input_holds {
        if {![::mqe::is_min_delay $line]} continue
        regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)$} $line -> value clock rest
        ::mqe::replace_delay $value $clock $rest
    }
    set now [::mqe::input_delay_lines]
    set lost [lmap line $input_holds {expr {$line in $now ? [continue] : $line}}]
    set gained [lmap line $now {expr {$line in $input_holds ? [continue] : $line}}]
    if {[llength $lost] || [llength $gained]} {
        error "input delays differ from the constraints read after restoring them:\n  read: [join [lrange $lost 0 3] "\n  read: "]\n  now:  [join [lrange $gained 0 3] "\n  now:  "]"
    }
    ::mqe::log "[llength $input_holds] input delays as read"
}
