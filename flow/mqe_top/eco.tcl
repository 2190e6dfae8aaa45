# Cloquet-MQE top level ECO on the routed database

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] earliest.tcl]

set block [::mqe::block]

# Time the routed top
::mqe::plain_names
::mqe::eco_time
::mqe::assign_slice_outputs
report_check_types -max_slew -max_capacitance -violators

proc ::mqe::late {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Measure a chain's reach by flavour
# Returns the arrival with every stage at its fastest flavour and with every stage at its
# slowest, and leaves the chain as it was.
proc ::mqe::chain_reach {stages pin_name} {
    set kept [lmap inst $stages {[$inst getMaster] getName}]
    set reach {}
    foreach end {0 end} {
        foreach inst $stages {
            ::mqe::swap_flavour $inst [lindex [::mqe::flavours [[$inst getMaster] getName]] $end]
        }
        lappend reach [::mqe::late $pin_name]
    }
    foreach inst $stages master $kept {
        ::mqe::swap_flavour $inst $master
    }
    return $reach
}

# Trim the trunk on the extracted wires
# Routing moves each slice's clock pin by up to 25 ps against the tree's estimate, more on
# the long trunks. Every trunk is brought to one target by its stages' flavours: 250 ps,
# or the value nearest it that all four can reach.
set trunks [dict create]
foreach slice [::mqe::instances_of $::mqe::slice_master] {
    set name [$slice getName]
    set stages [::mqe::chain_stages ${name}_trunk]
    if {![llength $stages]} {
        error "no trunk found for $name"
    }
    dict set trunks $name $stages
}
set low 0.0
set high 1e9
dict for {name stages} $trunks {
    lassign [::mqe::chain_reach $stages $name/core_clk] fastest slowest
    ::mqe::log [format "%s/core_clk at %.1f ps, %.1f to %.1f ps by flavour" $name [::mqe::late $name/core_clk] $fastest $slowest]
    set low [expr {max($low, $fastest)}]
    set high [expr {min($high, $slowest)}]
}
set trunk_target [expr {$low > $high ? ($low + $high) / 2 : min(max(250.0, $low), $high)}]
dict for {name stages} $trunks {
    set before [::mqe::late $name/core_clk]
    set error [::mqe::eco_flavour_trim $stages $trunk_target [list ::mqe::late $name/core_clk]]
    ::mqe::log [format "%s/core_clk trimmed from %.1f to %.1f ps" $name $before [expr {$trunk_target + $error}]]
}

# Trim the leaves on the extracted wires
# The slice's ECO brings its flops 260 ps after its clock pin, so the top's flops aim at the
# trunk's target and 260 ps. Each leaf that drives flops is trimmed with its delay cells and
# its feed chain, where it has them.
set flop_target [expr {$trunk_target + 260.0}]
set leaves [dict create]
foreach flop [::mqe::flops] {
    if {[::mqe::flop_clock $flop] ne "core_clk"} continue
    set source [::mqe::driver [[::mqe::pin $flop CLK] getNet]]
    if {$source eq "NULL" || [::mqe::is_bterm $source]} continue
    dict lappend leaves [[$source getInst] getName] [get_pins [$flop getName]/CLK]
}
# Trim the gated branches on the extracted wires
# A clock gate, the buffers in front of it and those above its leaves serve the whole
# branch. The route moved the rep3 port's branch 50 ps early against the tree's estimate,
# more than its leaves can take, so each branch that drifted is trimmed there first. The
# gate takes part, as in the slice's ECO: on the final top of 8c58814, with the gates left
# at R, the rep1 port's branch stayed at 547.5 ps with its own buffers at SL, and a faster
# gate would have taken 14 ps from it at SS and 5 ps at FF.
set branches [dict create]
dict for {leaf pins} $leaves {
    set inst [$block findInst $leaf]
    for {set depth 0} {$depth < 16} {incr depth} {
        set input [lindex [::mqe::signal_iterms $inst input] 0]
        set source [::mqe::driver [$input getNet]]
        if {$source eq "NULL" || [::mqe::is_bterm $source]} break
        set inst [$source getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            dict lappend branches [$inst getName] $leaf
            break
        }
        if {![::mqe::is_repeater $inst]} break
    }
}
dict for {gate branch_leaves} $branches {
    set pins [concat {*}[lmap leaf $branch_leaves {dict get $leaves $leaf}]]
    set before [::mqe::mean_late $pins]
    if {abs($before - $flop_target) <= 5.0} continue

    # Collect the gate and the buffers that serve its branch alone
    set cells [list [$block findInst $gate]]
    set net [[::mqe::pin [$block findInst $gate] CLK] getNet]
    while {[llength [::mqe::loads $net]] == 1} {
        set source [::mqe::driver $net]
        if {$source eq "NULL" || [::mqe::is_bterm $source] || ![::mqe::is_repeater [$source getInst]]} break
        lappend cells [$source getInst]
        set net [[lindex [::mqe::signal_iterms [$source getInst] input] 0] getNet]
    }
    set below [list [[::mqe::pin [$block findInst $gate] GCLK] getNet]]
    while {[llength $below]} {
        set next {}
        foreach net $below {
            foreach load [::mqe::loads $net] {
                set inst [$load getInst]
                if {[::mqe::is_bterm $load] || ![::mqe::is_repeater $inst] || [$inst getName] in $branch_leaves} continue
                lappend cells $inst
                lappend next [[lindex [::mqe::signal_iterms $inst output] 0] getNet]
            }
        }
        set below $next
    }
    set error [::mqe::eco_flavour_trim $cells $flop_target [list ::mqe::mean_late $pins]]
    ::mqe::log [format "branch %s: %d flops from %.1f to %.1f ps by the gate and %d buffers" $gate [llength $pins] \
        $before [expr {$flop_target + $error}] [expr {[llength $cells] - 1}]]
}

# Trim the chains that feed clock gates alone
# A buffer whose loads are clock gates, or buffers that lead to clock gates alone, serves
# those gates' branches together, and the step above leaves it out. On the final top of
# 8c58814 two such buffers fed the gates of the rep0 and rep1 ports alone, and both
# branches stayed late (531.8 and 547.5 ps). Each chain is trimmed towards the flop target
# by the mean of all the flops below it, the chains that feed the most gates first.
proc ::mqe::gates_below {inst gates} {
    set found {}
    foreach load [::mqe::loads [[lindex [::mqe::signal_iterms $inst output] 0] getNet]] {
        if {[::mqe::is_bterm $load]} {
            return {}
        }
        set next [$load getInst]
        if {[$next getName] in $gates} {
            lappend found [$next getName]
        } elseif {[::mqe::is_repeater $next] && [llength [set below [::mqe::gates_below $next $gates]]]} {
            lappend found {*}$below
        } else {
            return {}
        }
    }
    return [lsort -unique $found]
}
set gate_names [dict keys $branches]
set chains [dict create]
foreach gate $gate_names {
    set net [[::mqe::pin [$block findInst $gate] CLK] getNet]
    while {1} {
        set source [::mqe::driver $net]
        if {$source eq "NULL" || [::mqe::is_bterm $source] || ![::mqe::is_repeater [$source getInst]]} break
        set inst [$source getInst]
        set below [::mqe::gates_below $inst $gate_names]
        if {![llength $below]} break
        if {[llength $below] > 1 && (![dict exists $chains $below] || $inst ni [dict get $chains $below])} {
            dict lappend chains $below $inst
        }
        set net [[lindex [::mqe::signal_iterms $inst input] 0] getNet]
    }
}
foreach below [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict keys $chains]] {
    set cells [dict get $chains $below]
    set pins {}
    foreach gate $below {
        lappend pins {*}[concat {*}[lmap leaf [dict get $branches $gate] {dict get $leaves $leaf}]]
    }
    set before [::mqe::mean_late $pins]
    if {abs($before - $flop_target) <= 5.0} continue
    set error [::mqe::eco_flavour_trim $cells $flop_target [list ::mqe::mean_late $pins]]
    ::mqe::log [format "chain of %d buffers in front of %s: %d flops from %.1f to %.1f ps" [llength $cells] \
        [join $below ", "] [llength $pins] $before [expr {$flop_target + $error}]]
}

