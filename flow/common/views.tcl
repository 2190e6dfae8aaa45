# Cloquet-MQE views of a level

namespace eval ::mqe {}
source [file join [file dirname [info script]] helpers.tcl]

# Open a view session
# A timing view takes one corner a session: with several corners loaded, write_timing_model
# gives every view the slow corner's delays, which hides hold misses at the level above. A
# run for one mode's constraints (MQE_VIEW_MODE) loads the flow's corners instead. Loads the
# flow's helpers, the platform and the corners' Liberty files, and returns the mode, or an
# empty string for a corner's views.
proc ::mqe::view_session {} {
    set mode [expr {[info exists ::env(MQE_VIEW_MODE)] ? $::env(MQE_VIEW_MODE) : ""}]
    if {$mode eq "" && [llength $::env(CORNERS)] != 1} {
        error "write one corner a session, not $::env(CORNERS)"
    }
    foreach script [list $::env(SCRIPTS_DIR)/util.tcl $::env(PLATFORM_TCL) $::env(SCRIPTS_DIR)/read_liberty.tcl] {
        uplevel #0 [list source $script]
    }
    return $mode
}

# Write one corner's timing view, and the abstract with the slow corner's
proc ::mqe::write_views {directory corner} {
    file mkdir $directory
    set library $directory/$::env(DESIGN_NAME)_$corner.lib
    write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $library
    puts "mqe: wrote $library"
    if {$corner ne "slow"} {
        return ""
    }
    set abstract $directory/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $abstract
    puts "mqe: wrote $abstract"
    return $abstract
}
