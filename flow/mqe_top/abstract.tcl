# Cloquet-MQE slice views for the top level

# Load the slice at one corner
# With several corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, so each corner is written in a session of its own.
if {[llength $::env(CORNERS)] != 1} {
    error "write one corner a session, not $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SLICE_STAGE).odb
puts "mqe: slice views from $::env(SLICE_STAGE).odb at the $view_corner corner"

# Propagate the slice's own tree
# From the clock tree stage on, every arc counts the slice's tree from its clock pin, and
# the port budgets count from its registers' mean arrival.
if {![string match 3_* $::env(SLICE_STAGE)]} {
    set ::clock_tree_built 1
}

# Read the constraints without driving cells
# write_timing_model counts a clock port's driving cell into every arc, which the top's
# own tree already provides.
rename set_driving_cell ::mqe_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(MQE_SDC)
rename set_driving_cell {}
rename ::mqe_set_driving_cell set_driving_cell

# Leave trunk latency and derates to the top
# The top adds the trunk to the slice's clock pin and applies its own derates to the view.
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Write the views
file mkdir $::env(SLICE_VIEWS)
write_timing_model -library_name mqe_slice_$view_corner -cell_name $::env(DESIGN_NAME) \
    $::env(SLICE_VIEWS)/$::env(DESIGN_NAME)_$view_corner.lib
puts "mqe: wrote $::env(SLICE_VIEWS)/$::env(DESIGN_NAME)_$view_corner.lib"
write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/$::env(DESIGN_NAME).lef
puts "mqe: wrote $::env(SLICE_VIEWS)/$::env(DESIGN_NAME).lef"
