# Cloquet-MQE ECO steps on a routed database

# Time the routed level
# The wires are extracted by extract.tcl in a session of its own, since extraction in this
# session drops the router's patches from the database that the ECO writes. The flow's
# constraints are read again, so that the port budgets count from the registers' mean
# arrival on the routed tree and not from the register that was nearest it after the tree.
proc ::mqe::eco_time {} {
    set ::clock_tree_built 1
    read_sdc $::env(MQE_SDC)
    set_propagated_clock [all_clocks]
    set spef $::env(RESULTS_DIR)/5_eco.spef
    if {![file exists $spef]} {
        error "no extracted wires in $spef"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    ::mqe::log [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
}

# Take the backslashes out of names
# A name built from an escaped one kept a backslash before each underscore
# (clkbuf_leaf_1_u_steer_g_slice\_3\__boundary_clock_delay_0), which the SPEF reader rejects.
# Extraction and the ECO rename them alike, so the extracted wires keep their names.
proc ::mqe::plain_names {} {
    set renamed 0
    foreach object [concat [[::mqe::block] getInsts] [[::mqe::block] getNets]] {
        set name [$object getName]
        if {[string first "\\_" $name] < 0} continue
        $object rename [string map {"\\_" _} $name]
        incr renamed
    }
    ::mqe::log "$renamed names without backslashes before underscores"
}

# Threshold flavours
# The platform's flavours of a cell (SL, L and R, fastest first) share one footprint and
# one pin layout, so a swap among them moves no cell and no wire.
proc ::mqe::flavours {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem]} {
        return {}
    }
    set found {}
    foreach flavour {SL L R} {
        if {[[ord::get_db] findMaster $stem$flavour] ne "NULL"} {
            lappend found $stem$flavour
        }
    }
    return $found
}

# Swap a cell's flavour, the tree's kept chains included
proc ::mqe::swap_flavour {inst master_name} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    $inst setDoNotTouch $kept
}