set trimmed 0
dict for {leaf pins} $leaves {
    set cells [::mqe::leaf_cells $leaf {delay feed}]
    set before [::mqe::mean_late $pins]
    set error [::mqe::eco_flavour_trim $cells $flop_target [list ::mqe::mean_late $pins]]
    if {abs($before - $flop_target) > 3.0} {
        ::mqe::log [format "leaf %s: %d flops from %.1f to %.1f ps" $leaf [llength $pins] $before [expr {$flop_target + $error}]]
    }
    incr trimmed
}
set flop_pins [concat {*}[dict values $leaves]]
set flop_mean [::mqe::mean_late $flop_pins]
set arrivals [lmap pin $flop_pins {get_property $pin arrival_max_rise}]
::mqe::log [format "%d leaves trimmed: top flops %.1f to %.1f ps, %.1f on average, against %.1f" $trimmed \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $flop_mean $flop_target]

# Trim the SRAM clocks on the extracted wires
# The plan holds every SRAM 40 to 50 ps ahead of its level's flops and within 10 ps of every
# other SRAM of both levels. The slices' SRAMs are fixed by now, so each chain of the top's
# takes the flavours that bring its pin nearest the middle of the window that both rules
# leave, or midway between the two rules where they leave none. Aimed 45 ps ahead of the
# top's flops alone, the rebuild of be59ca0 put u_session_limits 10.9 ps after the earliest
# slice SRAM. Where the single swaps stop more than 1 ps off, the chain's combinations are
# searched.
set slice_srams [dict values [::mqe::slice_sram_arrivals]]
set slice_low [tcl::mathfunc::min {*}$slice_srams]
set slice_high [tcl::mathfunc::max {*}$slice_srams]
set window_low [expr {max($flop_mean - 50.0, $slice_high - 10.0)}]
set window_high [expr {min($flop_mean - 40.0, $slice_low + 10.0)}]
if {$window_low > $window_high} {
    ::mqe::log "no SRAM arrival meets both rules; the top's SRAMs are aimed between them"
}
set sram_target [expr {($window_low + $window_high) / 2}]
::mqe::log [format "slice SRAMs %.1f to %.1f ps, window %.1f to %.1f ps: the top's SRAMs aimed at %.1f ps, %.1f ps ahead of its flops" \
    $slice_low $slice_high $window_low $window_high $sram_target [expr {$flop_mean - $sram_target}]]
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ni [list $::mqe::class_master $::mqe::session_master]} continue
    set stages [::mqe::chain_stages [string map {. _} [$sram getName]]_clock]
    if {[llength $stages] < 2} {
        error "no clock chain found for [$sram getName]"
    }
    set pin_name [$sram getName]/clk
    set before [::mqe::late $pin_name]
    set error [::mqe::eco_flavour_trim $stages $sram_target [list ::mqe::late $pin_name]]
    if {abs($error) > 1.0} {
        set stopped $error
        set error [::mqe::eco_flavour_fit $stages $sram_target [list ::mqe::late $pin_name]]
        ::mqe::log [format "%s: single swaps stopped %.1f ps off, the combinations %.1f ps" [$sram getName] $stopped $error]
    }
    ::mqe::log [format "%s from %.1f to %.1f ps, %.1f ps ahead of the flops" [$sram getName] $before \
        [expr {$sram_target + $error}] [expr {$flop_mean - $sram_target - $error}]]
}

