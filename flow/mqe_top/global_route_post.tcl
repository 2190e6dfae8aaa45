# Cloquet-MQE top level, after global routing and its repair
#
# Set back the input delays that global_route.tcl moved for hold repair (port_reference.tcl).

::mqe::restore_input_holds
