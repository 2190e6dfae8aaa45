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

# Write the timing view
file mkdir $::env(MQE_VIEWS)
set library $::env(MQE_VIEWS)/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -cell_name $::env(DESIGN_NAME) $library
puts "mqe: wrote $library"

# Write the abstract once
if {$view_corner eq "slow"} {
    set abstract $::env(MQE_VIEWS)/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $abstract
    puts "mqe: wrote $abstract"
}
