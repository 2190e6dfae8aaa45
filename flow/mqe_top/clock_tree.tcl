# Cloquet-MQE top level clock trunk and SRAM branches

source [file join [file dirname [info script]] .. common setup.tcl]

set block [::mqe::block]
set db [ord::get_db]

# Read the channel from the slices
# u_slice1 ends at the channel's south edge and u_slice0 starts at its north edge, which
# is also the notch's south edge.
set slice_height [[[$block findInst u_slice1] getBBox] yMax]
set step_y [[[$block findInst u_slice0] getBBox] yMin]
set notch_y $step_y
set middle_y [expr {($slice_height + $step_y) / 2}]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set detached $::mqe::detached_clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock budget at the slow corner, as late arrivals from the core_clk port in ps
set trunk_latency 250.0
set flop_latency 510.0
set sram_lead 45.0

# Chain buffers
# Chains use the tree's LVT buffers. Trimming swaps one stage at a time among the sizes,
# and leaves the last stage at BUFx4 or more, which keeps the slew at a slice pin in bounds.
set ::mqe::chain_master BUFx4_ASAP7_75t_L
set ::mqe::chain_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12}
set ::mqe::chain_flavour _ASAP7_75t_L

# Late arrival at a pin, which is the slow corner's
proc ::mqe::arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at $pin_name"
    }
    return $arrival
}

# Late arrivals at the top's core_clk flops
set ::mqe::clock_flops {}
foreach flop [::mqe::flops] {
    if {[::mqe::flop_clock $flop] eq "core_clk"} {
        lappend ::mqe::clock_flops [get_pins [$flop getName]/CLK]
    }
}
proc ::mqe::flop_arrivals {} {
    return [lmap pin $::mqe::clock_flops {get_property $pin arrival_max_rise}]
}

proc ::mqe::mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Estimate the wires of the nets that a step changed
# A whole-design estimate takes about 7 s and a chain is tried hundreds of times. Each net's
# estimate stands alone, so the nets that a swap or a new chain touches are estimated by
# themselves, and the whole design once a chain is done.
proc ::mqe::estimate_nets {nets} {
    foreach net [lsort -unique $nets] {
        if {$net ne "NULL"} {
            est::estimate_parasitic_net [sta::find_net [$net getName]]
        }
    }
}

# The nets of a tree cell's signal pins (its cells have inputs and outputs only)
proc ::mqe::inst_nets {inst} {
    return [lmap iterm [concat [::mqe::signal_iterms $inst input] [::mqe::signal_iterms $inst output]] {$iterm getNet}]
}

# Lay a chain of buffers from a net to its sinks
# The stages stand evenly along a path of two or more points, and the last drives the sinks.
proc ::mqe::path_point {path fraction} {
    set lengths {}
    set total 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend lengths $length
        set total [expr {$total + $length}]
    }
    set remaining [expr {$fraction * $total}]
    set index 0
    foreach length $lengths {
        if {$remaining <= $length || $index == [llength $lengths] - 1} {
            lassign [lindex $path $index] x0 y0
            lassign [lindex $path [expr {$index + 1}]] x1 y1
            set share [expr {$length > 0 ? min(1.0, $remaining / $length) : 1.0}]
            return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
        }
        set remaining [expr {$remaining - $length}]
        incr index
    }
}

proc ::mqe::build_chain {name driver sinks path count} {
    set block [::mqe::block]
    set net $driver
    set stages {}
    for {set stage 0} {$stage < $count} {incr stage} {
        set fraction [expr {$count == 1 ? 1.0 : double($stage) / ($count - 1)}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::mqe::chain_master] ${name}_$stage]
        $inst setLocation {*}[::mqe::path_point $path $fraction]
        $inst setPlacementStatus PLACED
        [::mqe::pin $inst A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$stage]
        $net setSigType CLOCK
        [::mqe::pin $inst Y] connect $net
        lappend stages $inst
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    return $stages
}

proc ::mqe::remove_chain {stages} {
    set nets {}
    foreach inst $stages {
        lappend nets [[::mqe::pin $inst Y] getNet]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
    }
}

