# Cloquet-MQE slice repair after the clock tree

source [file join [file dirname [info script]] .. common setup.tcl]

set block [::mqe::block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure clock arrivals as sign-off does
source [file join [file dirname [info script]] clock_arrival.tcl]
set flop_mean [::mqe::flop_mean]

# List the taps of the register tree
# A tap is a net that a tree buffer drives ahead of any clock gate.
set taps {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [::mqe::loads $net] {
        if {[::mqe::is_bterm $load]} continue
        set inst [$load getInst]
        if {![::mqe::is_repeater $inst]} continue
        set output [lindex [::mqe::signal_iterms $inst output] 0]
        if {[$output getNet] eq "NULL"} continue
        set arrival [::mqe::latency [get_pins [$inst getName]/[[$output getMTerm] getName]]]
        lappend taps [list [$output getNet] $arrival [::mqe::center $inst]]
        lappend nets [$output getNet]
    }
}
::mqe::log "[llength $taps] taps on the register tree"

# Report the flops against the clock pin
# The pin's arrival is read at the first tree buffer, beside the port.
set first [lindex [::mqe::loads [[$block findBTerm core_clk] getNet]] 0]
set pin_arrival [::mqe::latency [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]]]
::mqe::log [format "flops of core_clk at %.1f ps, %.1f ps after the slice clock pin" $flop_mean [expr {$flop_mean - $pin_arrival}]]

# Balance the branches
# The tree builder leaves the clock gates' branches up to 30 ps apart, and the flops that
# no gate serves some 20 ps ahead of them. Each branch that comes early gets a delay cell
# in front of its gate, or of its root buffer for the flops without a gate, so that every
# branch reaches its flops about 255 ps after the clock pin. Routing adds some 5 ps to
# that, and the ECO trims each branch on the extracted wires. The delay of each cell is
# measured on the first branch that needs one, and each later choice is checked by
# measurement too.
set branch_target [expr {$pin_arrival + 255.0}]
set delay_cells {BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L}

proc ::mqe::clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [::mqe::driver $net]
        if {$source eq "NULL" || [::mqe::is_bterm $source]} {
            return ""
        }
        set inst [$source getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[lindex [::mqe::signal_iterms $inst input] 0] getNet]
    }
    return ""
}

proc ::mqe::clock_root_of {iterm} {
    set net [$iterm getNet]
    set inst ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [::mqe::driver $net]
        if {$source eq "NULL" || [::mqe::is_bterm $source]} {
            return $inst
        }
        set inst [$source getInst]
        set net [[lindex [::mqe::signal_iterms $inst input] 0] getNet]
    }
    return ""
}

proc ::mqe::branch_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [::mqe::latency $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Group the flops by gate, and by root where no gate serves them
# The roots come first, because a root that also feeds gates moves their branches too.
set gated [dict create]
set ungated [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![::mqe::is_flop [$iterm getInst]]} continue
    set gate [::mqe::clock_gate_of $iterm]
    if {$gate ne ""} {
        dict lappend gated [list [$gate getName] CLK] $pin
    } elseif {[::mqe::flop_clock [$iterm getInst]] eq "core_clk"} {
        set root [::mqe::clock_root_of $iterm]
        if {$root ne ""} {
            dict lappend ungated [list [$root getName] [[[lindex [::mqe::signal_iterms $root input] 0] getMTerm] getName]] $pin
        }
    }
}
set branches [dict merge $ungated $gated]

# Sample five flops of each branch
set delays [dict create]
dict for {branch pins} $branches {
    lassign $branch head_name head_pin
    set step [expr {max(1, [llength $pins] / 5)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [lindex $pins $index]
    }
    set before [::mqe::branch_mean $sample]
    set deficit [expr {$branch_target - $before}]
    if {$deficit < 4.0} {
        ::mqe::log [format "branch of %s at %.1f ps, left as it is" $head_name $before]
        continue
    }

    # Put a delay cell in front of the branch
    set head [$block findInst $head_name]
    set clock_pin [::mqe::pin $head $head_pin]
    set feed [$clock_pin getNet]
    set cell [odb::dbInst_create $block [$db findMaster [lindex $delay_cells 0]] [string map {. _} $head_name]_clock_delay]
    $cell setLocation {*}[$head getLocation]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block [string map {. _} $head_name]_clock_delayed]
    $net setSigType CLOCK
    $clock_pin disconnect
    [::mqe::pin $cell A] connect $feed
    [::mqe::pin $cell Y] connect $net
    $clock_pin connect $net

    # Measure every cell once, then choose by the table
    if {![dict size $delays]} {
        foreach master $delay_cells {
            $cell swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            dict set delays $master [expr {[::mqe::branch_mean $sample] - $before}]
        }
        ::mqe::log "delay cells in front of a branch: $delays"
    }
    set ranked [lsort -real -index 0 [lmap master $delay_cells {list [expr {abs([dict get $delays $master] - $deficit)}] $master}]]
    set best {}
    foreach candidate [lrange $ranked 0 1] {
        set master [lindex $candidate 1]
        $cell swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set error [expr {[::mqe::branch_mean $sample] - $branch_target}]
        if {![llength $best] || abs($error) < abs([lindex $best 0])} {
            set best [list $error $master]
        }
    }
    lassign $best error master
    $cell swapMaster [$db findMaster $master]
    ::mqe::log [format "branch of %s at %.1f ps, delayed by a %s to %.1f ps from its target" $head_name $before $master $error]
}
estimate_parasitics -placement
set flop_mean [::mqe::flop_mean]
::mqe::log [format "flops of core_clk at %.1f ps, %.1f ps after the slice clock pin" $flop_mean [expr {$flop_mean - $pin_arrival}]]

