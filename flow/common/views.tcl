# Cloquet-MQE views of a level

namespace eval ::mqe {}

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
