# Cloquet-MQE earliest clock-to-output of a level
#
# write_timing_model gives each output one clock-to-output arc, written from the slowest
# path to it, and a timer reads hold against that arc too. With one corner loaded,
# ::mqe::write_earliest_outputs writes the earliest arrival at each output from the clock
# pin that launches it, one line a pin: output, clock pin, time in the session's unit (ps).
# Arrivals count from each clock's edge at its pin, so the constraints must give the clocks
# no source latency. Rise and fall are taken together: the earlier stands for both. It
# fails where no output has a clocked path.

namespace eval ::mqe {}

proc ::mqe::write_earliest_outputs {file} {
    set out [open $file w]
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
        error "no output has a clocked path"
    }
    puts "mqe: $written clocked outputs written to $file"
    return $written
}

# Time the routed slice alone in a session of its own (slice_outputs.tcl)
# The session reads the corner's Liberty files of the flow, with the slice's own SRAM views
# in place of the slice view and the top's SRAM views, and the slice's final database and
# wires. options go to env before the session (variables to set or unset). Writes the
# session's log as log in the flow's log folder.
proc ::mqe::run_slice_session {corner_libs log {options {}}} {
    set slice_results [file dirname $::env(SLICE_GDS)]
    set slice_libs [lsearch -all -inline -not -regexp $corner_libs {mqe_slice|fakeram}]
    lappend slice_libs {*}$::env(SLICE_SRAM_LIBS)
    exec env {*}$options MQE_SLICE_DB=$slice_results/6_final.odb MQE_SLICE_SPEF=$slice_results/6_final.spef \
        MQE_SLICE_LIBS=$slice_libs [info nameofexecutable] -no_init -no_splash -threads 1 -exit \
        [file join $::mqe::root flow mqe_top slice_outputs.tcl] > $::env(LOG_DIR)/$log 2>@1
}

# Give the slices' outputs their earliest delays
# slice_outputs.tcl times the routed slice alone at the fast corner in a session of its own
# and writes each output's earliest arrival, which becomes the slice arcs' early delay at
# the fast corner here. On the rebuild of commit 3fcb446, u_slice1/rep_valid left the slice
# 259 ps after its clock pin in the fast view and 190 ps after it in flat timing. Returns
# the number of arcs assigned.
proc ::mqe::assign_slice_outputs {} {
    set slice_outputs $::env(RESULTS_DIR)/slice_outputs.txt
    file delete $slice_outputs
    set ::env(MQE_SLICE_OUTPUTS) $slice_outputs
    set ::env(MQE_SLICE_MEANS) $::env(RESULTS_DIR)/slice_clock_means.txt
    file delete $::env(MQE_SLICE_MEANS)
    ::mqe::run_slice_session $::env(FAST_LIB_FILES) slice_outputs.log
    set assigned 0
    set stream [open $slice_outputs]
    foreach line [split [string trim [read $stream]] \n] {
        if {[llength $line] != 3 || ![string is double [lindex $line 2]]} {
            error "unparsed line in $slice_outputs: $line"
        }
        lassign $line port clock delay
        foreach slice [::mqe::instances_of $::mqe::slice_master] {
            set name [$slice getName]
            set_assigned_delay -cell -min -scene fast -from [get_pins $name/$clock] -to [get_pins $name/$port] $delay
            incr assigned
        }
    }
    close $stream
    if {!$assigned} {
        error "no slice output delay was read from $slice_outputs"
    }
    ::mqe::log "$assigned slice arcs take their earliest delays at the fast corner"
    return $assigned
}

# The slices' SRAM clock arrivals at the slow corner, as flat timing has them
# Each slice's clock pin arrives in this session; slice_outputs.tcl times the routed slice
# alone from its clock pin with the pin's slew from this session and the derate of the
# slice's constraints. The slew matters: the SRAMs' arrivals move by 0.16 to 0.33 ps a ps
# of slew at the pin, and with none the slice alone read them about 4.5 ps earlier than flat
# timing. On the routes of be59ca0 these estimates lay 0.3 to 1.2 ps after flat timing's.
# Returns {instance/sram ps ...}.
proc ::mqe::slice_sram_arrivals {} {
    set srams $::env(RESULTS_DIR)/slice_srams.txt
    file delete $srams
    set pins [dict create]
    set slews {}
    foreach slice [::mqe::instances_of $::mqe::slice_master] {
        set name [$slice getName]
        set pin [get_pins $name/core_clk]
        dict set pins $name [get_property $pin arrival_max_rise]
        lappend slews $name [format %.2f [get_property $pin slew_max_rise]]
    }
    ::mqe::run_slice_session $::env(SLOW_LIB_FILES) slice_srams.log \
        [list -u MQE_SLICE_OUTPUTS -u MQE_SLICE_MEANS MQE_SLICE_SRAMS=$srams MQE_SLICE_CLOCK_SLEWS=$slews]
    set arrivals [dict create]
    set stream [open $srams]
    foreach line [split [string trim [read $stream]] \n] {
        if {[llength $line] != 3 || ![dict exists $pins [lindex $line 0]] || ![string is double -strict [lindex $line 2]]} {
            error "unparsed line in $srams: $line"
        }
        lassign $line name sram time
        dict set arrivals $name/$sram [expr {[dict get $pins $name] + $time}]
    }
    close $stream
    set counts [lsort -unique [lmap name [dict keys $pins] {dict size [dict filter $arrivals key $name/*]}]]
    if {[llength $counts] != 1 || !$counts} {
        error "the slices have [join $counts { and }] SRAM arrivals each in $srams, not one count above zero"
    }
    return $arrivals
}
