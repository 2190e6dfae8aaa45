# Cloquet-MQE top level: keep edge pins out of the supply straps' rows
#
# The west edge's pins alternate between M4 and M6 tracks, and the channel's M6 supply
# straps run along the same rows from 0.27 um inside the edge. A pin on M6 in or beside a
# strap's rows can only leave through M5, where the first M5 strap pair stands, and the
# route of commit 7f0b3f9 kept a spacing violation at one of them. This runs after the grid
# is built and moves each such pin to the nearest free M6 track outside every strap's rows.

source [file join [file dirname [info script]] .. common setup.tcl]

set block [::mqe::block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M6]
set pitch [$layer getPitch]
set clearance [expr {[$layer getSpacing] + 2 * $pitch}]
set reach [::mqe::dbu 2.0]

# The M6 strap rows near the west edge
set rows {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
            if {[$box xMin] > $reach} continue
            lappend rows [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
}
proc ::mqe::in_rows {rows low high} {
    foreach row $rows {
        if {$high > [lindex $row 0] && $low < [lindex $row 1]} {
            return 1
        }
    }
    return 0
}

# The west edge's M6 pins and the tracks that they hold
set pins {}
set taken {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] != 0 || [[$box getTechLayer] getName] ne "M6"} continue
            lappend pins [list $bterm $bpin $box]
            lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}

# Move the pins in the rows
set grid [[$block findTrackGrid $layer] getGridY]
set moved 0
foreach entry $pins {
    lassign $entry bterm bpin box
    set half [expr {([$box yMax] - [$box yMin]) / 2}]
    set center [expr {[$box yMin] + $half}]
    if {![::mqe::in_rows $rows [$box yMin] [$box yMax]]} continue
    set best ""
    foreach track $grid {
        if {$track in $taken || [::mqe::in_rows $rows [expr {$track - $half}] [expr {$track + $half}]]} continue
        if {$best ne "" && abs($track - $center) >= abs($best - $center)} continue
        set best $track
    }
    if {$best eq "" || abs($best - $center) > [::mqe::dbu 5.0]} {
        error "no free M6 track within 5 um for [$bterm getName]"
    }
    set taken [lsearch -all -inline -not -exact $taken $center]
    lappend taken $best
    set depth [expr {[$box xMax] - [$box xMin]}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer 0 [expr {$best - $half}] $depth [expr {$best + $half}]
    $bpin setPlacementStatus $status
    incr moved
}
::mqe::log "$moved west-edge M6 pins moved out of the supply straps' rows"
