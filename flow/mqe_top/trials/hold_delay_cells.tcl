# Cloquet-MQE trial: delay cells on u_slice1's output paths into u_rep1_port
#
# Not part of the flow or of CI. It loads the final top, finds the endpoints of u_slice1's
# core outputs whose hold into the top is within 3 ps of the core outputs' hold budget (71 ps)
# plus 15 ps at SS or FF, measured as in the ECO's budget step, puts a BUFx2_ASAP7_75t_R in
# front of each, legalises them, routes the changed nets incrementally and writes
# 6_trial_hold.odb beside the final database. Run from the repository's root with the top's
# flow, on the layout of commit 8c58814:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/mqe_top/config.mk \
#       WORK_HOME=$PWD/build/mqe_top run RUN_SCRIPT=$PWD/flow/mqe_top/trials/hold_delay_cells.tcl
# On that layout it found 134 endpoints, where the ECO's budget step had read 48 paths 0.1
# to 2.2 ps short (the cause of the difference was not traced), and inserted 134 buffers;
# detailed routing reported 4,400 violations after its first pass and stopped in the second
# with DRT-1231 on u_slice3/ent_band[11], a net that the trial had not touched
# (runs/closure.rst).
set ::mqe_trial_root [file normalize [file join [file dirname [info script]] .. .. ..]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::mqe_trial_root/flow/common/setup.tcl
source $::mqe_trial_root/flow/common/eco.tcl
source $::mqe_trial_root/flow/mqe_top/earliest.tcl
source $::mqe_trial_root/flow/mqe_top/port_reference.tcl
::mqe::plain_names
set ::clock_tree_built 1
read_sdc $::env(MQE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
::mqe::assign_slice_outputs
puts [format "trial: before, worst setup %.1f ps, worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set ::mqe::budget_means(fast) [::mqe::slice_means]
set ::env(MQE_SLICE_MEANS) $::env(RESULTS_DIR)/slice_clock_means_slow.txt
set ::mqe::budget_means(slow) [::mqe::slice_means]
source $::mqe_trial_root/flow/mqe_top/budgets.tcl
set limit [expr {71.0 - 15.0}]
set targets [dict create]
foreach corner {slow fast} {
    set reference [::mqe::slice_reference u_slice1 core_clk $corner]
    foreach pin [get_pins {u_slice1/rep_data* u_slice1/rep_tag* u_slice1/rep_valid u_slice1/sts_* u_slice1/ent_credit}] {
        set name [get_full_name $pin]
        foreach through {-rise_through -fall_through} {
            foreach path [find_timing_paths $through $pin -path_delay min -scenes $corner -group_path_count 50 -endpoint_path_count 1] {
                set need [expr {[::mqe::point_arrival $path $name] - $reference - $limit}]
                set slack [get_property $path slack]
                if {$slack < $need + 3.0} {
                    set end [get_full_name [get_property $path endpoint]]
                    set short [expr {$need + 3.0 - $slack}]
                    if {![dict exists $targets $end] || [dict get $targets $end] < $short} { dict set targets $end $short }
                }
            }
        }
    }
}
puts "trial: [dict size $targets] endpoints: $targets"

# Insert one delay buffer in front of each endpoint
remove_fillers
source $::mqe_trial_root/flow/mqe_top/route_layers.tcl
global_route -start_incremental
set block [ord::get_db_block]
set index 0
dict for {end short} $targets {
    set iterm [sta::sta_to_db_pin [get_pins $end]]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set net [$iterm getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins [get_pins $end] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name trial_hold_$index -net_name trial_hold_net_$index
    incr index
}
detailed_placement
set found 0
foreach inst [$block getInsts] {
    if {![string match trial_hold_* [$inst getName]]} continue
    incr found
    foreach it [$inst getITerms] {
        set n [$it getNet]
        if {$n ne "NULL" && [$n getSigType] eq "SIGNAL" && [$n getWire] ne "NULL"} { odb::dbWire_destroy [$n getWire] }
    }
}
puts "trial: $found buffers inserted"
global_route -end_incremental
estimate_parasitics -global_routing
sta::arrivals_invalid
puts [format "trial: after placement, worst setup %.1f ps, worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/trial_hold_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_trial_hold.odb
puts "trial: written"