# Build a chain to its target arrival
# The stage count comes from the delay per stage of the last try, and then from the counts
# between the nearest below and above the target until they are neighbours. The count above
# is built and resized, and the one below as well if that leaves more than 2 ps; the one that
# ends nearer is kept. measure is a command that returns the arrival that the target is for.
proc ::mqe::try_chain {name driver sinks path count measure} {
    set stages [::mqe::build_chain $name $driver $sinks $path $count]
    ::mqe::estimate_nets [concat [list $driver] [lmap inst $stages {[::mqe::pin $inst Y] getNet}]]
    set value [{*}$measure]
    set driver_arrival [::mqe::arrival ${name}_0/A]
    ::mqe::remove_chain $stages
    return [list $value $driver_arrival]
}

proc ::mqe::tune_chain {name driver sinks path target measure} {
    set count 4
    set tried {}
    while {1} {
        lassign [::mqe::try_chain $name $driver $sinks $path $count $measure] value driver_arrival
        dict set tried $count $value
        set per_stage [expr {max(5.0, ($value - $driver_arrival) / $count)}]
        set next [expr {max(1, $count + round(($target - $value) / $per_stage))}]
        if {$next == $count || [dict exists $tried $next]} break
        set count $next
    }

    # The nearest counts on each side of the target, made neighbours
    while {1} {
        set below ""
        set above ""
        dict for {tried_count tried_value} $tried {
            if {$tried_value <= $target && ($below eq "" || $tried_count > $below)} {
                set below $tried_count
            }
            if {$tried_value > $target && ($above eq "" || $tried_count < $above)} {
                set above $tried_count
            }
        }
        if {$below eq "" && $above ne "" && $above > 1} {
            set count [expr {$above - 1}]
        } elseif {$above eq "" && $below ne ""} {
            if {$below >= 64} {
                error "$name: 64 stages stay ahead of the target $target"
            }
            set count [expr {$below + 1}]
        } elseif {$below ne "" && $above ne "" && $above - $below > 1} {
            set count [expr {($below + $above) / 2}]
        } else {
            break
        }
        dict set tried $count [lindex [::mqe::try_chain $name $driver $sinks $path $count $measure] 0]
    }
    set candidates {}
    foreach count [list $above $below] {
        if {$count ne ""} {
            lappend candidates $count
        }
    }

    # Resize the count above the target, and the one below if need be
    # The chain's BUFx4 is the slowest of the sizes, so resizing takes delay away and never
    # adds it: a chain that comes out late can be brought in, one that comes out early not.
    set best_count ""
    set best_error ""
    foreach count $candidates {
        set stages [::mqe::build_chain $name $driver $sinks $path $count]
        set error [::mqe::resize_chain $stages $target $measure]
        ::mqe::log [format "%s: %d stages at %.1f ps, %.1f after resizing" $name $count [dict get $tried $count] [expr {$target + $error}]]
        if {$best_error eq "" || abs($error) < abs($best_error)} {
            set best_count $count
            set best_error $error
        }
        ::mqe::remove_chain $stages
        if {abs($error) <= 2.0} break
    }
    set count $best_count
    set stages [::mqe::build_chain $name $driver $sinks $path $count]
    ::mqe::resize_chain $stages $target $measure
    estimate_parasitics -placement
    ::mqe::log [format "%s: %d stages, %.1f ps against %.1f" $name $count [{*}$measure] $target]
    dict set ::mqe::tuned $name [list $target $measure]
    return $stages
}
set ::mqe::tuned [dict create]