# Repair hold on the extracted wires
# Into a slice, flat timing reads hold up to 6 ps worse than the slice's view. The inputs
# are held against the reference register of both levels, as after global routing, with the
# lead measured on these wires and after the trims (port_reference.tcl); the delays are set
# back once hold is repaired.
source [file join [file dirname [info script]] port_reference.tcl]
::mqe::shift_input_holds 0 0.0
set hold_margin 10.0
set setup_keep 10.0
set left [::mqe::eco_flavour_hold $hold_margin $setup_keep]

# Step a cell through its flavours, one at a time
# direction is -1 for faster flavours and 1 for slower ones. Steps go on while the figure
# is short of its goal, where better says whether a lower or a higher figure is better. A
# step stands where measure then gives a better figure and test still holds; otherwise it
# is undone and the cell stays there. measure and test are read in the caller's frame.
# Returns the figure and the number of steps that stand.
proc ::mqe::step_flavours {inst direction figure better goal measure test} {
    set current [[$inst getMaster] getName]
    set choices [::mqe::flavours $current]
    set steps 0
    for {set index [expr {[lsearch $choices $current] + $direction}]} {$index >= 0 && $index < [llength $choices]} {incr index $direction} {
        if {$better eq "lower" ? ($figure <= $goal) : ($figure >= $goal)} break
        ::mqe::swap_flavour $inst [lindex $choices $index]
        sta::arrivals_invalid
        set trial [uplevel 1 $measure]
        if {($better eq "lower" ? $trial >= $figure : $trial <= $figure) || ![uplevel 1 [list expr $test]]} {
            ::mqe::swap_flavour $inst $current
            sta::arrivals_invalid
            break
        }
        set current [lindex $choices $index]
        set figure $trial
        incr steps
    }
    return [list $figure $steps]
}

