# Cloquet-MQE top level before the final report

source [file join [file dirname [info script]] .. common setup.tcl]

# Connect the supply pins of the kept chains
# global_connect skips cells marked do-not-touch, and the chains that feed clock leaves at
# the channel heads are marked before any later stage connects them.
set kept {}
foreach inst [[::mqe::block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}

# Keep the outline's obstructions
# The L outline is held by system obstructions over the notch, which the final report's
# removal of routing obstructions cannot destroy (ODB-1111), so it passes them over.
rename odb::dbObstruction_destroy ::mqe::destroy_obstruction
proc odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
        ::mqe::destroy_obstruction $obstruction
    }
}
