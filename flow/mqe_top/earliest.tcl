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
