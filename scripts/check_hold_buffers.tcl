# Cloquet-MQE hold buffer area

source [file join [file dirname [info script]] check_common.tcl]
::check::start hold_buffers

set limit 10.0
set slice_path [::check::input CHECK_SLICE_DB]
set top_path [::check::input CHECK_TOP_DB]

# Sum one level's cell and hold buffer area
# repair_timing -hold names each buffer it inserts hold<number>, and later resizing keeps
# the name, so the name finds them. The ECO stages add no cell. No instance from synthesis
# has such a name, because those carry their module path.
proc measure {block} {
    set figures [dict create cells 0 area 0.0 buffers 0 buffer_area 0.0 repair 0]
    set masters [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![::check::is_logic_cell $master]} continue
        set area [::check::area $master]
        dict incr figures cells
        dict set figures area [expr {[dict get $figures area] + $area}]
        if {[$inst getSourceType] eq "TIMING"} {
            dict incr figures repair
        }
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            dict incr figures buffers
            dict set figures buffer_area [expr {[dict get $figures buffer_area] + $area}]
            dict incr masters [$master getName]
        }
    }
    if {![dict get $figures cells]} {
        error "[$block getName] has no standard cells"
    }
    dict set figures masters $masters
    return $figures
}

puts "measuring the slice"
set slice [::check::read_block $slice_path]
set slice_figures [measure $slice]
puts "measuring the top"
set top [::check::read_block $top_path]
set top_figures [measure $top]

# Add four slices to the top
set copies [llength [::check::instances_of $top [$slice getName]]]
::check::expect [expr {$copies == [::mqe::param SLICES]}] "the top holds $copies instances of [$slice getName] ([::mqe::param SLICES])"
set flat_figures [dict create]
foreach key {cells area buffers buffer_area} {
    dict set flat_figures $key [expr {[dict get $top_figures $key] + $copies * [dict get $slice_figures $key]}]
}

# Judge each level and the whole
set rows [list {level cells "cell area um2" "hold buffers" "their area um2" share limit}]
foreach {level figures} [list mqe_slice $slice_figures mqe_top $top_figures flat $flat_figures] {
    set share [expr {100.0 * [dict get $figures buffer_area] / [dict get $figures area]}]
    dict set shares $level $share
    lappend rows [list $level [dict get $figures cells] [format %.1f [dict get $figures area]] [dict get $figures buffers] \
        [format %.1f [dict get $figures buffer_area]] [format "%.2f%%" $share] [format "<%.0f%%" $limit]]
}
::check::table $rows
foreach {level figures} [list mqe_slice $slice_figures mqe_top $top_figures] {
    ::check::say "$level cells added by timing repair, hold buffers among them: [dict get $figures repair]"
    if {[dict size [dict get $figures masters]]} {
        ::check::say "$level hold buffers by cell: [lsort -stride 2 [dict get $figures masters]]"
    }
}
dict for {level share} $shares {
    ::check::expect [expr {$share < $limit}] [format "%s hold buffers %.2f%% of cell area, under %.0f%%" $level $share $limit]
}
::check::finish