# Resize a chain's stages towards a target and return what is left of the error
proc ::mqe::resize_chain {stages target measure} {
    ::mqe::estimate_nets [concat {*}[lmap inst $stages {::mqe::inst_nets $inst}]]
    set error [expr {[{*}$measure] - $target}]
    set count [llength $stages]
    for {set stage [expr {$count - 1}]} {$stage >= 0 && abs($error) > 1.0} {incr stage -1} {
        set inst [lindex $stages $stage]
        set best [list $error [[$inst getMaster] getName]]
        foreach size $::mqe::chain_sizes {
            if {$stage == $count - 1 && $size in {BUFx2 BUFx3}} continue
            $inst swapMaster [[ord::get_db] findMaster $size$::mqe::chain_flavour]
            ::mqe::estimate_nets [::mqe::inst_nets $inst]
            set trial [expr {[{*}$measure] - $target}]
            if {abs($trial) < abs([lindex $best 0])} {
                set best [list $trial $size$::mqe::chain_flavour]
            }
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        ::mqe::estimate_nets [::mqe::inst_nets $inst]
        set error [lindex $best 0]
    }
    return $error
}

# Find the register tree's roots
# The tree builder drives its root buffers straight from the port, one for the clock gates
# and one for the flops that no gate serves. Each root's flops are found by tracing their
# clock pins back to it.
set port_net [[$block findBTerm core_clk] getNet]
set roots [::mqe::loads $port_net]
if {![llength $roots]} {
    error "core_clk drives no tree"
}
set root_names [lmap iterm $roots {[$iterm getInst] getName}]
set groups [dict create]
foreach pin $::mqe::clock_flops {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [::mqe::driver $net]
        if {$source eq "NULL" || [::mqe::is_bterm $source]} break
        set inst [$source getInst]
        if {[$inst getName] in $root_names} {
            dict lappend groups [$inst getName] $pin
            break
        }
        set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? [::mqe::pin $inst CLK] : [lindex [::mqe::signal_iterms $inst input] 0]}]
        set net [$input getNet]
    }
}
proc ::mqe::group_mean {pins} {
    return [::mqe::mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
}
foreach iterm $roots {
    set name [[$iterm getInst] getName]
    if {![dict exists $groups $name]} {
        error "no flops found behind the tree root $name"
    }
    set pins [dict get $groups $name]
    set root_pin($name) $name/[[$iterm getMTerm] getName]
    set tree_delay($name) [expr {[::mqe::group_mean $pins] - [::mqe::arrival $root_pin($name)]}]
    ::mqe::log [format "tree root %s: %d flops, %.1f ps past it" $name [llength $pins] $tree_delay($name)]
}

# Buffer the port
# One buffer at the inner corner takes the port's load, so that every chain behind it sees
# a fixed driver. The tree's roots move behind it first, because their long wire on the
# port would slow every chain tuned before them.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set corner_x [expr {[$port_box xMin] - [::mqe::dbu 2.0]}]
set corner_y [expr {$notch_y - [::mqe::dbu 2.0]}]
set root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] core_clk_root]
$root setLocation $corner_x $corner_y
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block core_clk_root_net]
$root_net setSigType CLOCK
[::mqe::pin $root A] connect $port_net
[::mqe::pin $root Y] connect $root_net
foreach iterm $roots {
    $iterm disconnect
    $iterm connect $root_net
}
estimate_parasitics -placement

# Delay the register trees
# A chain from the corner to each root brings its flops to their latency. A tree's own
# delay shifts a little with the slew at its root, so the chain is built again against the
# measured average of its flops until that is within 2 ps.
set stem_net ""
set largest 0
foreach iterm $roots {
    set name [[$iterm getInst] getName]
    set pins [dict get $groups $name]
    set box [[$iterm getInst] getBBox]
    set target [expr {$flop_latency - $tree_delay($name)}]
    for {set round 0} {$round < 3} {incr round} {
        set stem [::mqe::tune_chain ${name}_stem $root_net [list $iterm] \
            [list [list $corner_x $corner_y] [list [$box xMin] [$box yMin]]] $target [list ::mqe::arrival $root_pin($name)]]
        set mean [::mqe::group_mean $pins]
        ::mqe::log [format "flops behind %s at %.1f ps on average" $name $mean]
        if {abs($mean - $flop_latency) <= 2.0 || $round == 2} break
        set target [expr {$target + $flop_latency - $mean}]
        ::mqe::remove_chain $stem
    }
    if {[llength $pins] > $largest} {
        set largest [llength $pins]
        set stem_net [[::mqe::pin [lindex $stem end] Y] getNet]
        set root_at [list [$box xMin] [$box yMin]]
    }
}

