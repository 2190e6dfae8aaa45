# Cloquet-MQE timing report

source [file join [file dirname [info script]] setup.tcl]

# Load the stage at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MQE_REPORT_DB)

# Read the functional constraints as signed off, with scan_en held low
unset -nocomplain ::env(MQE_SCAN_FREE)
read_sdc $::env(MQE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Count the cells between launch and capture
proc logic_depth {path} {
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    if {[string first / [get_full_name [get_property $path startpoint]]] >= 0} {
        incr depth -1
    }
    return $depth
}

set report [open $::env(MQE_REPORT) w]
proc say {line} {
    upvar report report
    puts $line
    puts $report $line
}

# Count the cells by kind and flavour
set counts [dict create cells 0 taps 0 macros 0 L 0 R 0 SL 0 area 0.0]
foreach inst [[::mqe::block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [::mqe::microns [$master getWidth]] * [::mqe::microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set cells [dict get $counts cells]
say "stage $::env(MQE_REPORT_DB), functional constraints, slow corner"
say [format "cells %d (%.1f um2), taps %d, macros %d" $cells [dict get $counts area] [dict get $counts taps] [dict get $counts macros]]
say [format "flavours: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" {*}[lmap flavour {L R SL} {expr {100.0 * [dict get $counts $flavour] / $cells}}]]

# Report setup at the slow corner and hold at the fast one
set setup_paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100000 -slack_max 0]
set total 0.0
foreach path $setup_paths {
    set total [expr {$total + [get_property $path slack]}]
}
set worst [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : [sta::worst_slack_cmd max]}]
say [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints failing" $worst $total [llength $setup_paths]]
set hold [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 1] 0]
if {$hold ne ""} {
    say [format "hold at the fast corner, before the clock tree: worst %.1f ps" [get_property $hold slack]]
}

# List the slowest paths
say "slowest paths: slack (ps), depth, start, end"
set slowest {}
foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
    lappend slowest [list [get_property $path slack] $path]
}
foreach entry [lrange [lsort -real -index 0 $slowest] 0 19] {
    set path [lindex $entry 1]
    say [format "%8.1f %3d  %s  ->  %s" [get_property $path slack] [logic_depth $path] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# Show the worst path in full
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