# Speed up the capture clock of the endpoints left
# Where every data cell of a hold path is already at its slowest flavour, the capture flop's
# leaf and its delay cells take faster flavours, one swap at a time, as long as the leaf's
# flops keep the setup and hold margins (or what they had) and stay within 15 ps of the flop
# target. The tracker's ack_taken, behind the ack_ready port, was left at +4.5 ps after the
# leaf trims.
proc ::mqe::leaf_slack {kind pins} {
    set worst 1e9
    foreach pin $pins {
        set flop [get_full_name [get_cells -of_objects $pin]]
        if {$kind eq "max"} {
            set slack [::mqe::path_slack max -to [get_pins $flop/D]]
        } else {
            set slack [::mqe::path_slack min -from $pin]
        }
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}
foreach entry $left {
    lassign $entry name slack
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} continue
    set flop [[sta::sta_to_db_pin $endpoint] getInst]
    set source [::mqe::driver [[::mqe::pin $flop CLK] getNet]]
    if {$source eq "NULL" || [::mqe::is_bterm $source]} continue
    set leaf [[$source getInst] getName]
    if {![dict exists $leaves $leaf]} continue
    set pins [dict get $leaves $leaf]
    set cells [::mqe::leaf_cells $leaf delay]
    set setup_floor [expr {min($setup_keep, [::mqe::leaf_slack max $pins])}]
    set hold_floor [expr {min($hold_margin, [::mqe::leaf_slack min $pins])}]
    foreach inst $cells {
        set slack [lindex [::mqe::step_flavours $inst -1 $slack higher $hold_margin \
            {::mqe::path_slack min -to $endpoint} \
            {[::mqe::leaf_slack max $pins] >= $setup_floor && [::mqe::leaf_slack min $pins] >= $hold_floor
                && [::mqe::mean_late $pins] >= $flop_target - 15.0}] 0]
    }
    ::mqe::log [format "hold: %s at %.1f ps with its leaf %s at %.1f ps" $name $slack $leaf [::mqe::mean_late $pins]]
}

::mqe::restore_input_holds

