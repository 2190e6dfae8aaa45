# Cloquet-MQE clock insertion delay and skew

source [file join [file dirname [info script]] check_common.tcl]

# Judge the budget in the functional mode at the slow corner only
# The other corners and modes give the same figures without a verdict.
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
# port budgets. Flops of ring_clk alone are left out. The SRAMs' clock pins are registers to
# the timer too; they form their own group below and are left out here.
puts "collecting the sinks of $clock"
set sinks [dict create]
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
    set late {}
    dict for {key time} $arrivals {
        if {[lindex $key 0] eq $clock} {
            lappend late [sta::time_sta_ui $time]
        }
    }
    if {![llength $late]} continue
    set name [get_full_name $pin]
    dict lappend sinks "[level_of $name $slices] flops" [tcl::mathfunc::max {*}$late]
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

# Close a run that judges nothing
if {!$judged} {
    ::check::say "no verdict, the budget is judged in func mode at slow"
    set file [open [::check::report_path] w]
    puts $file [join $::check::lines \n]
    close $file
    puts "report written to [::check::report_path]"
    exit 0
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