# Hang each SRAM on the register tree
# Each SRAM gets a feed buffer beside a tap, which drives the wire across the slice with
# little load on the tree, and a driver beside its clock pin. The tap and the feed's size
# are chosen by measurement, so that the pin is clocked 45 ps ahead of the flops. The ECO
# trims it on the extracted wires. The wire and the two buffers take much the same time from
# any tap, so that time is measured once and the taps that then come nearest are tried.
set sram_lead 45.0
set feed_sizes {BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set target [expr {$flop_mean - $sram_lead}]

proc ::mqe::try_tap {feed tap size target sram_pin} {
    lassign $tap net arrival center
    [::mqe::pin $feed A] disconnect
    [::mqe::pin $feed A] connect $net
    $feed setLocation {*}$center
    $feed swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    return [expr {[::mqe::latency $sram_pin] - $target}]
}

# Choose a feed's tap and size
proc ::mqe::tune_feed {feed sram_pin target taps sizes} {
    # Measure the time from a middle tap
    set by_arrival [lsort -real -index 1 $taps]
    set middle [lindex $by_arrival [expr {[llength $by_arrival] / 2}]]
    set error [::mqe::try_tap $feed $middle [lindex $sizes 0] $target $sram_pin]
    set path [expr {$error + $target - [lindex $middle 1]}]

    # Try each feed size on the taps that come nearest
    # A tap that comes early can still serve through a smaller, slower feed.
    set ranked [lsort -real -index 0 [lmap tap $taps {list [expr {abs([lindex $tap 1] + $path - $target + 10.0)}] $tap}]]
    set best [list $error $middle [lindex $sizes 0]]
    foreach candidate [lrange $ranked 0 2] {
        set tap [lindex $candidate 1]
        foreach size $sizes {
            set error [::mqe::try_tap $feed $tap $size $target $sram_pin]
            if {abs($error) < abs([lindex $best 0])} {
                set best [list $error $tap $size]
            }
            if {$error > 5.0} break
        }
    }
    lassign $best error tap size
    ::mqe::try_tap $feed $tap $size $target $sram_pin
    ::mqe::log [format "[get_full_name $sram_pin] fed from %s through %s, %.1f ps from its target" [[lindex $tap 0] getName] $size $error]
}

foreach entry $::mqe::sram_clocks {
    set sram [$block findInst [lindex $entry 0]]
    set name [string map {. _} [$sram getName]]
    set pin [::mqe::pin $sram $::mqe::sram_clock_pin]
    set sram_pin [get_pins [$sram getName]/$::mqe::sram_clock_pin]

    # Place the driver in the channel in front of the pin
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] - [::mqe::dbu 1.0]}]
    if {[$sram getOrient] eq "MY"} {
        set x [expr {$x + [::mqe::dbu 1.5]}]
    } else {
        set x [expr {$x - [::mqe::dbu 3.0]}]
    }
    set driver [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ${name}_clock_driver]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [::mqe::pin $driver Y] connect $net
    $pin connect $net

    # Join a feed buffer to the driver
    set feed [odb::dbInst_create $block [$db findMaster [lindex $feed_sizes 0]] ${name}_clock_feed]
    $feed setPlacementStatus PLACED
    set line [odb::dbNet_create $block ${name}_clock_line]
    $line setSigType CLOCK
    [::mqe::pin $feed Y] connect $line
    [::mqe::pin $driver A] connect $line

    ::mqe::tune_feed $feed $sram_pin $target $taps $feed_sizes
}

# Tune again the feeds that later feeds have moved
# Feeds that share a tap load it, so an SRAM tuned early can drift by a few ps.
foreach entry $::mqe::sram_clocks {
    set sram_pin [get_pins [lindex $entry 0]/$::mqe::sram_clock_pin]
    set feed [$block findInst [string map {. _} [lindex $entry 0]]_clock_feed]
    if {abs([::mqe::latency $sram_pin] - $target) > 2.0} {
        ::mqe::tune_feed $feed $sram_pin $target $taps $feed_sizes
    }
}
estimate_parasitics -placement
foreach entry $::mqe::sram_clocks {
    set arrival [::mqe::latency [get_pins [lindex $entry 0]/$::mqe::sram_clock_pin]]
    ::mqe::log [format "%s clocked at %.1f ps, %.1f ps ahead of the flops" [lindex $entry 0] $arrival [expr {[::mqe::flop_mean] - $arrival}]]
}

# Reread the constraints
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(MQE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free the smallest delay cell for hold repair
# The platform bars every *xp* cell, the HB delay cells among them. HB1xp67 gives more
# hold delay for its area than a buffer. The larger ones took 131 ps at the slow corner
# on a replacement output, whose budget leaves the slice under 200 ps, and broke its setup.
unset_dont_use [get_lib_cells */HB1xp67*]

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