# Bring in the far leaves
# The tree builder leaves the boundary registers at the far ends of the channel up to 60 ps
# late. A leaf buffer whose flops average more than 12 ps past the latency is driven
# instead by a chain of its own from the corner, tuned to their average.
set leaves [dict create]
foreach pin $::mqe::clock_flops {
    set driver [::mqe::driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "NULL" || [::mqe::is_bterm $driver] || ![::mqe::is_repeater [$driver getInst]]} continue
    dict lappend leaves [[$driver getInst] getName] $pin
}
proc ::mqe::behind_gate {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [::mqe::driver [[lindex [::mqe::signal_iterms $inst input] 0] getNet]]
        if {$source eq "NULL" || [::mqe::is_bterm $source]} {
            return 0
        }
        set inst [$source getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set moved 0
dict for {leaf pins} $leaves {
    set inst [$block findInst $leaf]
    if {$leaf in $root_names || [::mqe::behind_gate $inst] || [::mqe::group_mean $pins] <= $flop_latency + 12.0} continue
    set input [lindex [::mqe::signal_iterms $inst input] 0]
    set old_net [$input getNet]
    set box [$inst getBBox]
    ::mqe::tune_chain [::mqe::leaf_base $leaf]_feed $root_net [list $input] \
        [list [list $corner_x $middle_y] [list [$box xMin] [$box yMin]]] $flop_latency [list ::mqe::group_mean $pins]
    incr moved

    # Remove tree buffers that drive nothing now
    while {![llength [::mqe::loads $old_net]]} {
        set source [::mqe::driver $old_net]
        if {$source eq "NULL" || [::mqe::is_bterm $source] || ![::mqe::is_repeater [$source getInst]]} break
        set next [[lindex [::mqe::signal_iterms [$source getInst] input] 0] getNet]
        odb::dbInst_destroy [$source getInst]
        odb::dbNet_destroy $old_net
        set old_net $next
    }
}
::mqe::log "$moved far leaves fed from the corner"
estimate_parasitics -placement

# Delay the early leaves
# The tree builder leaves some leaves 40 ps ahead of the latency, most of them near the
# corner (the tracker's, behind its clock gates). Each leaf, a buffer or a clock gate that
# drives flops, whose flops average more than 6 ps ahead gets one or two delay cells in
# front of it, chosen from each cell's delay measured once on the first such leaf. The ECO
# trims every leaf on the extracted wires.
set drivers [dict create]
foreach pin $::mqe::clock_flops {
    set driver [::mqe::driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "NULL" || [::mqe::is_bterm $driver]} continue
    dict lappend drivers [[$driver getInst] getName] $pin
}
set delay_cells {BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
set cell_delays [dict create]
set delayed 0
dict for {leaf pins} $drivers {
    set inst [$block findInst $leaf]
    if {$inst eq "NULL" || $leaf in $root_names} continue
    if {[llength [::mqe::chain_stages [::mqe::leaf_base $leaf]_feed]]} continue
    set before [::mqe::group_mean $pins]
    set deficit [expr {$flop_latency - $before}]
    if {$deficit <= 6.0} continue

    # Put a delay cell in front of the leaf
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set input [::mqe::pin $inst CLK]
    } else {
        set input [lindex [::mqe::signal_iterms $inst input] 0]
    }
    set feed [$input getNet]
    set base [::mqe::leaf_base $leaf]_delay
    set cells {}
    foreach index {0 1} {
        set cell [odb::dbInst_create $block [$db findMaster [lindex $delay_cells 0]] ${base}_$index]
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${base}_net_$index]
        $net setSigType CLOCK
        $input disconnect
        [::mqe::pin $cell A] connect $feed
        [::mqe::pin $cell Y] connect $net
        $input connect $net
        set feed $net
        lappend cells $cell
        if {![dict size $cell_delays]} {
            foreach master $delay_cells {
                $cell swapMaster [$db findMaster $master]
                ::mqe::estimate_nets [::mqe::inst_nets $cell]
                dict set cell_delays $master [expr {[::mqe::group_mean $pins] - $before}]
            }
            ::mqe::log "delay cells in front of a leaf: $cell_delays"
        }
        set choices [lsort -real -index 0 [lmap master $delay_cells {list [expr {abs([dict get $cell_delays $master] - $deficit)}] $master}]]
        $cell swapMaster [$db findMaster [lindex $choices 0 1]]
        ::mqe::estimate_nets [::mqe::inst_nets $cell]
        set error [expr {$flop_latency - [::mqe::group_mean $pins]}]

        # Take the cell out again where it overshoots by more than the leaf lacked
        if {abs($error) >= abs($deficit)} {
            set upstream [[::mqe::pin $cell A] getNet]
            $input disconnect
            [::mqe::pin $cell A] disconnect
            [::mqe::pin $cell Y] disconnect
            $input connect $upstream
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            set cells [lrange $cells 0 end-1]
            ::mqe::estimate_nets [list $upstream]
            break
        }
        set deficit $error
        if {$deficit <= 6.0} break
    }
    if {![llength $cells]} continue
    incr delayed
    ::mqe::log [format "leaf %s at %.1f ps, delayed by %s to %.1f ps" $leaf $before \
        [join [lmap cell $cells {[$cell getMaster] getName}] " and "] [::mqe::group_mean $pins]]
}
::mqe::log "$delayed early leaves delayed"
estimate_parasitics -placement

# Branch the SRAMs off the stem
# Each SRAM clock pin gets a chain from the root of the larger tree to the logic in front
# of its pin, past the 1.08 um halo, to arrive ahead of the flops by the lead.
set sram_target [expr {[::mqe::mean [::mqe::flop_arrivals]] - $sram_lead}]
set gap [::mqe::dbu 2.2]
foreach entry $detached {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] getName] eq $::mqe::slice_master} continue
    set pin [::mqe::pin $inst $pin_name]
    set box [$pin getBBox]
    set macro_box [$inst getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set pin_x [expr {[$macro_box xMin] - $gap - [::mqe::dbu 1.0]}]
    } else {
        set pin_x [expr {[$macro_box xMax] + $gap}]
    }
    ::mqe::tune_chain [string map {. _} $inst_name]_clock $stem_net [list $pin] [list $root_at [list $pin_x $pin_y]] \
        $sram_target [list ::mqe::arrival $inst_name/$pin_name]
}

