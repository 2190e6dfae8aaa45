# Cloquet-MQE SLVT share

source [file join [file dirname [info script]] check_common.tcl]
::check::start vt_share

set limit 32.0
set slice_path [::check::input CHECK_SLICE_DB]
set top_path [::check::input CHECK_TOP_DB]

# Count one level's cells by flavour
proc count_flavours {block} {
    set counts [dict create cells 0 L 0 R 0 SL 0 SRAM 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![::check::is_logic_cell $master]} continue
        if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
            error "[$inst getName] is a [$master getName], whose flavour cannot be read"
        }
        dict incr counts cells
        dict incr counts $flavour
    }
    if {![dict get $counts cells]} {
        error "[$block getName] has no standard cells"
    }
    return $counts
}

puts "counting the slice's cells"
set slice [::check::read_block $slice_path]
set slice_counts [count_flavours $slice]
puts "counting the top's cells"
set top [::check::read_block $top_path]
set top_counts [count_flavours $top]

# Add four slices to the top
set copies [llength [::check::instances_of $top [$slice getName]]]
::check::expect [expr {$copies == [::mqe::param SLICES]}] "the top holds $copies instances of [$slice getName] ([::mqe::param SLICES])"
set flat_counts [dict create]
foreach key [dict keys $top_counts] {
    dict set flat_counts $key [expr {[dict get $top_counts $key] + $copies * [dict get $slice_counts $key]}]
}

# Judge each level and the whole
set rows [list {level cells LVT RVT SLVT "SLVT share" limit}]
foreach {level counts} [list mqe_slice $slice_counts mqe_top $top_counts flat $flat_counts] {
    set share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]
    dict set shares $level $share
    lappend rows [list $level [dict get $counts cells] [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
        [format "%.2f%%" $share] [format "%.0f%%" $limit]]
}
::check::table $rows
dict for {level share} $shares {
    ::check::expect [expr {$share <= $limit}] [format "%s SLVT share %.2f%%, at most %.0f%%" $level $share $limit]
}
::check::finish
