# Cloquet-MQE channels and slice utilization

source [file join [file dirname [info script]] check_common.tcl]
::check::start channels

set channel_limit 12.0
set utilization_target 52.0
set utilization_tolerance 2.0
set top_path [::check::input CHECK_TOP_DB]
set floorplan_path [::check::input CHECK_SLICE_FLOORPLAN_DB]

proc um {dbu units} {
    return [format %.3f [expr {double($dbu) / $units}]]
}

# Find the slices in the top
puts "reading the top"
set top [::check::read_block $top_path]
set units [$top getDbUnitsPerMicron]
set slices {}
foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq "mqe_slice"} {
        lappend slices $inst
    }
}
set slices [lsort -command ::mqe::by_name [::check::nonempty $slices "instance of mqe_slice in the top"]]
::check::expect [expr {[llength $slices] == [::mqe::param SLICES]}] "the top holds [llength $slices] slices ([::mqe::param SLICES])"

# Measure the gap between two neighbours
# Two slices face each other across a channel where their spans overlap on one axis and
# no third slice lies in the gap between them.
proc blocks_gap {box low high axis slices skip} {
    foreach other $slices {
        if {$other in $skip} continue
        set box_other [$other getBBox]
        if {$axis eq "x"} {
            if {[$box_other xMax] > $low && [$box_other xMin] < $high && [$box_other yMax] > [lindex $box 0] && [$box_other yMin] < [lindex $box 1]} {
                return 1
            }
        } elseif {[$box_other yMax] > $low && [$box_other yMin] < $high && [$box_other xMax] > [lindex $box 0] && [$box_other xMin] < [lindex $box 1]} {
            return 1
        }
    }
    return 0
}

set rows [list {"channel between" axis "from um" "to um" "width um" limit}]
set widths {}
foreach first $slices {
    foreach second $slices {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            ::check::expect 0 "[$first getName] and [$second getName] overlap"
            continue
        }
        if {$overlap_y > 0} {
            set axis x
            set low [expr {min([$a xMax], [$b xMax])}]
            set high [expr {max([$a xMin], [$b xMin])}]
            set span [list [expr {max([$a yMin], [$b yMin])}] [expr {min([$a yMax], [$b yMax])}]]
        } elseif {$overlap_x > 0} {
            set axis y
            set low [expr {min([$a yMax], [$b yMax])}]
            set high [expr {max([$a yMin], [$b yMin])}]
            set span [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a xMax], [$b xMax])}]]
        } else {
            continue
        }
        if {[blocks_gap $span $low $high $axis $slices [list $first $second]]} continue
        set width [expr {$high - $low}]
        lappend widths [list "[$first getName] [$second getName]" $width]
        lappend rows [list "[$first getName] | [$second getName]" $axis [um $low $units] [um $high $units] [um $width $units] [format %.1f $channel_limit]]
    }
}
::check::nonempty $widths "channel between two slices"
::check::table $rows
foreach entry $widths {
    lassign $entry pair width
    ::check::expect [expr {$width <= round($channel_limit * $units)}] "channel [join $pair { | }] is [um $width $units] um wide, at most $channel_limit"
}

# Measure the slice's starting utilization
# Every instance of the floorplan counts, macros and taps included, against the core area.
puts "reading the slice floorplan"
set slice [::check::read_block $floorplan_path]
set slice_units [$slice getDbUnitsPerMicron]
set used 0.0
set macro_area 0.0
set cells 0
foreach inst [::check::nonempty [$slice getInsts] "instance in the slice floorplan"] {
    set master [$inst getMaster]
    set area [::check::area $master]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
    }
}
set core [$slice getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($slice_units * $slice_units)}]
set utilization [expr {100.0 * $used / $core_area}]
::check::table [list {"slice floorplan" "core um2" "cells" "cell um2" "macro um2" "utilization" "target"} \
    [list [$slice getName] [format %.1f $core_area] $cells [format %.1f [expr {$used - $macro_area}]] [format %.1f $macro_area] \
        [format %.2f%% $utilization] [format "%.0f%% +/- %.0f" $utilization_target $utilization_tolerance]]]
::check::expect [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "slice starting utilization %.2f%%, %.0f%% within %.0f points" $utilization $utilization_target $utilization_tolerance]

# Compare the slice's outline with the view that the top placed
# A top built from an older slice view measures its channels around the wrong outline.
set die [$slice getDieArea]
set master [[lindex $slices 0] getMaster]
set view [list [um [$master getWidth] $units] [um [$master getHeight] $units]]
set outline [list [um [$die dx] $slice_units] [um [$die dy] $slice_units]]
::check::expect [expr {$view eq $outline}] "the top's slice view is [join $view { x }] um, the slice die [join $outline { x }] um"
::check::finish
