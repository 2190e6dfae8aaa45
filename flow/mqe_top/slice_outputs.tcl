# Cloquet-MQE earliest clock-to-output of the routed slice
#
# A slice's Liberty view has one clock-to-output arc for each output, written from the
# slowest path to it, and the top reads hold against that arc too. This script times the
# routed slice alone at one corner, as its views are written (constraints/mqe_slice_views.sdc,
# extracted parasitics, no derate, which the top applies to the delays it is given), and
# writes the earliest arrival at each output from the clock pin that launches it, one line a
# pin: output, clock pin, picoseconds.
#
# Run by flow/mqe_top/eco.tcl in a session of its own:
#   openroad -no_init -exit slice_outputs.tcl
# with MQE_SLICE_DB, MQE_SLICE_SPEF, MQE_SLICE_LIBS (the corner's Liberty files) and
# MQE_SLICE_OUTPUTS (the file to write). It fails where an input is missing or an output
# that a clock launches has no path.

set root [file normalize [file join [file dirname [info script]] .. ..]]
foreach name {MQE_SLICE_DB MQE_SLICE_SPEF MQE_SLICE_LIBS MQE_SLICE_OUTPUTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "slice_outputs: $name is not set"
    }
}
foreach path [concat $::env(MQE_SLICE_DB) $::env(MQE_SLICE_SPEF) $::env(MQE_SLICE_LIBS)] {
    if {![file readable $path]} {
        error "slice_outputs: cannot read $path"
    }
}

suppress_message STA 1212
foreach library $::env(MQE_SLICE_LIBS) {
    read_liberty $library
}
read_db $::env(MQE_SLICE_DB)
cd $root
set ::clock_tree_built 1
read_sdc constraints/mqe_slice_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MQE_SLICE_SPEF)
unset_timing_derate

# The earliest arrival at each output
# Arrivals count from each clock's edge at its pin, since the views' constraints give the
# clocks no source latency. Rise and fall are taken together: the earlier of the two stands
# for both.
set out [open $::env(MQE_SLICE_OUTPUTS) w]
set written 0
foreach port [lsort [lmap port [get_ports -filter "direction==output"] {get_full_name $port}]] {
    set earliest [dict create]
    foreach path [find_timing_paths -path_delay min -to [get_ports $port] -unconstrained \
                      -group_path_count 64 -endpoint_path_count 64] {
        set clock [get_property $path startpoint_clock]
        if {$clock eq ""} continue
        set source [lindex [get_full_name [get_property $clock sources]] 0]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {![dict exists $earliest $source] || $arrival < [dict get $earliest $source]} {
            dict set earliest $source $arrival
        }
    }
    dict for {source arrival} $earliest {
        puts $out [format "%s %s %.2f" $port $source $arrival]
        incr written
    }
}
close $out
if {!$written} {
    error "slice_outputs: no output of the slice has a clocked path"
}
puts "slice_outputs: $written clocked outputs written to $::env(MQE_SLICE_OUTPUTS)"