# Hold the top's side of each slice port to its budget
# Flat timing judges every slice port against the budget of its group in the slice's
# constraints (port_groups.tcl), counted from the mean clock arrival at that instance's
# registers, while the top's own timer sees the slice's views, where a pin that feeds a
# register near it leaves the top more than its share. Each instance's register mean at a
# corner is its clock pin's arrival here plus the slice's register mean from its pin, timed
# alone at that corner (slice_outputs.tcl). An input must reach its pin by the group's
# setup budget less the margin at the slow corner: the cells of its path take faster
# flavours, from the start, while each keeps the hold margin or what it had. An output's
# paths into the top must hold for minus the group's hold budget plus the margin at both
# corners: their cells take slower flavours, from the endpoint back, while each keeps the
# setup margin. Clock cells are left alone. The ring ports' budgets leave microseconds, and
# the scan ports carry the flow's wider top budget in this session (constraints/mqe_top.sdc),
# so the functional core ports alone are held here. The margins are 20 ps for setup and
# 15 ps for hold: on the final layout of 4865719 this session's references lay 7 to 9 ps
# after flat timing's register means (slow and fast), and its arrivals at core_rst_n 4.5 to
# 23 ps before flat timing's.
source [file join [file dirname [info script]] .. common port_groups.tcl]
source [file join [file dirname [info script]] budgets.tcl]
set budget_setup_margin 20.0
set budget_hold_margin 15.0
set ::mqe::budget_means(fast) [::mqe::slice_means]
set means_slow $::env(RESULTS_DIR)/slice_clock_means_slow.txt
file delete $means_slow
::mqe::run_slice_session $::env(SLOW_LIB_FILES) slice_clock_means_slow.log \
    [list MQE_SLICE_OUTPUTS=$::env(RESULTS_DIR)/slice_outputs_slow.txt MQE_SLICE_MEANS=$means_slow]
set ::env(MQE_SLICE_MEANS) $means_slow
set ::mqe::budget_means(slow) [::mqe::slice_means]
set ::env(MQE_SLICE_MEANS) $::env(RESULTS_DIR)/slice_clock_means.txt

# How far an input's latest rise or fall at the slow corner lies past its limit, in ps, and
# the data cells of that path. A path found is freed by the next search, so each is read at
# once.
proc ::mqe::input_over {pin reference limit} {
    set worst {}
    foreach to {-rise_to -fall_to} {
        set path [lindex [find_timing_paths $to $pin -path_delay max -scenes slow] 0]
        if {$path eq ""} continue
        set over [expr {[get_property [lindex [get_property $path points] end] arrival] - $reference - $limit}]
        if {![llength $worst] || $over > [lindex $worst 0]} {
            set worst [list $over [::mqe::data_cells $path]]
        }
    }
    return $worst
}

# The data cells of a path as {inst output_pin}, from its start
proc ::mqe::data_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" || [$iterm getInst] eq "NULL"} continue
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lappend cells [list [$iterm getInst] $pin]
    }
    return $cells
}

