# Cloquet-MQE clock insertion delay and skew

source [file join [file dirname [info script]] check_common.tcl]

# Judge the budget in the functional mode at the slow corner only
# The other corners and modes give the same figures without a budget verdict. Every run
# judges the window between the levels' registers.
set judged [expr {$::env(CHECK_MODE) eq "func" && $::env(CHECK_CORNER) eq "slow"}]
::check::start [expr {$judged ? "clock_report" : "clock_report_$::env(CHECK_MODE)_$::env(CHECK_CORNER)"}]
source [file join [file dirname [info script]] flat_session.tcl]

set clock core_clk
set latest_limit 595.0
set spread_limit 100.0

proc ps {value} {
    return [format %.1f $value]
}

proc level_of {name slices} {
    foreach slice $slices {
        if {[string first $slice/ $name] == 0} {
            return $slice
        }
    }
    return mqe_top
}

# Collect the flop clock pins
# Clock gates are no sinks, so a pin counts only where its edge launches data, as in the
# port budgets. The sink groups take the flops of core_clk and the ring table those of
# ring_clk, by late arrival. The window takes every flop midway between its early and late
# arrival, as the port budgets' mean does. The SRAMs' clock pins are registers to the timer
# too; they form their own group below and are left out here.
puts "collecting the sinks of $clock and ring_clk"
set sinks [dict create]
set ring_sinks [dict create]
set midway [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set arrivals [::clock_arrival::edges $vertex $edge max]
    if {![dict size $arrivals]} {
        incr unclocked
        continue
    }
    set name [get_full_name $pin]
    set level [level_of $name $slices]
    set late [dict create]
    dict for {key time} $arrivals {
        dict lappend late [lindex $key 0] [sta::time_sta_ui $time]
    }
    if {[dict exists $late $clock]} {
        dict lappend sinks "$level flops" [tcl::mathfunc::max {*}[dict get $late $clock]]
    }
    if {[dict exists $late ring_clk]} {
        dict lappend ring_sinks $level [tcl::mathfunc::max {*}[dict get $late ring_clk]]
    }
    dict for {register_clock corners} [::clock_arrival::at_vertex $vertex $edge] {
        foreach time [dict values $corners] {
            dict lappend midway "$register_clock $level" [list [sta::time_sta_ui $time] $name]
        }
    }
}
if {$unclocked} {
    ::check::say "note: no clock reaches $unclocked register clock pins in $mode mode, which are left out"
}

# Collect the SRAM clock pins
set srams {}
foreach cell [get_cells -hierarchical -filter {ref_name =~ fakeram*} *] {
    set name [get_full_name $cell]
    set arrival [late_arrival [get_pins $name/clk] $clock]
    lappend srams [list $name $arrival]
    dict lappend sinks "[level_of $name $slices] srams" $arrival
}
set expected [expr {[::mqe::param TOP_MACROS] + [::mqe::param SLICES] * ([::mqe::param DEF_MACROS] + [::mqe::param MAKER_SLOTS])}]
if {[llength $srams] != $expected} {
    error "found [llength $srams] SRAMs, not $expected"
}
foreach level [concat mqe_top $slices] {
    foreach kind {flops srams} {
        if {![dict exists $sinks "$level $kind"]} {
            error "no $kind of $level on $clock"
        }
    }
}

# Find the slice clock pins
set trunk [dict create]
foreach slice $slices {
    dict set trunk $slice [tcl::mathfunc::min {*}[lmap pin [clock_port_loads $slice] {late_arrival $pin $clock}]]
}

proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
}

# Report the sink groups
set rows [list {group sinks "min ps" "mean ps" "max ps" "spread ps"}]
set all {}
set slice_all {}
foreach level [concat mqe_top $slices] {
    set level_sinks {}
    foreach kind {flops srams} {
        set values [dict get $sinks "$level $kind"]
        lappend rows [list "$level $kind" {*}[summary $values]]
        lappend level_sinks {*}$values
    }
    lappend rows [list "$level all" {*}[summary $level_sinks]]
    lappend all {*}$level_sinks
    if {$level ne "mqe_top"} {
        lappend slice_all {*}$level_sinks
    }
}
lappend rows [list "slices all" {*}[summary $slice_all]]
lappend rows [list "both levels" {*}[summary $all]]
::check::say "$clock insertion delay at $corner in $mode mode, late arrival at each sink"
::check::table $rows

