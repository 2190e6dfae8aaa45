# Cloquet-MQE top level: one channel foot a net
#
# Below the top edge of the south row the top has room only in the channels between the
# slices, and it routes over a slice on M7 alone, which runs north and south. A net with
# pins in the feet of two channels must climb one channel, cross in the channel above the
# south row and come down the other. The global router's pattern routes keep to the box of
# each two-pin segment, and its maze routes to a margin around it, so they never find that
# detour, and such nets stayed as overflow across u_slice2. ::mqe::split_feet gives every
# further foot of such a net a buffer of its own at the head of that channel, so that each
# net reaches one foot at most and every segment has an L-shaped route that misses the
# slices. Sourcing this file defines the procedures. place.tcl runs them after global
# placement, before any buffer tree is built, feet_place.tcl after placement repair,
# clock_tree.tcl after the tree and global_route.tcl before global routing.

source [file join [file dirname [info script]] .. common setup.tcl]

# The south row's slices, the channels between them and the row's top edge, in DBU
proc ::mqe::south_channels {} {
    set block [::mqe::block]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::mqe::slice_master} {
            lappend slices $inst
        }
    }
    set bottom [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
    set row {}
    foreach inst $slices {
        if {[[$inst getBBox] yMin] == $bottom} {
            lappend row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
        }
    }
    set row [lsort -integer -index 0 $row]
    set top [tcl::mathfunc::min {*}[lmap entry $row {lindex $entry 2}]]
    set channels {}
    set core [$block getCoreArea]
    set left [$core xMin]
    foreach entry $row {
        lassign $entry x0 x1
        if {$x0 > $left} {
            lappend channels [list $left $x0]
        }
        set left $x1
    }
    if {[$core xMax] > $left} {
        lappend channels [list $left [$core xMax]]
    }
    return [list $top $channels]
}

# The channel whose foot holds a point, or -1 above the south row and in a slice
proc ::mqe::foot_of {x y top channels} {
    if {$y >= $top} {
        return -1
    }
    set index 0
    foreach channel $channels {
        lassign $channel x0 x1
        if {$x >= $x0 && $x <= $x1} {
            return $index
        }
        incr index
    }
    return -1
}

# The foot of a net's pin; block pins lie on a slice's edge and count as none
proc ::mqe::pin_foot {object top channels} {
    if {[::mqe::is_bterm $object]} {
        set box [[lindex [$object getBPins] 0] getBBox]
        return [::mqe::foot_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $top $channels]
    }
    set inst [$object getInst]
    if {[[$inst getMaster] isBlock]} {
        return -1
    }
    lassign [::mqe::center $inst] x y
    return [::mqe::foot_of $x $y $top $channels]
}

# Nets with pins in more than one foot, as {net {foot pins ...}}
proc ::mqe::nets_across_feet {} {
    lassign [::mqe::south_channels] top channels
    set found {}
    foreach net [[::mqe::block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set feet [dict create]
        foreach object [concat [$net getITerms] [$net getBTerms]] {
            set foot [::mqe::pin_foot $object $top $channels]
            if {$foot >= 0} {
                dict lappend feet $foot $object
            }
        }
        if {[dict size $feet] > 1} {
            lappend found [list $net $feet]
        }
    }
    return $found
}

# Give each further foot of every such net a driver at its channel's head
# Only one foot keeps its pins on the net. Where the driver is a buffer or an inverter,
# the other feet get copies of it on its input net, so that a clock tree's leaves keep
# their depth; otherwise they get a buffer on the net itself. Before the tree is built,
# clock nets are left to it (clocks 0). Returns the cells added.
proc ::mqe::split_feet {stage {clocks 1}} {
    set block [::mqe::block]
    set db [ord::get_db]
    lassign [::mqe::south_channels] top channels
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set added {}
    set kept 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set found 0
        foreach entry [::mqe::nets_across_feet] {
            lassign $entry net feet
            if {!$clocks && [$net getSigType] eq "CLOCK"} continue
            if {[$net isDoNotTouch]} {
                if {$pass == 0} {
                    ::mqe::log "$stage: [$net getName] reaches [dict size $feet] channel feet but is not to be touched"
                    incr kept
                }
                continue
            }
            incr found
            set source [::mqe::driver $net]
            # Keep the driver's foot on the net, or the foot with most pins when the driver
            # stands in none
            set keep -1
            set most 0
            dict for {foot pins} $feet {
                if {$source in $pins} {
                    set keep $foot
                    break
                }
                if {[llength $pins] > $most} {
                    set most [llength $pins]
                    set keep $foot
                }
            }
            set feed $net
            set master [$db findMaster [expr {[$net getSigType] eq "CLOCK" ? $::mqe::foot_clock_master : $::mqe::foot_master}]]
            if {$source ne "NULL" && ![::mqe::is_bterm $source] && [::mqe::is_repeater [$source getInst]]} {
                set feed [[lindex [::mqe::signal_iterms [$source getInst] input] 0] getNet]
                set master [[$source getInst] getMaster]
            }
            dict for {foot pins} $feet {
                if {$foot == $keep} continue
                lassign [lindex $channels $foot] x0 x1
                set base [string map {. _ [ _ ] _ / _ $ _} [$net getName]]_foot$foot
                set inst [odb::dbInst_create $block $master ${base}_buf]
                $inst setLocation [expr {($x0 + $x1) / 2}] [expr {$top + $row}]
                $inst setPlacementStatus PLACED
                set branch [odb::dbNet_create $block ${base}_net]
                $branch setSigType [$net getSigType]
                [lindex [::mqe::signal_iterms $inst input] 0] connect $feed
                [lindex [::mqe::signal_iterms $inst output] 0] connect $branch
                foreach pin $pins {
                    $pin disconnect
                    $pin connect $branch
                }
                ::mqe::log "$stage: [$net getName] reaches channel foot $foot with [llength $pins] pins, which now hang on ${base}_buf ([$master getName])"
                lappend added $inst
            }
        }
        if {!$found} break
    }
    ::mqe::log "$stage: [llength $added] cells at channel heads, $kept nets across channel feet left as they are"
    return $added
}

namespace eval ::mqe {
    variable foot_master BUFx4_ASAP7_75t_R
    variable foot_clock_master BUFx4_ASAP7_75t_L
}
