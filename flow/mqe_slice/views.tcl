# Cloquet-MQE slice views for the top level

# Load the slice at one corner
# With several corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, which hides hold at the top.
if {[llength $::env(CORNERS)] != 1} {
    error "write one corner a session, not $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(MQE_VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
puts "mqe: slice views from $stage at the $view_corner corner"

# Read the constraints without drivers or trunk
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

# Leave derates to the top
# The top derates the view's arcs as it derates its own cells.
unset_timing_derate

# Write the views
source [file join [file dirname [info script]] .. common views.tcl]
::mqe::write_views $::env(MQE_VIEWS) $view_corner