# Group the SRAMs by function
set macro_groups [list]
foreach slice $slices {
    lappend macro_groups "$slice quote macros" $slice/u_quote* "$slice series macros" $slice/u_def*
}
lappend macro_groups "mqe_top session macros" u_session_check.* "mqe_top class table" u_class_lookup.*
set grouped [dict create]
foreach entry $srams {
    lassign $entry name arrival
    set found {}
    foreach {group pattern} $macro_groups {
        if {[string match $pattern $name]} {
            lappend found $group
        }
    }
    if {[llength $found] != 1} {
        error "$name falls in [llength $found] SRAM groups, not one"
    }
    dict lappend grouped [lindex $found 0] $arrival
}
foreach {group pattern} $macro_groups {
    if {![dict exists $grouped $group]} {
        error "no SRAM matches $pattern ($group)"
    }
}

# Report each slice and SRAM group
set rows [list {group "clock pin ps" sinks "least ps" "most ps" "skew ps"}]
proc extent {group pin values} {
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    return [list $group $pin [llength $values] [ps $least] [ps $most] [ps [expr {$most - $least}]]]
}
foreach slice $slices {
    set values [concat [dict get $sinks "$slice flops"] [dict get $sinks "$slice srams"]]
    lappend rows [extent "$slice all sinks" [ps [dict get $trunk $slice]] $values]
    lappend rows [extent "$slice flops" "" [dict get $sinks "$slice flops"]]
    foreach group [list "$slice quote macros" "$slice series macros"] {
        lappend rows [extent $group "" [dict get $grouped $group]]
    }
}
lappend rows [extent "mqe_top flops" "" [dict get $sinks "mqe_top flops"]]
foreach group {"mqe_top session macros" "mqe_top class table"} {
    lappend rows [extent $group "" [dict get $grouped $group]]
}
::check::say "$clock insertion by slice and SRAM group at $corner in $mode mode, from the $clock port"
::check::table $rows

# Report each SRAM against the flops of its level
set rows [list {sram "clock pin ps" "before its flops ps"}]
set early [dict create]
foreach entry $srams {
    lassign $entry name arrival
    set level [level_of $name $slices]
    set flops [dict get $sinks "$level flops"]
    set lead [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops]) - $arrival}]
    dict lappend early $level $lead
    lappend rows [list $name [ps $arrival] [ps $lead]]
}
::check::table $rows

# Report ring_clk at each level
set rows [list {group flops "min ps" "mean ps" "max ps" "spread ps"}]
set slice_ring {}
foreach level [concat mqe_top $slices] {
    if {![dict exists $ring_sinks $level]} {
        error "no flops of $level on ring_clk"
    }
    lappend rows [list "$level flops" {*}[summary [dict get $ring_sinks $level]]]
    if {$level ne "mqe_top"} {
        lappend slice_ring {*}[dict get $ring_sinks $level]
    }
}
lappend rows [list "slices all" {*}[summary $slice_ring]]
lappend rows [list "both levels" {*}[summary [concat {*}[dict values $ring_sinks]]]]
::check::say "ring_clk insertion delay at $corner in $mode mode, late arrival at each flop"
::check::table $rows

# Read the window of the slice's hold budgets
set file [open [::check::input CHECK_SLICE_SDC]]
set slice_constraints [read $file]
close $file
foreach {name pattern} {
    window_early {set window_early (-?[0-9.]+)}
    window_late {set window_late (-?[0-9.]+)}
} {
    if {![regexp $pattern $slice_constraints -> value]} {
        error "cannot read $name from the slice constraints"
    }
    set $name $value
}
::check::say "slice window: a register of the other level is clocked from $window_early ps before to $window_late ps after the slice's register mean"