# Lay the trunk
# Each slice clock pin gets a chain of its own along the channel, from the corner to the
# row beside the pin. The trunk comes last, so that it is tuned with every other chain
# already loading the corner buffer.
foreach entry $detached {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] getName] ne $::mqe::slice_master} continue
    set pin [::mqe::pin $inst $pin_name]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {[$box yMin] > $middle_y ? $step_y - $row : $slice_height}]
    ::mqe::tune_chain ${inst_name}_trunk $root_net [list $pin] [list [list $corner_x $middle_y] [list $pin_x $pin_y]] \
        $trunk_latency [list ::mqe::arrival $inst_name/$pin_name]
}

# Legalize the chains
global_connect
detailed_placement
estimate_parasitics -placement

# Correct the stems after legalization
# Legalization moves the tree's buffers and shifts a tree by up to 10 ps. A stem whose flops
# now average more than 5 ps off is built once more against its measured offset. The SRAM
# branches hang on a stem too, so they move with it.
set corrected 0
foreach iterm $roots {
    set name [[$iterm getInst] getName]
    set pins [dict get $groups $name]
    set mean [::mqe::group_mean $pins]
    if {abs($mean - $flop_latency) <= 5.0} continue
    set stem [::mqe::chain_stages ${name}_stem]
    set sinks [::mqe::loads [[::mqe::pin [lindex $stem end] Y] getNet]]
    set target [expr {[::mqe::arrival $root_pin($name)] + $flop_latency - $mean}]
    set box [[$iterm getInst] getBBox]
    set from [[lindex $stem 0] getLocation]
    ::mqe::remove_chain $stem
    ::mqe::tune_chain ${name}_stem $root_net $sinks [list $from [list [$box xMin] [$box yMin]]] \
        $target [list ::mqe::arrival $root_pin($name)]
    incr corrected
}
if {$corrected} {
    detailed_placement
    estimate_parasitics -placement
}

