# Cloquet-MQE extraction of the routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco.tcl]
::mqe::plain_names

# Extract the routed wires
# This session writes no database, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
