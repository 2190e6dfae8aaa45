# Cloquet-MQE top level after placement repair

source [file join [file dirname [info script]] feet.tcl]

# Part channel feet
# The clock is still ideal here, and the tree builder makes its own nets later. The
# detailed placement that follows legalizes the new cells.
::mqe::split_feet "placement repair" 0