# One channel foot a net
# The tree builder may hang registers at the feet of both south channels on one leaf,
# which cannot be routed (feet.tcl). The leaf's copy for the other channel moves from the
# channel's head to the middle of its loads, and a chain of its own feeds it from the
# corner, along the channel above the south row and down the channel, tuned to the latency
# of the flops that it serves. Left at the head, the copy drove 174 um of wire, with 335 ps
# of slew at its flop.
proc ::mqe::flop_clocks_behind {iterm} {
    set inst [$iterm getInst]
    if {[::mqe::is_flop $inst]} {
        return [list [get_pins [$inst getName]/CLK]]
    }
    set found {}
    foreach output [::mqe::signal_iterms $inst output] {
        foreach load [::mqe::loads [$output getNet]] {
            if {![::mqe::is_bterm $load]} {
                lappend found {*}[::mqe::flop_clocks_behind $load]
            }
        }
    }
    return $found
}
source [file join [file dirname [info script]] feet.tcl]
set copies [::mqe::split_feet "clock tree"]
estimate_parasitics -placement
foreach inst $copies {
    set output [lindex [::mqe::signal_iterms $inst output] 0]
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    set flops [::mqe::flop_clocks_behind $output]
    if {![llength $flops]} continue

    # Move the copy to its loads
    set loads [lmap iterm [::mqe::loads [$output getNet]] {::mqe::center [$iterm getInst]}]
    set load_y [expr {round([::mqe::mean [lmap point $loads {lindex $point 1}]])}]
    lassign [$inst getLocation] head_x head_y
    $inst setLocation $head_x $load_y
    ::mqe::estimate_nets [::mqe::inst_nets $inst]

    ::mqe::tune_chain [$inst getName]_feed $root_net [list [lindex [::mqe::signal_iterms $inst input] 0]] \
        [list [list $corner_x $middle_y] [list $head_x $middle_y] [list $head_x $load_y]] \
        $flop_latency [list ::mqe::group_mean $flops]
}
if {[llength $copies]} {
    detailed_placement
    estimate_parasitics -placement
}

# Resize the trunks and feeds after legalization
# Legalization shifts a chain by a few picoseconds. A trunk or feed that is now more than
# 2 ps off its target is resized in place, which moves its stages far less than a new chain.
set resized 0
dict for {name entry} $::mqe::tuned {
    if {![regexp {_(trunk|feed)$} $name]} continue
    lassign $entry target measure
    set stages [::mqe::chain_stages $name]
    if {![llength $stages]} {
        error "chain $name has no stages"
    }
    set before [{*}$measure]
    if {abs($before - $target) <= 2.0} continue
    ::mqe::resize_chain $stages $target $measure
    incr resized
    ::mqe::log [format "%s resized: %.1f to %.1f ps against %.1f" $name $before [{*}$measure] $target]
}
if {$resized} {
    detailed_placement
    estimate_parasitics -placement
}

# Keep the chains as built
# Repair leaves clock nets alone, and the chains are marked so that nothing resizes them.
# global_connect skips cells so marked, so their supply pins are connected first.
global_connect
foreach inst [$block getInsts] {
    if {[regexp {^(core_clk_root|.*_(stem|trunk|clock|feed|delay)_[0-9]+)$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Report the clock after legalization
set flops [::mqe::flop_arrivals]
::mqe::log [format "top flops: %d from %.1f to %.1f ps, %.1f on average" [llength $flops] \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [::mqe::mean $flops]]
foreach entry $detached {
    ::mqe::log [format "%s/%s at %.1f ps" {*}$entry [::mqe::arrival [join $entry /]]]
}

# Reread the constraints
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(MQE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Time the slices' outputs at their earliest
# Hold behind them is repaired here, before routing, and not on the routed top.
source [file join [file dirname [info script]] earliest.tcl]
::mqe::assign_slice_outputs

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
