# Cloquet-MQE ECO steps on a routed database

# Time the routed level
# The routed wires are extracted as in the final report. The flow's constraints are read
# again, so that the port budgets count from the registers' mean arrival on the routed
# tree and not from the register that was nearest it after the clock tree.
proc ::mqe::eco_time {} {
    set ::clock_tree_built 1
    read_sdc $::env(MQE_SDC)
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)

    # Annotate every corner
    # Extraction alone leaves the timer on wire load models, which count no wire at all.
    set spef $::env(RESULTS_DIR)/5_eco.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    ::mqe::log [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
}

# Repair slew and capacitance on the extracted wires
# The margin is in percent of each limit. Returns the cells that repair added or resized,
# for legalization.
proc ::mqe::eco_repair_design {margin} {
    set before [dict create]
    foreach inst [[::mqe::block] getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    repair_design -verbose -slew_margin $margin -cap_margin $margin
    set changed {}
    foreach inst [[::mqe::block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
    }
    ::mqe::log "[llength $changed] cells added or resized by design repair"
    return $changed
}

# Find the pin to delay for an endpoint
# An output port is delayed in front of its port buffer. A port driven by anything else
# is left alone, so that no register pin is delayed.
proc ::mqe::hold_pin {endpoint} {
    if {[get_property $endpoint direction] ne "output" || [string first / [get_full_name $endpoint]] >= 0} {
        return $endpoint
    }
    set source [::mqe::driver [[[::mqe::block] findBTerm [get_full_name $endpoint]] getNet]]
    if {$source eq "NULL" || [::mqe::is_bterm $source] || ![::mqe::is_repeater [$source getInst]]} {
        return ""
    }
    set input [lindex [::mqe::signal_iterms [$source getInst] input] 0]
    return [get_pins [[$source getInst] getName]/[[$input getMTerm] getName]]
}

# Plan the hold repair on the extracted wires
# Each endpoint within the margin of hold gets one HB1xp67 delay cell for every 10 ps it
# lacks (11 to 13 ps each, extracted). An endpoint whose setup slack could not take the
# cells is left alone. Returns a list of pins and cell counts.
proc ::mqe::eco_hold_repairs {hold_margin} {
    set cell_delay 10.0
    set cell_setup_cost 30.0
    set failing {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 -slack_max $hold_margin] {
        lappend failing [list [get_property $path endpoint] [get_property $path slack]]
    }
    set repairs {}
    foreach entry $failing {
        lassign $entry endpoint slack
        set pin [::mqe::hold_pin $endpoint]
        if {[llength $pin] != 1} {
            ::mqe::log "[get_full_name $endpoint] has no pin that a delay cell can serve"
            continue
        }
        set count [expr {int(ceil(($hold_margin - $slack) / $cell_delay))}]
        set setup_slack [get_property $endpoint slack_max]
        if {$setup_slack < $count * $cell_setup_cost} {
            ::mqe::log [format "%s needs %d delay cells, but has only %.1f ps of setup slack" [get_full_name $endpoint] $count $setup_slack]
            continue
        }
        lappend repairs [list $pin $count]
    }
    ::mqe::log "[llength $repairs] endpoints to repair"
    return $repairs
}

# Place the delay cells in front of each pin
# A cell starts at the centre of the cell it delays. With at_macro_pins, a cell in front
# of a macro's pin starts at the pin instead, since a hardened block's centre lies far
# from its pin edge.
proc ::mqe::eco_add_delay_cells {repairs {at_macro_pins 0}} {
    set added 0
    foreach repair [lsort -unique $repairs] {
        lassign $repair pin count
        set iterm [sta::sta_to_db_pin $pin]
        set location [lmap value [::mqe::center [$iterm getInst]] {::mqe::microns $value}]
        if {$at_macro_pins && [[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
            set location [list [::mqe::microns [expr {([$box xMin] + [$box xMax]) / 2}]] [::mqe::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        for {set index 0} {$index < $count} {incr index} {
            incr added
            insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] -location $location \
                -buffer_name eco_hold$added -net_name eco_hold_net$added
        }
    }
    ::mqe::log "$added delay cells added"
}

# Legalize only the new cells and the cells named as changed
proc ::mqe::eco_legalize {{changed {}}} {
    set block [::mqe::block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold* [$inst getName]] && [$inst getName] ni $changed} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

# Route the level again
# Extraction drops the router's patches, and detailed routing on top of kept wires broke
# the connectivity of untouched nets, so every signal wire is removed and the level is
# routed afresh, as in the route stage. The result is timed by the final report.
proc ::mqe::eco_reroute {} {
    foreach net [[::mqe::block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
