# Cloquet-MQE top level after global placement

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] feet.tcl]

# Part channel feet
# Placement repair then builds each foot's buffer tree from its own channel head.
::mqe::split_feet "global placement" 0
