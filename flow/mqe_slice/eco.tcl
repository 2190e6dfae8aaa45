# Cloquet-MQE slice ECO on the routed database

source [file join [file dirname [info script]] .. common setup.tcl]

set block [::mqe::block]

# Time the routed slice
# The routed wires are extracted as in the final report. The flow's constraints are read
# again, so that the port budgets count from the registers' mean arrival on the routed
# tree and not from the register that was nearest it after the clock tree.
set ::clock_tree_built 1
read_sdc $::env(MQE_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
::mqe::log [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]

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
# The resizer times its repairs on global-route estimates, which read these port paths up
# to 40 ps better than the extracted wires do (an HB1xp67 took 17 to 28 ps there and 11 to
# 13 ps extracted). So each endpoint within 8 ps of hold gets HB1xp67 delay cells in front
# of it, one for every 10 ps it lacks. An endpoint whose setup slack could not take the
# cells is left alone. The 8 ps cover flat timing's 4 to 6 ps and the new routes.
set hold_margin 8.0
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

# Place the cells in front of each pin
set added 0
foreach repair [lsort -unique $repairs] {
    lassign $repair pin count
    set location [lmap value [::mqe::center [[sta::sta_to_db_pin $pin] getInst]] {::mqe::microns $value}]
    for {set index 0} {$index < $count} {incr index} {
        incr added
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] -location $location \
            -buffer_name eco_hold$added -net_name eco_hold_net$added
    }
}
::mqe::log "$added delay cells added"

# Trim the SRAM clocks on the extracted wires
# Routing moves the SRAM clock pins by a few ps against the flops, and two came out more
# than 50 ps ahead. Each pin's feed and driver take the sizes that bring it nearest 45 ps
# ahead of the flops' mean, measured as sign-off measures it.
source /opt/signoff/sdc.tcl
proc ::mqe::latency {pin} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {1e12 * [dict get $found core_clk slow]}]
}
set flop_times [dict values [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]]
set flop_mean [expr {1e12 * [tcl::mathop::+ {*}[lmap corners $flop_times {dict get $corners slow}]] / [llength $flop_times]}]
set sram_lead 45.0
set driver_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set feed_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set trimmed {}
foreach driver [$block getInsts] {
    if {![string match *_clock_driver [$driver getName]]} continue
    set feed [$block findInst [string map {_clock_driver _clock_feed} [$driver getName]]]
    set sram [[lindex [::mqe::loads [[::mqe::pin $driver Y] getNet]] 0] getInst]
    set sram_pin [get_pins [$sram getName]/clk]
    set before [expr {$flop_mean - [::mqe::latency $sram_pin]}]
    set best [list [expr {abs($before - $sram_lead)}] [[$feed getMaster] getName] [[$driver getMaster] getName] $before]
    foreach feed_size $feed_sizes {
        $feed swapMaster [[ord::get_db] findMaster $feed_size]
        foreach driver_size $driver_sizes {
            $driver swapMaster [[ord::get_db] findMaster $driver_size]
            set lead [expr {$flop_mean - [::mqe::latency $sram_pin]}]
            if {abs($lead - $sram_lead) < [lindex $best 0]} {
                set best [list [expr {abs($lead - $sram_lead)}] $feed_size $driver_size $lead]
            }
        }
    }
    lassign $best error feed_size driver_size lead
    $feed swapMaster [[ord::get_db] findMaster $feed_size]
    $driver swapMaster [[ord::get_db] findMaster $driver_size]
    lappend trimmed [$feed getName] [$driver getName]
    ::mqe::log [format "%s was %.1f ps ahead of the flops, %.1f ps through %s and %s" [$sram getName] $before $lead $feed_size $driver_size]
}

# Legalize only the new cells
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold* [$inst getName]] && [$inst getName] ni $trimmed} {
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
# Extraction drops the router's patches, and detailed routing on top of kept wires broke
# the connectivity of untouched nets, so every signal wire is removed and the slice is
# routed afresh, as in the route stage. The result is timed by the final report.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
