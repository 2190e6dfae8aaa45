# Cloquet-MQE flat timing of both levels

source [file join [file dirname [info script]] check_common.tcl]
::check::start flat_timing_$::env(CHECK_MODE)_$::env(CHECK_CORNER)
set paths_report [file join $::check::directory flat_paths_$::env(CHECK_MODE)_$::env(CHECK_CORNER).rpt]
file delete -force $paths_report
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

# Count the clocked registers of each level
# A register is a leaf cell of the netlist with a register clock pin in its Liberty: the
# flops and the SRAMs. It is clocked where some clock reaches that pin on the edge that
# its clock-to-output arc starts from. The timer's own register list must hold the same
# number, and every register of each level must be clocked in this mode and corner.
set register_pins {}
set counted {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set master [get_property $cell ref_name]
    if {![dict exists $register_pins $master]} {
        set found {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend found [get_property $pin lib_pin_name]
            }
        }
        if {[llength $found] > 1} {
            error "$master has [llength $found] register clock pins ([join $found {, }]), not one"
        }
        dict set register_pins $master $found
    }
    set clock_pin [dict get $register_pins $master]
    if {$clock_pin eq ""} {
        continue
    }
    set name [get_full_name $cell]
    set level mqe_top
    foreach slice $slices {
        if {[string first $slice/ $name] == 0} {
            set level $slice
        }
    }
    dict incr counted $level,registers
    set vertex [lindex [[get_pins $name/$clock_pin] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge ne "" && [dict size [::clock_arrival::edges $vertex $edge max]]} {
        dict incr counted $level,clocked
    }
}
set timer_registers [llength [all_registers -clock_pins]]
set rows [list {level "registers in the netlist" clocked unclocked}]
set netlist_registers 0
foreach level [concat mqe_top $slices] {
    set registers [expr {[dict exists $counted $level,registers] ? [dict get $counted $level,registers] : 0}]
    set clocked [expr {[dict exists $counted $level,clocked] ? [dict get $counted $level,clocked] : 0}]
    if {!$registers} {
        error "found no register in $level"
    }
    lappend rows [list $level $registers $clocked [expr {$registers - $clocked}]]
    incr netlist_registers $registers
    dict set clocked_by_level $level [list $registers $clocked]
}
::check::say "registers clocked in $mode mode at $corner, by level"
::check::table $rows
::check::expect [expr {$timer_registers == $netlist_registers}] \
    "the timer's register list holds $timer_registers clock pins, the netlist $netlist_registers registers"
dict for {level figures} $clocked_by_level {
    lassign $figures registers clocked
    ::check::expect [expr {$clocked == $registers}] "$level: $clocked of its $registers registers clocked"
}

