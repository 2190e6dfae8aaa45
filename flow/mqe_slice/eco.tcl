# Cloquet-MQE slice ECO on the routed database

source [file join [file dirname [info script]] .. common setup.tcl]

set block [::mqe::block]
set db [ord::get_db]

# Time the routed slice
# The routed wires are extracted as in the final report. The flow's constraints are read
# again, so that the port budgets count from the registers' mean arrival on the routed
# tree and not from the register that was nearest it after the clock tree.
proc ::mqe::extract {} {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc ::mqe::report_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    ::mqe::log [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $label $setup $hold]
    return [list $setup $hold]
}

set ::clock_tree_built 1
read_sdc $::env(MQE_SDC)
::mqe::extract
lassign [::mqe::report_slack "routed"] setup hold

# Repair hold on the extracted parasitics
# The resizer times its repairs on global-route estimates, which read these port paths up
# to 40 ps better than the extracted wires do (an HB1xp67 took 17 to 28 ps there and 11 to
# 13 ps extracted). So each endpoint under the margin gets HB1xp67 delay cells in front of
# it here, one for every 10 ps it lacks, timed on the extracted wires. An endpoint whose
# setup slack could not take the cells is left alone. Hold is repaired to 5 ps, which flat
# timing may take from a block.
set hold_margin 5.0
set cell_delay 10.0
set cell_setup_cost 30.0

# Find the pin to delay for an endpoint
# An output port is delayed in front of its port buffer.
proc ::mqe::hold_pin {endpoint} {
    if {[get_property $endpoint direction] ne "output" || [string first / [get_full_name $endpoint]] >= 0} {
        return $endpoint
    }
    set net [get_nets -of_objects $endpoint]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    return [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
}

set added 0
for {set round 1} {$round <= 2} {incr round} {
    # Read the endpoints first, because later queries free the paths
    set failing {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 -slack_max $hold_margin] {
        lappend failing [list [get_property $path endpoint] [get_property $path slack]]
    }
    set repairs {}
    foreach entry $failing {
        lassign $entry endpoint slack
        set pin [::mqe::hold_pin $endpoint]
        if {[llength $pin] != 1} continue
        set count [expr {int(ceil(($hold_margin - $slack) / $cell_delay))}]
        set setup_slack [get_property $endpoint slack_max]
        if {$setup_slack < $count * $cell_setup_cost} {
            ::mqe::log [format "%s needs %d delay cells, but has only %.1f ps of setup slack" [get_full_name $endpoint] $count $setup_slack]
            continue
        }
        lappend repairs [list $pin $count]
    }
    if {![llength $repairs]} break
    ::mqe::log "round $round: [llength $repairs] endpoints under the hold margin"

    # Place the cells in front of each pin
    foreach repair [lsort -unique $repairs] {
        lassign $repair pin count
        set location [::mqe::center [[sta::sta_to_db_pin $pin] getInst]]
        for {set index 0} {$index < $count} {incr index} {
            incr added
            insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] \
                -location [lmap value $location {::mqe::microns $value}] \
                -buffer_name eco_hold$added -net_name eco_hold_net$added
        }
    }

    # Legalize only the new cells
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold* [$inst getName]]} {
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

    # Route the slice again
    # Detailed routing on top of kept wires broke the connectivity of untouched nets, so
    # every signal wire is removed and the slice is routed afresh, as in the route stage.
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
    ::mqe::extract
    lassign [::mqe::report_slack "after round $round"] setup hold
}
::mqe::log "$added delay cells added"
