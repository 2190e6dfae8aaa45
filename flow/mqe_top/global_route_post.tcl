# Cloquet-MQE top level, after global routing and its repair
#
# Set back the input delays that global_route.tcl moved for hold repair (port_reference.tcl).

::mqe::restore_input_holds

# Write the stage's constraints in a fixed order
# The stage writes them next, through the flow's orfs_write_sdc. Its derate lines would
# come out in an order that changes from run to run (::mqe::write_constraints).
proc ::orfs_write_sdc {output_file} {
    if {!$::env(WRITE_ODB_AND_SDC_EACH_STAGE)} {
        return
    }
    ::mqe::write_constraints $output_file
}