# Write the worst paths of each path group in full
set path_count 10
puts "writing the $path_count worst paths of each path group"
set file [open $paths_report w]
puts $file "flat paths of both levels in $mode mode at $corner, the $path_count worst endpoints of each path group"
foreach line $::check::lines {
    if {[string match "input *" $line]} {
        puts $file $line
    }
}
puts $file ""
close $file
sta::redirect_file_append_begin $paths_report
foreach check {max min} {
    report_checks -path_delay $check -group_path_count $path_count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end
set file [open $paths_report]
set written_paths [regexp -all -line {^Startpoint:} [read $file]]
close $file
if {!$written_paths} {
    error "no path was written to $paths_report"
}
::check::say "$written_paths paths, the $path_count worst endpoints of each path group, in [file tail $paths_report]"

# Find the mean clock arrival at each level's registers
# This is the reference of every port budget in the slice's constraints, taken here from
# the flat tree. The value of a register is midway between its early and late arrival.
# at_mean_arrival leaves the macros out in openroad, where the slice's constraints are
# timed, but sta has no database to find them by, so the SRAM masters are named here.
set sram_masters [lsort -unique [lmap cell [get_cells -hierarchical -filter {ref_name =~ fakeram*} *] {get_property $cell ref_name}]]
set means [dict create]
dict for {clock pins} [::clock_arrival::latencies $sram_masters] {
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

# Read the slice's clock latency from its constraints
set file [open [::check::input CHECK_SLICE_SDC]]
set slice_constraints [read $file]
close $file
if {![regexp {set_clock_latency -source (-?[0-9.]+)} $slice_constraints -> source_latency]} {
    error "cannot read the source latency from the slice constraints"
}
::check::say "slice clock: source latency $source_latency ps"

# Read the slice's port groups (flow/common/port_groups.tcl)
source [file join [file dirname [info script]] .. flow common port_groups.tcl]
set port_groups [::mqe::slice_port_groups [::check::input CHECK_SLICE_SDC] $mode]
::check::nonempty [dict keys $port_groups] "port group in the slice constraints"

# Find a port group's budgets by direction, clock and port patterns
proc group_budgets {direction clock patterns} {
    set found {}
    dict for {key sides} $::port_groups {
        lassign $key group_direction group_clock ports
        if {$group_direction eq $direction && $group_clock eq $clock && [lsort [lindex $ports end]] eq [lsort $patterns]} {
            lappend found $sides
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] port groups of the slice constraints match $direction $clock {$patterns}, not one"
    }
    set sides [lindex $found 0]
    foreach side {max min} {
        if {![dict exists $sides $side]} {
            error "the slice's $direction ports $patterns have no $side delay"
        }
    }
    return $sides
}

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
# The slice's constraints give the side outside its pins a budget from the mean clock
# arrival at its registers, each port group its own, and keep the rest of the period. The
# budgets are those of the port groups read above. The crossing is read at the first
# cell inside the slice on the way in and the last one on the way out, which are its port
# buffers next to the pins. The pins are taken by direction, because ent_* also matches
# the output ent_credit. The capturing side carries setup time and uncertainty. For
# hold, the inputs may change at the group's minimum input delay after that mean, and the
# outputs must hold for minus the group's minimum output delay after it.
if {$mode eq "func"} {
    set crossings {
        in core_clk {ent_* rep_ready core_rst_n}
        in ring_clk {ring_rx_* ring_rst_n}
        out core_clk {ent_credit sts_* rep_data* rep_tag* rep_valid}
        out ring_clk {ring_tx_*}
    }
    set setup_rows [list [list slice dir clock "slack ps" "outside ps" "outside budget ps" "slice ps" "slice budget ps" result]]
    set hold_rows [list {slice dir clock "slack ps" "outside margin ps" "slice margin ps" result}]
    set over {}
    set listed {}
    foreach slice $slices {
        foreach {direction clock patterns} $crossings {
            set period [get_property [get_clocks $clock] period]
            set budgets [group_budgets $direction $clock $patterns]
            set reference [mean_of [dict get $means $clock,$slice]]
            set pins [get_pins -filter "direction == [dict get {in input out output} $direction]" \
                          [lmap pattern $patterns {string cat $slice/ $pattern}]]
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
                    set outside_budget [dict get $budgets max]
                    set slice_budget [expr {$period - $outside_budget}]
                    if {$direction eq "in"} {
                        set outside $arrival
                        set inside [expr {$period - $outside - $slack}]
                    } else {
                        set inside $arrival
                        set outside [expr {$period - $inside - $slack}]
                    }
                    set fits [expr {$outside <= $outside_budget && $inside <= $slice_budget}]
                    foreach {side used budget} [list outside $outside $outside_budget slice $inside $slice_budget] {
                        if {$used > $budget} {
                            lappend over "setup $slice $direction $clock: the $side side takes [ps $used] ps of its [ps $budget] ps"
                        }
                    }
                    lappend setup_rows [list $slice $direction $clock [ps $slack] [ps $outside] [ps $outside_budget] \
                        [ps $inside] [ps $slice_budget] [expr {$fits ? "within" : "over"}]]
                } else {
                    if {$direction eq "in"} {
                        set outside [expr {$arrival - [dict get $budgets min]}]
                        set inside [expr {$slack - $outside}]
                    } else {
                        set inside [expr {$arrival + [dict get $budgets min]}]
                        set outside [expr {$slack - $inside}]
                    }
                    set fits [expr {$outside >= 0 && $inside >= 0}]
                    foreach {side margin} [list outside $outside slice $inside] {
                        if {$margin < 0} {
                            lappend over "hold $slice $direction $clock: the $side side leaves [ps $margin] ps against its budget"
                        }
                    }
                    lappend hold_rows [list $slice $direction $clock [ps $slack] [ps $outside] [ps $inside] [expr {$fits ? "within" : "over"}]]
                }
                lappend listed "[expr {$check eq "max" ? "setup" : "hold"}] $slice $direction $clock: [get_full_name [get_property $found startpoint]] -> [get_full_name [get_property $found endpoint]]"
            }
        }
    }
    ::check::say "boundary setup paths, time used on each side against its budget"
    ::check::table $setup_rows
    ::check::say "boundary hold paths, margin of each side against its budget"
    ::check::table $hold_rows
    foreach line $listed {
        ::check::say "  $line"
    }
    foreach line $over {
        ::check::expect 0 "boundary $line"
    }
    if {![llength $over]} {
        ::check::expect 1 "every side of every boundary path within its budget, [llength $listed] paths"
    }
} else {
    ::check::say "note: no boundary share tables in shift mode, where the chains run from port to port"
}

