# Cloquet-MQE slice ECO on the routed database

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

set block [::mqe::block]

# Time the routed slice
::mqe::eco_time

# Collect a clock cell's fanout
# Returns the clock cells behind an instance, itself included, and the flop clock pins
# that they reach.
proc ::mqe::clock_cone {inst} {
    set cells {}
    set flops {}
    set pending [list $inst]
    while {[llength $pending]} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend cells $cell
        foreach output [::mqe::signal_iterms $cell output] {
            foreach load [::mqe::loads [$output getNet]] {
                if {[::mqe::is_bterm $load]} continue
                set next [$load getInst]
                if {[::mqe::is_flop $next]} {
                    lappend flops [get_pins [$next getName]/CLK]
                } elseif {![[$next getMaster] isBlock]} {
                    lappend pending $next
                }
            }
        }
    }
    return [list $cells $flops]
}

# The clock cells within two stages of a branch's head
proc ::mqe::branch_top {head cells} {
    set found [list $head]
    set level [list $head]
    foreach depth {1 2} {
        set next {}
        foreach inst $level {
            foreach output [::mqe::signal_iterms $inst output] {
                foreach load [::mqe::loads [$output getNet]] {
                    if {![::mqe::is_bterm $load] && [$load getInst] in $cells} {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        lappend found {*}$next
        set level $next
    }
    return $found
}

# Trim each branch on the extracted wires
# Every clock gate's branch, and the root branch of the flops that no gate serves, is
# brought to 260 ps after the clock pin, as late arrivals at the slow corner, by the
# flavours of its head and the clock cells within two stages of it.
set first [lindex [::mqe::loads [[$block findBTerm core_clk] getNet]] 0]
set pin_arrival [get_property [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]] arrival_max_rise]
set branch_target [expr {$pin_arrival + 260.0}]
set heads {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *_clock_delay $name]} {
        lappend heads $inst
    } elseif {[regexp {^ICG} [[$inst getMaster] getName]] && [::mqe::clock_port [::mqe::pin $inst CLK]] eq "core_clk"} {
        set input_net [[::mqe::pin $inst CLK] getNet]
        set source [::mqe::driver $input_net]
        if {$source eq "NULL" || [::mqe::is_bterm $source] || ![string match *_clock_delay [[$source getInst] getName]]} {
            lappend heads $inst
        }
    }
}
set cones [dict create]
foreach head $heads {
    dict set cones [$head getName] [::mqe::clock_cone $head]
}

# Leave nested branches to their own heads
# A root's branch holds the gates that it feeds, so the largest branch goes first, and
# each branch keeps only the cells and flops that no inner head claims.
set order [lsort -integer -decreasing -index 1 [lmap head $heads {list $head [llength [lindex [dict get $cones [$head getName]] 1]]}]]
foreach entry $order {
    set head [lindex $entry 0]
    lassign [dict get $cones [$head getName]] cells flops
    set inner_cells {}
    set inner_flops {}
    foreach other $heads {
        if {$other eq $head || $other ni $cells} continue
        lassign [dict get $cones [$other getName]] other_cells other_flops
        lappend inner_cells {*}$other_cells
        lappend inner_flops {*}[lmap pin $other_flops {get_full_name $pin}]
    }
    set own_cells [lmap cell $cells {expr {$cell in $inner_cells ? [continue] : $cell}}]
    set own_flops [lmap pin $flops {expr {[get_full_name $pin] in $inner_flops ? [continue] : $pin}}]
    if {![llength $own_flops]} continue
    set before [::mqe::mean_late $own_flops]
    set error [::mqe::eco_flavour_trim [::mqe::branch_top $head $own_cells] $branch_target [list ::mqe::mean_late $own_flops]]
    ::mqe::log [format "branch of %s: %d flops at %.1f ps after the pin, %.1f after trimming" \
        [$head getName] [llength $own_flops] [expr {$before - $pin_arrival}] [expr {$branch_target + $error - $pin_arrival}]]
}

# Trim the SRAM clocks on the extracted wires
# Each pin's feed and driver take the flavours that bring it nearest 45 ps ahead of the
# flops' mean late arrival. Where the single swaps stop more than 1 ps off, the pair's
# combinations are searched, as at the top: on the layouts of 685506b the single swaps left
# u_def0 at 42.0 ps and u_quote1 at 47.7 ps, and flat timing then put the SRAMs of both
# levels within 12.9 ps of each other against the plan's 10.
set core_flops {}
foreach flop [::mqe::flops] {
    if {[::mqe::flop_clock $flop] eq "core_clk"} {
        lappend core_flops [get_pins [$flop getName]/CLK]
    }
}
set flop_mean [::mqe::mean_late $core_flops]
::mqe::log [format "flops of core_clk at %.1f ps, %.1f ps after the slice clock pin" $flop_mean [expr {$flop_mean - $pin_arrival}]]
set sram_lead 45.0
foreach driver [$block getInsts] {
    if {![string match *_clock_driver [$driver getName]]} continue
    set feed [$block findInst [string map {_clock_driver _clock_feed} [$driver getName]]]
    set sram [[lindex [::mqe::loads [[::mqe::pin $driver Y] getNet]] 0] getInst]
    set sram_pin [get_pins [$sram getName]/clk]
    set before [expr {$flop_mean - [get_property $sram_pin arrival_max_rise]}]
    set measure [list get_property $sram_pin arrival_max_rise]
    set error [::mqe::eco_flavour_trim [list $feed $driver] [expr {$flop_mean - $sram_lead}] $measure]
    if {abs($error) > 1.0} {
        set stopped $error
        set error [::mqe::eco_flavour_fit [list $feed $driver] [expr {$flop_mean - $sram_lead}] $measure]
        ::mqe::log [format "%s: single swaps stopped %.1f ps off, the combinations %.1f ps" [$sram getName] $stopped $error]
    }
    ::mqe::log [format "%s was %.1f ps ahead of the flops, %.1f ps after trimming" [$sram getName] $before [expr {$sram_lead - $error}]]
}

# Repair hold on the extracted wires
# The resizer times its repairs on global-route estimates, which read these port paths up
# to 40 ps better than the extracted wires do, and a block's hold reads 4 to 6 ps worse in
# flat timing. Hold is repaired here to 8 ps by flavour, so that no cell moves.
::mqe::eco_flavour_hold 8.0 10.0
sta::arrivals_invalid
::mqe::log [format "trimmed: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
