# Cloquet-MQE top level before the final report

source [file join [file dirname [info script]] .. common setup.tcl]

# Check the supply pins of the kept chains
# global_connect skips cells marked do-not-touch. The tree connects its chains before it
# marks them, and the ECO adds no cell, so a loose supply pin here is an error.
foreach inst [[::mqe::block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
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