set groups [::mqe::slice_port_groups [file join $::mqe::root constraints mqe_slice.sdc] func]
set slice_names [lmap inst [::mqe::instances_of $::mqe::slice_master] {$inst getName}]
set budget_swaps 0
set budget_left {}
dict for {key sides} $groups {
    lassign $key direction clock ports
    set patterns [lindex $ports end]
    if {$clock ne "core_clk" || [lsearch -glob $patterns scan_*] >= 0} continue
    foreach slice $slice_names {
        set pins [get_pins -quiet [lmap pattern $patterns {string cat $slice/ $pattern}]]
        if {![llength $pins]} {
            error "$slice has no $direction pin among $patterns"
        }
        if {$direction eq "in"} {
            # Setup of each input at the slow corner
            set limit [expr {[dict get $sides max] - $budget_setup_margin}]
            set reference [::mqe::slice_reference $slice $clock slow]
            foreach pin $pins {
                set name [get_full_name $pin]
                lassign [::mqe::input_over $pin $reference $limit] over cells
                if {$over eq "" || $over <= 0} continue
                set first $over
                foreach entry $cells {
                    lassign $entry inst cell_pin
                    if {[$inst isDoNotTouch]} continue
                    set hold_floor [expr {min($hold_margin, [::mqe::path_slack min -through $cell_pin])}]
                    lassign [::mqe::step_flavours $inst -1 $over lower 0.0 \
                        {lindex [::mqe::input_over $pin $reference $limit] 0} \
                        {[::mqe::path_slack min -through $cell_pin] >= $hold_floor}] over steps
                    incr budget_swaps $steps
                    if {$over <= 0} break
                }
                ::mqe::log [format "port budgets: %s setup %.1f ps over at first, %.1f ps after" $name $first $over]
                if {$over > 0} {
                    lappend budget_left [format "%s setup %.1f ps over" $name $over]
                }
            }
        } else {
            # Hold of each output's paths into the top at both corners
            set limit [expr {-[dict get $sides min] - $budget_hold_margin}]
            foreach corner {slow fast} {
                set reference [::mqe::slice_reference $slice $clock $corner]
                foreach {pin through} [concat {*}[lmap one $pins {list $one -rise_through $one -fall_through}]] {
                    set name [get_full_name $pin]
                    set short {}
                    foreach path [find_timing_paths $through $pin -path_delay min -scenes $corner \
                                      -group_path_count 50 -endpoint_path_count 1] {
                        set need [expr {[::mqe::point_arrival $path $name] - $reference - $limit}]
                        set slack [get_property $path slack]
                        if {$slack < $need} {
                            lappend short [list [get_property $path endpoint] $need $slack [lreverse [::mqe::data_cells $path]]]
                        }
                    }
                    foreach item $short {
                        lassign $item endpoint need slack cells
                        set first $slack
                        foreach entry $cells {
                            lassign $entry inst cell_pin
                            if {[$inst isDoNotTouch]} continue
                            lassign [::mqe::step_flavours $inst 1 $slack higher $need \
                                {::mqe::path_slack min $through $pin -to $endpoint -scenes $corner} \
                                {[::mqe::path_slack max -through $cell_pin] >= $setup_keep}] slack steps
                            incr budget_swaps $steps
                            if {$slack >= $need} break
                        }
                        ::mqe::log [format "port budgets: %s to %s hold at %s needs %.1f ps, %.1f at first, %.1f after" $name \
                            [get_full_name $endpoint] $corner $need $first $slack]
                        if {$slack < $need} {
                            lappend budget_left [format "%s to %s hold at %s %.1f ps short" $name \
                                [get_full_name $endpoint] $corner [expr {$need - $slack}]]
                        }
                    }
                }
            }
        }
    }
}
::mqe::log "port budgets: $budget_swaps flavour swaps, [llength $budget_left] paths left"
foreach entry $budget_left {
    ::mqe::log "port budgets: $entry"
}

# Speed up the drivers of slow edges
# A flavour swap cannot add a repeater, so the driver of a pin over the slew limit takes its
# fastest flavour, after hold repair so that hold repair does not slow it again.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set driver [::mqe::driver [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]]
    if {$driver eq "NULL" || [::mqe::is_bterm $driver]} continue
    set inst [$driver getInst]
    set current [[$inst getMaster] getName]
    set fastest [lindex [::mqe::flavours $current] 0]
    if {$fastest eq "" || $fastest eq $current} continue
    ::mqe::swap_flavour $inst $fastest
    ::mqe::log [format "%s: driver %s made %s, slew %.1f ps" $pin_name [$inst getName] $fastest \
        [get_property [get_pins $pin_name] slew_max]]
}

sta::arrivals_invalid
::mqe::log [format "trimmed: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -violators
