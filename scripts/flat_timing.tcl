# Cloquet-MQE flat timing of both levels

source [file join [file dirname [info script]] check_common.tcl]
::check::start flat_timing_$::env(CHECK_MODE)_$::env(CHECK_CORNER)
source [file join [file dirname [info script]] flat_session.tcl]

proc ps {value} {
    return [format %.1f $value]
}

# Report the worst slack of each path group
set rows [list {check kind "capture clock" "slack ps" startpoint endpoint}]
set totals [list {check "worst ps" "TNS ps" "failing endpoints"}]
foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set paths [::check::nonempty [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] "$name path"]
    foreach path $paths {
        set clock [get_property $path endpoint_clock]
        set kind register
        if {[$path is_path_delay]} {
            set kind max_delay
        } elseif {[$path is_gated_clock]} {
            set kind gate
        } elseif {[$path is_output_delay]} {
            set kind port
        }
        lappend rows [list $name $kind [expr {$clock eq "" ? "none" : [get_name $clock]}] [ps [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
    lappend totals [list $name [ps $worst] [ps $total] [sta::endpoint_violation_count $check]]
    dict set worst_slack $name $worst
}
::check::say "worst slack by path group"
::check::table $rows
::check::table $totals

# Find the mean clock arrival at each level's registers
# This is the reference of every port budget in the slice's constraints, taken here from
# the flat tree. The value of a register is midway between its early and late arrival.
set means [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set name [get_full_name $pin]
        set level mqe_top
        foreach slice $slices {
            if {[string first $slice/ $name] == 0} {
                set level $slice
            }
        }
        foreach time [dict values $corners] {
            dict lappend means $clock,$level [sta::time_sta_ui $time]
        }
    }
}
proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Read the slice's budgets from its constraints
set file [open [::check::input CHECK_SLICE_SDC]]
set slice_constraints [read $file]
close $file
foreach {name pattern} {
    source_latency {set_clock_latency -source (-?[0-9.]+)}
    share {set boundary_share (-?[0-9.]+)}
    input_min {set input_min (-?[0-9.]+)}
    output_min {set output_min (-?[0-9.]+)}
} {
    if {![regexp $pattern $slice_constraints -> value]} {
        error "cannot read $name from the slice constraints"
    }
    set $name $value
}
::check::say "slice budgets: source latency $source_latency ps, outside share $share, input min $input_min ps, output min $output_min ps"

# Report the clock at each slice against the slice's source latency
# The pin's arrival is read at the nearest cell behind it.
set rows [list {level "clock pin ps" "minus source ps" "register mean ps" "registers min ps" "registers max ps" registers}]
foreach level [concat mqe_top $slices] {
    if {![dict exists $means core_clk,$level]} {
        error "no core_clk register found in $level"
    }
    set values [dict get $means core_clk,$level]
    if {$level eq "mqe_top"} {
        set pin_ps port
        set offset ""
    } else {
        set pin_ps [ps [tcl::mathfunc::min {*}[lmap pin [clock_port_loads $level] {late_arrival $pin core_clk}]]]
        set offset [ps [expr {$pin_ps - $source_latency}]]
    }
    lappend rows [list $level $pin_ps $offset [ps [mean_of $values]] [ps [tcl::mathfunc::min {*}$values]] \
        [ps [tcl::mathfunc::max {*}$values]] [llength $values]]
}
::check::say "core_clk latency at the slices (late arrival at the pin, register arrivals midway)"
::check::table $rows

# Split each boundary path between the levels
# The slice's constraints give the side outside its pins a share of the period from the
# mean clock arrival at its registers, and keep the rest. The crossing is read at the first
# cell inside the slice on the way in and the last one on the way out, which are its port
# buffers next to the pins. The capturing side carries setup time and uncertainty. For
# hold, the inputs may change input_min after that mean, and the outputs must hold for
# -output_min after it.
if {$mode eq "func"} {
    set crossings {
        in core_clk {ent_* rep_ready core_rst_n}
        in ring_clk {ring_rx_* ring_rst_n}
        out core_clk {ent_credit sts_* rep_data* rep_tag* rep_valid}
        out ring_clk {ring_tx_*}
    }
    set outside_percent [format %.0f [expr {100.0 * $share}]]
    set slice_percent [expr {100 - $outside_percent}]
    set setup_rows [list [list slice dir clock "slack ps" "outside ps" "outside % ($outside_percent)" "slice ps" "slice % ($slice_percent)" result]]
    set hold_rows [list {slice dir clock "slack ps" "outside margin ps" "slice margin ps" result}]
    set over 0
    set listed {}
    foreach slice $slices {
        foreach {direction clock patterns} $crossings {
            set period [get_property [get_clocks $clock] period]
            set reference [mean_of [dict get $means $clock,$slice]]
            set pins [get_pins [lmap pattern $patterns {string cat $slice/ $pattern}]]
            foreach check {max min} {
                set found {}
                foreach path [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
                    set start_clock [get_property $path startpoint_clock]
                    set end_clock [get_property $path endpoint_clock]
                    if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] eq $clock && [get_name $end_clock] eq $clock} {
                        set found $path
                    }
                }
                if {$found eq ""} {
                    error "no $check path of $clock crosses $slice's $direction ports"
                }
                set crossing ""
                foreach point [get_property $found points] {
                    set inside [expr {[string first $slice/ [get_full_name [get_property $point pin]]] == 0}]
                    if {$inside && ($direction eq "out" || $crossing eq "")} {
                        set crossing [get_property $point arrival]
                    }
                }
                if {$crossing eq ""} {
                    error "the worst $check path through $slice's $direction ports never enters $slice"
                }
                set slack [get_property $found slack]
                set arrival [expr {$crossing - $reference}]
                if {$check eq "max"} {
                    set outside_budget [expr {$share * $period}]
                    set slice_budget [expr {$period - $outside_budget}]
                    if {$direction eq "in"} {
                        set outside $arrival
                        set inside [expr {$period - $outside - $slack}]
                    } else {
                        set inside $arrival
                        set outside [expr {$period - $inside - $slack}]
                    }
                    set fits [expr {$outside <= $outside_budget && $inside <= $slice_budget}]
                    lappend setup_rows [list $slice $direction $clock [ps $slack] [ps $outside] [format %.1f [expr {100.0 * $outside / $period}]] \
                        [ps $inside] [format %.1f [expr {100.0 * $inside / $period}]] [expr {$fits ? "within" : "over"}]]
                } else {
                    if {$direction eq "in"} {
                        set outside [expr {$arrival - $input_min}]
                        set inside [expr {$slack - $outside}]
                    } else {
                        set inside [expr {$arrival + $output_min}]
                        set outside [expr {$slack - $inside}]
                    }
                    set fits [expr {$outside >= 0 && $inside >= 0}]
                    lappend hold_rows [list $slice $direction $clock [ps $slack] [ps $outside] [ps $inside] [expr {$fits ? "within" : "over"}]]
                }
                if {!$fits} {
                    incr over
                }
                lappend listed "[expr {$check eq "max" ? "setup" : "hold"}] $slice $direction $clock: [get_full_name [get_property $found startpoint]] -> [get_full_name [get_property $found endpoint]]"
            }
        }
    }
    ::check::say "boundary setup paths, share of the period used on each side"
    ::check::table $setup_rows
    ::check::say "boundary hold paths, margin of each side against its budget"
    ::check::table $hold_rows
    foreach line $listed {
        ::check::say "  $line"
    }
    if {$over} {
        ::check::say "note: $over boundary sides use more than their budget"
    }
} else {
    ::check::say "note: no boundary budgets in shift mode, where the chains run from port to port"
}

# Judge the slack
dict for {name worst} $worst_slack {
    ::check::expect [expr {$worst >= 0}] "flat $name slack [ps $worst] ps in $mode at $corner"
}
::check::finish
