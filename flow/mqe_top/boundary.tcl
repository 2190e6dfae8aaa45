# Cloquet-MQE top level boundary registers

source [file join [file dirname [info script]] .. common setup.tcl]

set block [::mqe::block]
set geometry [::mqe::top_geometry]
dict with geometry {}
set slices [::mqe::instances_of $::mqe::slice_master]
lassign $slices slice0 slice1

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Find the boundary registers
# A register that loads a slice input, or captures a slice output, belongs to that slice
# when it serves no other. It is placed in front of the pin it serves.
set owners [dict create]
set pins [dict create]
foreach slice $slices {
    foreach iterm [::mqe::signal_iterms $slice input] {
        if {![string match ent_* [[$iterm getMTerm] getName]]} continue
        set source [::mqe::data_source $iterm]
        if {$source ne "NULL" && ![::mqe::is_bterm $source] && [::mqe::is_flop $source]} {
            dict lappend owners [$source getName] [$slice getName]
            dict set pins [$source getName] [pin_x $iterm]
        }
    }
    foreach iterm [::mqe::signal_iterms $slice output] {
        if {![regexp {^(ent_credit|sts_)} [[$iterm getMTerm] getName]]} continue
        foreach load [::mqe::data_loads $iterm] {
            if {![::mqe::is_bterm $load] && [::mqe::is_flop [$load getInst]]} {
                dict lappend owners [[$load getInst] getName] [$slice getName]
                dict set pins [[$load getInst] getName] [pin_x $iterm]
            }
        }
    }
}
set members [dict create]
dict for {name slice_names} $owners {
    if {[llength [lsort -unique $slice_names]] == 1} {
        dict lappend members [lindex $slice_names 0] $name
    }
}

# Find the free stretches of the channel rows
# Tap cells and end caps are already placed, and each row keeps its occupied intervals.
# The shared channel's rows take the boundary registers, and every row below the top logic
# may take rep port registers.
set rows {}
set low_rows {}
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $step_y} continue
    lappend low_rows $row
    set taken($row) {}
    dict lappend rows_at [$box yMin] $row
    if {[$box yMin] >= $slice_height} {
        lappend rows $row
    }
}
set row_height [[[lindex $low_rows 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {![dict exists $rows_at $y]} continue
        foreach row [dict get $rows_at $y] {
            set row_box [$row getBBox]
            if {[$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
                lappend taken($row) [list [$box xMin] [$box xMax]]
            }
        }
    }
}

proc first_fit {row x width} {
    upvar taken taken
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {max($x, [$box xMin])}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    foreach interval [lsort -integer -index 0 $taken($row)] {
        lassign $interval low high
        if {$x + $width <= $low} break
        if {$x < $high} {
            set x [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
        }
    }
    if {$x + $width > [$box xMax]} {
        return ""
    }
    return $x
}

# Fix a register at a place in a row, keeping room beside it
proc put_in_row {inst row x room} {
    upvar taken taken
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend taken($row) [list $x [expr {$x + [[$inst getMaster] getWidth] + $room}]]
}

# Place each slice's registers in its stretch of the channel
# u_slice0 and u_slice1 face the same stretch, so each takes the rows on its own side of the
# middle. A register goes to the row and place nearest its pin, the pin edge's row first.
# They stay fixed through global placement and are released for repair afterwards.
set middle [expr {($slice_height + $step_y) / 2}]
foreach slice $slices {
    set name [$slice getName]
    if {![dict exists $members $name]} {
        error "no boundary registers found for $name"
    }
    set edge [expr {$slice eq $slice0 ? $step_y : $slice_height}]
    set band {}
    foreach row $rows {
        set box [$row getBBox]
        if {($slice eq $slice0 && [$box yMin] < $middle) || ($slice eq $slice1 && [$box yMax] > $middle)} continue
        lappend band [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $edge)}] $row]
    }
    set band [lmap entry [lsort -integer -index 0 $band] {lindex $entry 1}]
    set order [lsort -integer -index 0 [lmap flop [dict get $members $name] {list [dict get $pins $flop] $flop}]]
    set moved 0
    foreach entry $order {
        lassign $entry wanted flop_name
        set inst [$block findInst $flop_name]
        set width [[$inst getMaster] getWidth]
        set target [expr {$wanted - $width / 2}]
        set best ""
        foreach row $band {
            set x [first_fit $row $target $width]
            if {$x eq ""} continue
            set row_box [$row getBBox]
            set cost [expr {abs($x - $target) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $edge)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
        if {$best eq ""} {
            error "no room in the channel for $flop_name of $name"
        }
        lassign $best cost row x
        put_in_row $inst $row $x 0
        set moved [expr {max($moved, abs($x - $target))}]
    }
    ::mqe::log [format "%d boundary registers of %s placed in front of its pins, at most %.3f um aside" \
        [llength $order] $name [::mqe::microns $moved]]
}

# Place the replacement port registers at the rep pins
# Each rep port's registers stand in the channel rows nearest that port's pins, u_slice0's
# and u_slice1's at the west end of the shared channel and the others at the foot of the
# channel beside their slice. Left to the placer, they were pushed out of the channel's
# density limit into the top logic, and each word crossed the channel twice.
set pin_at [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^rep(\d)_(data|tag|valid|ready)(\[(\d+)\])?$} [$bterm getName] -> port kind - bit]} {
        set box [$bterm getBBox]
        dict set pin_at $port,$kind,$bit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set rep_bits [llength [dict keys $pin_at 0,data,*]]
set port_flops [dict create]
foreach inst [$block getInsts] {
    if {![::mqe::is_flop $inst]} continue
    set name [$inst getName]
    if {[regexp {^u_rep(\d)_port\.port_word\\?\[(\d+)\\?\]} $name -> port bit]} {
        set key [expr {$bit < $rep_bits ? "$port,data,$bit" : "$port,tag,[expr {$bit - $rep_bits}]"}]
    } elseif {[regexp {^u_rep(\d)_port\.port_valid\$} $name -> port]} {
        set key "$port,valid,"
    } else {
        continue
    }
    dict lappend port_flops $port [list {*}[dict get $pin_at $key] $name]
}

# Each register keeps room beside it for its output inverter and port buffer.
set spare [::mqe::dbu 1.08]
foreach port [lsort [dict keys $port_flops]] {
    set flops [lsort -index 1 -integer [lsort -index 0 -integer [dict get $port_flops $port]]]
    set moved 0
    foreach entry $flops {
        lassign $entry pin_x pin_y flop_name
        set inst [$block findInst $flop_name]
        set width [[$inst getMaster] getWidth]
        set target [expr {$pin_x - $width / 2}]
        set best ""
        foreach row $low_rows {
            set row_box [$row getBBox]
            set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
            if {abs($row_y - $pin_y) > [::mqe::dbu 40.0]} continue
            if {[$row_box xMax] < $pin_x - [::mqe::dbu 60.0] || [$row_box xMin] > $pin_x + [::mqe::dbu 60.0]} continue
            set x [first_fit $row $target [expr {$width + $spare}]]
            if {$x eq ""} {
                set x [first_fit $row [$row_box xMin] [expr {$width + $spare}]]
            }
            if {$x eq ""} continue
            set cost [expr {abs($x - $target) + abs($row_y - $pin_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
        if {$best eq ""} {
            error "no room near the rep$port pins for $flop_name"
        }
        lassign $best cost row x
        put_in_row $inst $row $x $spare
        set moved [expr {max($moved, $cost)}]
    }
    ::mqe::log [format "%d port registers of rep%s placed beside its pins, at most %.1f um away" \
        [llength $flops] $port [::mqe::microns $moved]]
}
