# Cloquet-MQE top level timing report with the tree built

source [file join [file dirname [info script]] .. common setup.tcl]

# Load the stage at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MQE_REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)

# Read the functional constraints as signed off, with the tree built
# Routed stages take extracted parasitics, earlier ones the placement estimate with clock
# wires on M5 as in the flow.
unset -nocomplain ::env(MQE_SCAN_FREE)
set ::clock_tree_built 1
if {[string match 5_2* $::env(MQE_REPORT_DB)] || [string match 6_* $::env(MQE_REPORT_DB)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set parasitics extracted
} elseif {[string match 5_* $::env(MQE_REPORT_DB)]} {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics placement
}
read_sdc $::env(MQE_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(MQE_REPORT) w]
proc say {line} {
    upvar report report
    puts $line
    puts $report $line
}
say "stage $::env(MQE_REPORT_DB), functional constraints, $parasitics parasitics"

# Count the cells by kind and flavour
set counts [dict create cells 0 area 0.0 hold 0 hold_area 0.0 L 0 R 0 SL 0]
foreach inst [[::mqe::block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[::mqe::microns [$master getWidth]] * [::mqe::microns [$master getHeight]]}]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match hold* [$inst getName]]} {
        dict incr counts hold
        dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set cells [dict get $counts cells]
say [format "cells %d (%.1f um2), hold buffers %d (%.1f um2, %.1f%% of the area)" $cells [dict get $counts area] \
    [dict get $counts hold] [dict get $counts hold_area] [expr {100.0 * [dict get $counts hold_area] / [dict get $counts area]}]]
say [format "flavours: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" {*}[lmap flavour {L R SL} {expr {100.0 * [dict get $counts $flavour] / $cells}}]]

# Report setup at the slow corner and hold at the fast one
foreach {check corner} {max slow min fast} {
    # Each search frees the paths of the one before, so every figure is read in turn.
    set worst [get_property [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -group_path_count 1] 0] slack]
    set total 0.0
    set lines {}
    set paths [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -group_path_count 100000 -slack_max 0]
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
        if {[llength $lines] < 15} {
            lappend lines [format "  %8.1f  %s  ->  %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    say [format "%s at the %s corner: worst %.1f ps, total %.1f ps, %d endpoints failing" \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst $total [llength $paths]]
    foreach line $lines {
        say $line
    }
}
close $report

# Show the worst paths in full
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