# Find where a path crosses a slice's pins
# The crossing is read at the first cell inside the slice on the way in and at the last one
# on the way out, as above. The pin is named after the slice's net there, which keeps the
# port's name, or else after the top's net next to it.
proc crossing {path slice direction pin_names} {
    set points [get_property $path points]
    set inside [lmap point $points {expr {[string first $slice/ [get_full_name [get_property $point pin]]] == 0}}]
    if {$direction eq "in"} {
        set index [lsearch -exact $inside 1]
        set outside [expr {$index - 1}]
    } else {
        set index [lindex [lsearch -all -exact $inside 1] end]
        set outside [expr {$index eq "" ? -1 : $index + 1}]
    }
    if {$index eq "" || $index < 0} {
        error "a path through $slice's $direction ports never enters $slice"
    }
    set point [lindex $points $index]
    set nets [list [get_nets -quiet -of_objects [get_property $point pin]]]
    if {$outside >= 0 && $outside < [llength $points]} {
        set pin [get_property [lindex $points $outside] pin]
        if {[$pin is_top_level_port]} {
            lappend nets [get_nets -quiet -of_objects [get_ports [get_full_name $pin]]]
        } else {
            lappend nets [get_nets -quiet -of_objects $pin]
        }
    }
    set name [get_full_name [get_property $point pin]]
    foreach net $nets {
        if {$net ne "" && [dict exists $pin_names [get_full_name $net]]} {
            set name [dict get $pin_names [get_full_name $net]]
            break
        }
    }
    return [list [get_property $point arrival] [string range $name [string length $slice/] end]]
}

