# Cloquet-MQE slice views for the top level

# Load the final slice at one corner
# With several corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, which hides hold at the top.
if {[llength $::env(CORNERS)] != 1} {
    error "write one corner a session, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
puts "mqe: slice views at the $corner corner"

# Read the constraints without drivers or trunk
set ::clock_tree_built 1
read_sdc $::env(MQE_VIEWS_SDC)
set_propagated_clock [all_clocks]

# Leave derates to the top
# The top derates the view's arcs as it derates its own cells.
unset_timing_derate

# Write the timing view
file mkdir $::env(MQE_VIEWS)
set library $::env(MQE_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $library
puts "mqe: wrote $library"

# Write the abstract once
if {$corner eq "slow"} {
    set abstract $::env(MQE_VIEWS)/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $abstract
    puts "mqe: wrote $abstract"
}
