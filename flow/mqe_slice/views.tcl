# Cloquet-MQE slice views for the top level and the chip

# Load the slice at one corner, or at the flow's corners for one mode
source [file join [file dirname [info script]] .. common views.tcl]
set mode [::mqe::view_session]
set stage $::env(MQE_VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Time the chip's views in the modes of sign-off
# The flow settings export MQE_SCAN_FREE into every run, and the top's flow takes the
# slice's views with scan_en free. The views for the chip (MQE_VIEW_CHIP, and every mode
# run) hold it as sign-off does. They come from the routed slice only, and their port
# budgets count from the mean clock arrival, so the wires are read first.
set chip [expr {$mode ne "" || ([info exists ::env(MQE_VIEW_CHIP)] && $::env(MQE_VIEW_CHIP) ne "")}]
if {$chip} {
    if {$stage ne "6_final"} {
        error "the chip's views come from 6_final, not $stage"
    }
    unset -nocomplain ::env(MQE_SCAN_FREE)
    read_spef $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints
# A placed slice has no tree yet, so its views count from ideal clocks and estimated wires.
# They serve only the top's early checks.
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
}
read_sdc $::env(MQE_VIEWS_SDC)
if {$stage eq "6_final"} {
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

if {$mode ne ""} {
    # Write the mode's constraints
    # write_sdc resolves every sourced file and helper, so the result stands alone.
    puts "mqe: $mode constraints of the final slice at the [join $::env(CORNERS) { and }] corners"
    file mkdir $::env(MQE_VIEWS)
    set constraints $::env(MQE_VIEWS)/$::env(DESIGN_NAME)_$mode.sdc
    ::mqe::write_constraints $constraints
    puts "mqe: wrote $constraints"
} else {
    set view_corner $::env(CORNERS)
    puts "mqe: slice views from $stage at the $view_corner corner"

    # Leave derates to the level above
    # The top or the chip derates the view's arcs as it derates its own cells.
    unset_timing_derate

    # Write the views
    ::mqe::write_views $::env(MQE_VIEWS) $view_corner

    # Write the earliest clock-to-output at the fast corner for the chip
    # As at the top, each output's arc in the view carries its slowest path, and the table
    # gives the chip each output's earliest arrival for its hold checks.
    if {$chip && $view_corner eq "fast"} {
        source [file join [file dirname [info script]] .. mqe_top earliest.tcl]
        ::mqe::write_earliest_outputs $::env(MQE_VIEWS)/$::env(DESIGN_NAME)_fast_earliest.txt
    }
}