# Compare each port group's budget with the flat timing at every instance
# Times count from the mean clock arrival at the instance's registers, as the budgets do.
# An input must arrive within its budget for setup and no earlier than it for hold. An
# output is required by the period less its budget for setup and must hold for minus its
# budget. Each row takes, among the worst paths of the group's own clock through the
# instance's pins, the one with the least margin.
puts "comparing the slice port budgets with flat timing"
set rows [list {ports dir clock check "budget ps" instance pin "flat time" "flat ps" "limit ps" "margin ps"}]
set short {}
set untimed {}
set least ""
dict for {key sides} $port_groups {
    lassign $key direction clock ports
    set filter [lrange $ports 0 end-1]
    set patterns [lindex $ports end]
    set period [get_property [get_clocks $clock] period]
    set crossed [dict create]
    foreach slice $slices {
        set pins [get_pins -quiet {*}$filter [lmap pattern $patterns {string cat $slice/ $pattern}]]
        if {![llength $pins]} {
            error "$slice has no $direction pin among $patterns"
        }
        set pin_names [dict create]
        foreach pin $pins {
            set name [get_full_name $pin]
            dict set pin_names $name $name
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                dict set pin_names [get_full_name $net] $name
            }
        }
        dict set crossed $slice [list $pins $pin_names]
    }
    foreach check {max min} {
        if {![dict exists $sides $check]} {
            error "the slice's $direction ports $patterns have no $check delay"
        }
        set budget [dict get $sides $check]
        foreach slice $slices {
            lassign [dict get $crossed $slice] pins pin_names
            set reference [mean_of [dict get $means $clock,$slice]]
            set worst ""
            foreach path [find_timing_paths -through $pins -to [get_clocks $clock] -path_delay $check \
                              -group_path_count 20 -endpoint_path_count 1] {
                set start_clock [get_property $path startpoint_clock]
                if {$start_clock eq "" || [get_name $start_clock] ne $clock || [$path is_path_delay]} continue
                lassign [crossing $path $slice $direction $pin_names] arrival pin
                set arrival [expr {$arrival - $reference}]
                set slack [get_property $path slack]
                if {$direction eq "in"} {
                    set time arrival
                    set flat $arrival
                    set limit $budget
                } elseif {$check eq "max"} {
                    set time required
                    set flat [expr {$arrival + $slack}]
                    set limit [expr {$period - $budget}]
                } else {
                    set time required
                    set flat [expr {$arrival - $slack}]
                    set limit [expr {-$budget}]
                }
                if {($direction eq "in") == ($check eq "max")} {
                    set margin [expr {$limit - $flat}]
                } else {
                    set margin [expr {$flat - $limit}]
                }
                if {$worst eq "" || $margin < [lindex $worst end]} {
                    set worst [list $pin $time [ps $flat] [ps $limit] $margin]
                }
            }
            set name [expr {$check eq "max" ? "setup" : "hold"}]
            set row "{$patterns} $direction, $clock $name at $slice"
            if {$worst eq ""} {
                lappend rows [list $patterns $direction $clock $name [ps $budget] $slice - untimed - - -]
                lappend untimed $row
                continue
            }
            set margin [lindex $worst end]
            if {$margin < 0} {
                lappend short "$row: margin [ps $margin] ps at pin [lindex $worst 0]"
            }
            if {$least eq "" || $margin < [lindex $least 0]} {
                set least [list $margin $row]
            }
            lappend rows [list $patterns $direction $clock $name [ps $budget] $slice {*}[lrange $worst 0 end-1] [ps [lindex $worst end]]]
        }
    }
}
::check::say "slice port budgets against flat timing, from the mean clock arrival at each instance's registers"
::check::table $rows

# Judge every timed row
# A row without a path of its own clock through the instance's pins has nothing to compare,
# which shift mode leaves on some ports, so it is listed and not judged.
foreach row $untimed {
    ::check::say "untimed: $row, no path of its clock through these pins in $mode mode, so its budget is not compared"
}
if {$least eq ""} {
    error "no row of the port budget table has a timed path in $mode mode"
}
foreach row $short {
    ::check::expect 0 "port budget $row, the flat path takes part of the other side's budget"
}
if {![llength $short]} {
    ::check::expect 1 "every timed port budget row leaves a margin of 0 ps or more, the least [ps [lindex $least 0]] ps ([lindex $least 1])"
}

# Judge the slack
dict for {name worst} $worst_slack {
    ::check::expect [expr {$worst >= 0}] "flat $name slack [ps $worst] ps in $mode at $corner"
}
::check::finish