# Judge the window at each slice
# The slice's hold budgets assume that every register across its boundary is clocked within
# the window around the mean arrival at its own registers. Both sides count flops only: the
# mean of at_mean_arrival leaves the SRAMs out in openroad, where the slice's constraints are
# timed, and the budgets assume a flop across the boundary. The ring runs from slice to
# slice, so for ring_clk the other slices' flops count as well.
proc window_row {slice own others early late} {
    set values [lmap entry $own {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set sorted [lsort -real -index 0 $others]
    lassign [lindex $sorted 0] earliest earliest_name
    lassign [lindex $sorted end] latest latest_name
    set early_margin [expr {$earliest - ($mean - $early)}]
    set late_margin [expr {$mean + $late - $latest}]
    set ok [expr {$early_margin >= 0 && $late_margin >= 0}]
    set row [list $slice [llength $own] [ps $mean] [llength $others] [ps $earliest] [ps $latest] \
        [ps $early_margin] [ps $late_margin] [expr {$ok ? "met" : "MISS"}]]
    set message "$slice, other flops [format %+.1f [expr {$earliest - $mean}]] to [format %+.1f [expr {$latest - $mean}]] ps from its mean [ps $mean] ps"
    if {!$ok} {
        append message " (earliest $earliest_name, latest $latest_name)"
    }
    return [list $row $ok $message]
}

set window_verdicts {}
foreach window_clock [list $clock ring_clk] {
    set rows [list {instance flops "mean ps" "other flops" "earliest ps" "latest ps" "early margin ps" "late margin ps" result}]
    foreach slice $slices {
        if {$window_clock eq "ring_clk"} {
            set neighbours [lsearch -all -inline -not -exact [concat mqe_top $slices] $slice]
        } else {
            set neighbours mqe_top
        }
        set others {}
        foreach level $neighbours {
            if {[dict exists $midway "$window_clock $level"]} {
                lappend others {*}[dict get $midway "$window_clock $level"]
            }
        }
        if {![dict exists $midway "$window_clock $slice"] || ![llength $others]} {
            error "no flops of $window_clock in $slice or across its boundary"
        }
        lassign [window_row $slice [dict get $midway "$window_clock $slice"] $others $window_early $window_late] row ok message
        lappend rows $row
        lappend window_verdicts [list $ok "$window_clock window, $message, against -$window_early to +$window_late"]
    }
    ::check::say "$window_clock window at $corner in $mode mode, each slice's flops against the other flops, midway arrivals"
    ::check::table $rows
}
foreach verdict $window_verdicts {
    ::check::expect {*}$verdict
}

# Close a run without the budget
if {!$judged} {
    ::check::say "no budget verdict, the budget is judged in func mode at slow"
    ::check::finish
}

# Compare the budget with the measured values
proc span {values} {
    return "[ps [tcl::mathfunc::min {*}$values]] to [ps [tcl::mathfunc::max {*}$values]]"
}
proc inside {values low high} {
    return [expr {[tcl::mathfunc::min {*}$values] >= $low && [tcl::mathfunc::max {*}$values] <= $high}]
}
set rows [list {segment target measured result}]
set verdicts {}
proc judge {kind segment target measured ok} {
    upvar rows rows verdicts verdicts
    lappend rows [list $segment $target $measured [expr {$ok ? "met" : "MISS"}]]
    lappend verdicts [list $ok "$kind: $segment, $measured against $target"]
}

set trunks [dict values $trunk]
judge budget "port to slice clock pins" "250 ps, matched within 10" \
    "[span $trunks], matched within [ps [expr {[tcl::mathfunc::max {*}$trunks] - [tcl::mathfunc::min {*}$trunks]}]]" \
    [expr {[tcl::mathfunc::max {*}$trunks] - [tcl::mathfunc::min {*}$trunks] <= 10.0}]
foreach slice $slices {
    set internal [lmap value [dict get $sinks "$slice flops"] {expr {$value - [dict get $trunk $slice]}}]
    judge budget "$slice clock pin to its flops" "260 +/- 15 ps" [span $internal] [inside $internal 245.0 275.0]
}
set top_flops [dict get $sinks "mqe_top flops"]
judge budget "port to top flops" "510 +/- 20 ps" [span $top_flops] [inside $top_flops 490.0 530.0]
foreach level [concat mqe_top $slices] {
    judge budget "$level SRAMs before its flops" "40 to 50 ps" [span [dict get $early $level]] [inside [dict get $early $level] 40.0 50.0]
    set arrivals [dict get $sinks "$level srams"]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    judge budget "$level SRAMs among themselves" "within 10 ps" "within [ps $spread]" [expr {$spread <= 10.0}]
}
set arrivals [lmap entry $srams {lindex $entry 1}]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
judge budget "all SRAMs, both levels" "within 10 ps" "within [ps $spread]" [expr {$spread <= 10.0}]
set latest [tcl::mathfunc::max {*}$all]
judge limit "largest insertion delay, any sink" "at most [ps $latest_limit] ps" "[ps $latest] ps" [expr {$latest <= $latest_limit}]
set spread [expr {$latest - [tcl::mathfunc::min {*}$all]}]
judge limit "spread of all sinks, both levels" "at most [ps $spread_limit] ps" "[ps $spread] ps" [expr {$spread <= $spread_limit}]
::check::say "clock latency budget at $corner against the measured values"
::check::table $rows

foreach verdict $verdicts {
    ::check::expect {*}$verdict
}
::check::finish
