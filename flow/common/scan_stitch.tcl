# Cloquet-MQE scan stitch by location

source [file join [file dirname [info script]] setup.tcl]

# Sort the flops by clock
set clock_of [::mqe::flop_clocks]
set by_clock [dict create]
foreach flop [::mqe::flops] {
    set clock [dict get $clock_of [$flop getName]]
    if {$clock ni $::mqe::scan_clocks} {
        error "[$flop getName] is clocked by '$clock', which no chain takes"
    }
    if {![regexp $::mqe::scan_flop_pattern [[$flop getMaster] getName]]} {
        error "[$flop getName] is still a [[$flop getMaster] getName]"
    }
    dict lappend by_clock $clock $flop
}

# Walk rows in a snake
# A snake row is eight cell rows tall, which keeps the hops short without zigzags.
proc snake {flops downward} {
    set row [::mqe::dbu 2.16]
    set keyed {}
    foreach flop $flops {
        lassign [::mqe::center $flop] x y
        set band [expr {$downward ? -($y / $row) : $y / $row}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Find the cell that clocks a flop
# Before the clock tree that is a clock gate or the port, after it a leaf buffer.
proc clock_driver {flop} {
    set source [::mqe::driver [[::mqe::pin $flop CLK] getNet]]
    if {$source eq "NULL"} {
        return ""
    }
    if {[::mqe::is_bterm $source]} {
        return [$source getName]
    }
    return [[$source getInst] getName]
}

proc distance {from flop} {
    lassign [::mqe::center $flop] x y
    return [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
}

# Order one clock's flops
# Flops that share a clock driver follow each other, so that a hop between two flops
# of different gated branches, whose clock arrivals differ, occurs only once a branch.
# Each branch is walked in a snake, and the next branch is the one whose start lies
# nearest to the last flop.
proc branch_order {flops start} {
    set branches [dict create]
    foreach flop $flops {
        dict lappend branches [clock_driver $flop] $flop
    }
    set walks [dict create]
    dict for {driver members} $branches {
        dict set walks $driver [list [snake $members 1] [snake $members 0]]
    }
    set order {}
    set here $start
    while {[dict size $walks]} {
        set best ""
        dict for {driver pair} $walks {
            foreach walk $pair {
                set gap [distance $here [lindex $walk 0]]
                if {$best eq "" || $gap < $best_gap} {
                    set best $walk
                    set best_gap $gap
                    set best_driver $driver
                }
            }
        }
        lappend order {*}$best
        set here [::mqe::center [lindex $best end]]
        dict unset walks $best_driver
    }
    return $order
}

# Cut each clock's order into its chains
# The order starts at the middle of the north edge, where the scan ports are.
set die [[::mqe::block] getDieArea]
set start [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMax]]
set chains [lrepeat [llength $::mqe::scan_clocks] {}]
foreach clock [lsort -unique $::mqe::scan_clocks] {
    set members [lsearch -all -exact $::mqe::scan_clocks $clock]
    set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
    set order [branch_order $flops $start]
    set count [llength $members]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $order] / $count}]
        set last [expr {($part + 1) * [llength $order] / $count - 1}]
        lset chains [lindex $members $part] [lrange $order $first $last]
    }
}

# Keep synchronizers whole
# A synchronizer's first stage may feed only its second stage, so that stage follows it
# in the chain, and no chain ends on a first stage.
set pairs 0
foreach flop [::mqe::flops] {
    set next [::mqe::synchronizer_next $flop $clock_of]
    if {$next eq "NULL"} continue
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        set at [lsearch -exact $chain $next]
        if {$at >= 0} {
            lset chains $index [lreplace $chain $at $at]
        }
    }
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        set at [lsearch -exact $chain $flop]
        if {$at >= 0} {
            lset chains $index [linsert $chain [expr {$at + 1}] $next]
        }
    }
    incr pairs
}
::mqe::log "$pairs synchronizer pairs kept together"

# Find the nets at both ends of a hop
proc output_net {flop} {
    set iterm [::mqe::pin $flop QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [::mqe::block] "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc input_net {port} {
    set net [[[::mqe::block] findBTerm $port] getNet]
    foreach load [::mqe::loads $net] {
        if {![::mqe::is_bterm $load] && [::mqe::is_repeater [$load getInst]]} {
            return [[lindex [::mqe::signal_iterms [$load getInst] output] 0] getNet]
        }
    }
    return $net
}

# Put a buffer in front of a port
# buffer_ports leaves out the outputs that the RTL ties low, so a scan port would meet its
# chain's last flop with no buffer between, and a hold repair of the port would have to
# delay that flop's own pins. The buffer is the kind that drives the other outputs.
# Returns the buffer's input.
proc port_buffer {bterm} {
    set block [::mqe::block]
    set master ""
    foreach other [$block getBTerms] {
        if {[$other getIoType] ne "OUTPUT" || [$other getNet] eq "NULL"} continue
        set source [::mqe::driver [$other getNet]]
        if {$source ne "NULL" && ![::mqe::is_bterm $source] && [::mqe::is_repeater [$source getInst]]} {
            set master [[$source getInst] getMaster]
            break
        }
    }
    if {$master eq ""} {
        error "no buffered output to copy for [$bterm getName]"
    }
    set input [[lindex [::mqe::signal_iterms [$source getInst] input] 0] getMTerm]
    set output [[lindex [::mqe::signal_iterms [$source getInst] output] 0] getMTerm]
    set name [regsub -all {[][]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master ${name}port_buffer]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - [::mqe::dbu 2.0]}]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block ${name}port]
    $bterm connect $port_net
    [$buffer findITerm [$output getName]] connect $port_net
    return [$buffer findITerm [$input getName]]
}

# Drive a scan port
# The RTL ties scan_out low. The load behind the port buffers moves from the tie cell, or
# from the last flop of an earlier stitch, to the chain's last flop.
proc drive_port {port net} {
    set bterm [[::mqe::block] findBTerm $port]
    set load $bterm
    set current [$bterm getNet]
    while {1} {
        set source [::mqe::driver $current]
        if {$source eq "NULL" || [::mqe::is_bterm $source] || ![::mqe::is_repeater [$source getInst]]} break
        set load [lindex [::mqe::signal_iterms [$source getInst] input] 0]
        set current [$load getNet]
    }
    $load disconnect
    if {[::mqe::is_bterm $load]} {
        set load [port_buffer $bterm]
    }
    $load connect $net
    if {$source ne "NULL" && ![::mqe::is_bterm $source] && [regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
        if {![llength [::mqe::loads [$source getNet]]]} {
            odb::dbInst_destroy [$source getInst]
        }
    }
}

# Connect the chains
foreach flop [::mqe::flops] {
    [::mqe::pin $flop SI] disconnect
}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {![llength $chain]} {
        error "chain $index has no flops"
    }
    set net [input_net "scan_in\[$index\]"]
    set length 0
    set previous {}
    foreach flop $chain {
        [::mqe::pin $flop SI] connect $net
        if {$previous ne ""} {
            lassign [::mqe::center $previous] x0 y0
            lassign [::mqe::center $flop] x1 y1
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set net [output_net $flop]
        set previous $flop
    }
    drive_port "scan_out\[$index\]" $net
    ::mqe::log [format "chain %d on %s: %d flops, %.0f um between them" $index [lindex $::mqe::scan_clocks $index] [llength $chain] [::mqe::microns $length]]
}
