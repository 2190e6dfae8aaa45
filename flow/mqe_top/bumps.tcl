# Cloquet-MQE top level bump sites

source [file join [file dirname [info script]] .. common setup.tcl]

# Load the grid
read_db $::env(MQE_BUMP_DB)
set block [::mqe::block]

# Collect the M9 straps of each supply
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] \
                    [expr {([$box xMax] - [$box xMin]) / 2}]]
            }
        }
    }
    set straps($net_name) [lsort -integer -index 0 $straps($net_name)]
}
if {[llength $straps(VDD)] < 2 || abs([llength $straps(VDD)] - [llength $straps(VSS)]) > 1} {
    error "expected pairs of M9 straps, found [llength $straps(VDD)] VDD and [llength $straps(VSS)] VSS"
}

# Lay the bumps on a 41.9 um grid
# Bumps stand on a square grid of eight strap pitches, VDD and VSS alternating like a
# checkerboard, so that each supply has a bump every two grid steps along both diagonals.
# The rows are centred on the die, so that the bumps nearest its north and south edges stand
# at the same distance from them.
set strap_pitch [expr {[lindex $straps(VDD) 1 0] - [lindex $straps(VDD) 0 0]}]
set pairs_per_step 8
set pitch [expr {$pairs_per_step * $strap_pitch}]
set pad_half [::mqe::dbu 8.0]

# Centre the columns between the pairs over the vertical channels
set geometry [::mqe::top_geometry]
set anchor [expr {[dict get $geometry slice_width] + [dict get $geometry channel_x] / 2 + $pitch / 2}]
set first 0
set nearest $pitch
for {set index 0} {$index < $pairs_per_step} {incr index} {
    set offset [expr {fmod(abs([lindex $straps(VDD) $index 0] - $anchor), $pitch)}]
    set offset [expr {min($offset, $pitch - $offset)}]
    if {$offset < $nearest} {
        set nearest $offset
        set first $index
    }
}
set height [[$block getDieArea] yMax]
set rows [expr {int(($height - 2 * $pad_half) / $pitch) + 1}]
set row_start [expr {($height - ($rows - 1) * $pitch) / 2}]

# Feed every strap under each pad
# A 16 um pad covers three straps of its net, and feeds each at three points 6 um apart.
set sites {VDD {} VSS {}}
set count {VDD 0 VSS 0}
for {set column 0} {$first + $pairs_per_step * $column < [llength $straps(VDD)]} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set centre [lindex $straps($net_name) [expr {$first + $pairs_per_step * $column}] 0]
        set y [expr {$row_start + $row * $pitch}]
        set fed 0
        foreach strap $straps($net_name) {
            lassign $strap x low high half_width
            if {abs($x - $centre) + $half_width > $pad_half} continue
            if {$y - [::mqe::dbu 6.0] < $low || $y + [::mqe::dbu 6.0] > $high} continue
            foreach offset {-6.0 0.0 6.0} {
                dict lappend sites $net_name [format {["M9", %.3f, %.3f]} [::mqe::microns $x] [expr {[::mqe::microns $y] + $offset}]]
            }
            incr fed
        }
        if {$fed} {
            dict incr count $net_name
        }
    }
}
::mqe::log [format "bump pitch %.3f um, %d VDD and %d VSS bumps" [::mqe::microns $pitch] [dict get $count VDD] [dict get $count VSS]]

# Write the sign-off sources
set output [open $::env(MQE_BUMP_SOURCES) w]
foreach net_name {VDD VSS} {
    puts $output "sources.$net_name = \[[join [dict get $sites $net_name] {, }]\]"
}
close $output
::mqe::log "wrote $::env(MQE_BUMP_SOURCES)"