# Mean late arrival of a group of clock pins at the slow corner, in ps
proc ::mqe::mean_late {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Trim a group of cells towards a target by flavour
# Each round tries every other flavour of every cell and keeps the single swap that brings
# the measure nearest the target, until no swap helps or the measure is within 1 ps.
# measure is a command that returns the value that the target is for. Returns the error.
proc ::mqe::eco_flavour_trim {cells target measure} {
    set error [expr {[{*}$measure] - $target}]
    for {set round 0} {$round < 24 && abs($error) > 1.0} {incr round} {
        set best {}
        foreach inst $cells {
            set current [[$inst getMaster] getName]
            foreach master [::mqe::flavours $current] {
                if {$master eq $current} continue
                ::mqe::swap_flavour $inst $master
                set trial [expr {[{*}$measure] - $target}]
                if {abs($trial) < abs($error) && (![llength $best] || abs($trial) < abs([lindex $best 0]))} {
                    set best [list $trial $inst $master]
                }
            }
            ::mqe::swap_flavour $inst $current
        }
        if {![llength $best]} break
        lassign $best error inst master
        ::mqe::swap_flavour $inst $master
    }
    return $error
}

# Fit a chain to a target by flavour
# The single swaps of eco_flavour_trim can stop short where no one swap brings the measure
# nearer but two would. A chain's delay is close to the sum of its stages' delays, so each
# round measures what every other flavour of each stage adds on its own, takes the
# combination of flavours whose summed change lands nearest the target (the fewest swaps
# among equals), applies it and measures again. It keeps the best combination measured and
# stops when a round brings nothing better or the measure is within 0.5 ps. The search is
# over every combination, so it suits short chains. Returns the error.
proc ::mqe::eco_flavour_fit {cells target measure} {
    set best_masters [lmap inst $cells {[$inst getMaster] getName}]
    set best_error [expr {[{*}$measure] - $target}]
    for {set round 0} {$round < 4 && abs($best_error) > 0.5} {incr round} {
        # Each reachable change, to 0.1 ps, with its swaps: {change swaps masters}
        set reach [dict create 0 [list 0.0 0 {}]]
        foreach inst $cells current $best_masters {
            set options [list [list 0.0 $current]]
            foreach master [::mqe::flavours $current] {
                if {$master eq $current} continue
                ::mqe::swap_flavour $inst $master
                lappend options [list [expr {[{*}$measure] - $target - $best_error}] $master]
                ::mqe::swap_flavour $inst $current
            }
            set next [dict create]
            dict for {key entry} $reach {
                lassign $entry change swaps masters
                foreach option $options {
                    lassign $option step master
                    set total [expr {$change + $step}]
                    set count [expr {$swaps + ($master ne $current)}]
                    set slot [expr {round($total * 10)}]
                    if {![dict exists $next $slot] || [lindex [dict get $next $slot] 1] > $count} {
                        dict set next $slot [list $total $count [concat $masters [list $master]]]
                    }
                }
            }
            set reach $next
        }
        set chosen {}
        dict for {key entry} $reach {
            set miss [expr {abs($best_error + [lindex $entry 0])}]
            if {![llength $chosen] || $miss < [lindex $chosen 0] - 1e-9 ||
                ($miss < [lindex $chosen 0] + 1e-9 && [lindex $entry 1] < [lindex $chosen 1 1])} {
                set chosen [list $miss $entry]
            }
        }
        set masters [lindex $chosen 1 2]
        foreach inst $cells master $masters {
            ::mqe::swap_flavour $inst $master
        }
        set error [expr {[{*}$measure] - $target}]
        if {abs($error) >= abs($best_error)} {
            foreach inst $cells master $best_masters {
                ::mqe::swap_flavour $inst $master
            }
            break
        }
        set best_masters $masters
        set best_error $error
    }
    return $best_error
}

# Repair hold by flavour
# The cells of each failing endpoint's worst hold path are made one flavour slower at a
# time, from the endpoint back, where the setup slack through the cell stays above
# setup_keep. Clock cells are left alone. Returns the endpoints still within the margin.
# The timer's pin and worst slacks go stale across flavour swaps (the worst setup slack
# read -1188 ps where every path met by 32 ps), so every slack here is read from a path.
proc ::mqe::path_slack {kind args} {
    set path [lindex [find_timing_paths -path_delay $kind {*}$args] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

proc ::mqe::eco_flavour_hold {margin setup_keep} {
    sta::arrivals_invalid
    set swaps 0
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 2000 -slack_max $margin] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set left {}
    foreach name [lsort -unique $endpoints] {
        set endpoint [get_pins -quiet $name]
        if {![llength $endpoint]} {
            set endpoint [get_ports $name]
        }
        for {set attempt 0} {$attempt < 24} {incr attempt} {
            set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
            if {$path eq "" || [get_property $path slack] >= $margin} break
            set cells {}
            foreach point [lreverse [get_property $path points]] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
                lappend cells [list [$iterm getInst] $pin]
            }
            set swapped 0
            foreach entry $cells {
                lassign $entry inst pin
                set current [[$inst getMaster] getName]
                set choices [::mqe::flavours $current]
                set next [lindex $choices [expr {[lsearch $choices $current] + 1}]]
                if {$next eq "" || [$inst isDoNotTouch]} continue
                ::mqe::swap_flavour $inst $next
                if {[::mqe::path_slack max -through $pin] < $setup_keep} {
                    ::mqe::swap_flavour $inst $current
                    continue
                }
                incr swaps
                set swapped 1
                break
            }
            if {!$swapped} break
        }
        set slack [::mqe::path_slack min -to $endpoint]
        if {$slack < $margin} {
            lappend left [list $name $slack]
        }
    }
    ::mqe::log "hold: [llength [lsort -unique $endpoints]] endpoints within $margin ps, $swaps cells made slower, [llength $left] left"
    foreach entry $left {
        ::mqe::log [format "hold: %s left at %.1f ps" {*}$entry]
    }
    return $left
}
