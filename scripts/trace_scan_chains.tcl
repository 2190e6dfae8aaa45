# Cloquet-MQE scan chain trace

source [file join [file dirname [info script]] check_common.tcl]
::check::start scan_chains

set slice_path [::check::input CHECK_SLICE_DB]
set top_path [::check::input CHECK_TOP_DB]
set output [file join $::check::directory scan]
file mkdir $output

# Follow a scan net to the next stop of its chain
# The stop is a scan flop's SI, a slice's scan_in or a scan_out port, reached through
# buffers and inverters alone. Each inverter on the way flips the chain's polarity.
proc next_stop {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        foreach load [::mqe::loads $net] {
            if {[::mqe::is_bterm $load]} {
                if {[string match {scan_out*} [$load getName]]} {
                    lappend found [list port $load $parity]
                }
                continue
            }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            set pin [[$load getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match {scan_in*} $pin]} {
                    lappend found [list slice $load $parity]
                }
            } elseif {[regexp $::mqe::scan_flop_pattern $master]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $load $parity]
                }
            } elseif {[::mqe::is_repeater $inst]} {
                if {[regexp {^INV} $master]} {
                    set invert 1
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    set invert 0
                } else {
                    error "[$inst getName] is a $master, neither buffer nor inverter, on a scan net"
                }
                set next [[lindex [::mqe::signal_iterms $inst output] 0] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$parity ^ $invert}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan net [$net getName] leads to [llength $found] chain stops"
    }
    return [lindex $found 0]
}

# Trace every chain of one level
# A chain through a slice takes the slice's own chain of the same index, so the slice is
# traced first.
proc trace_level {block chains inner} {
    set traced {}
    set visited [dict create]
    for {set index 0} {$index < $chains} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "[$block getName] has no connected scan_in\[$index\]"
        }
        set net [$bterm getNet]
        set flops 0
        set parity 0
        set clock ""
        set through -
        while {1} {
            lassign [next_stop $net] kind object hops
            set parity [expr {$parity ^ $hops}]
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$index\]"} {
                    error "chain $index of [$block getName] ends at [$object getName]"
                }
                break
            } elseif {$kind eq "flop"} {
                set inst [$object getInst]
                if {[dict exists $visited [$inst getName]]} {
                    error "[$inst getName] stands twice in the chains of [$block getName]"
                }
                dict set visited [$inst getName] $index
                if {$clock eq ""} {
                    set clock [::mqe::flop_clock $inst]
                }
                incr flops
                set parity [expr {$parity ^ 1}]
                set net [[::mqe::pin $inst QN] getNet]
            } else {
                set inst [$object getInst]
                if {![regexp {^scan_in\[(\d+)\]$} [[$object getMTerm] getName] -> inner_index] || ![dict exists $inner $inner_index]} {
                    error "chain $index of [$block getName] enters [$inst getName] at an unknown pin"
                }
                lassign [dict get $inner $inner_index] inner_flops inner_parity inner_clock
                incr flops $inner_flops
                set parity [expr {$parity ^ $inner_parity}]
                set clock $inner_clock
                set through "[$inst getName] chain $inner_index"
                set net [[$inst findITerm "scan_out\[$inner_index\]"] getNet]
            }
            if {$net eq "NULL"} {
                error "chain $index of [$block getName] stops at an unconnected output"
            }
        }
        dict set traced $index [list $flops $parity $clock $through]
    }
    return [list $traced [dict size $visited]]
}

proc scan_flop_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $::mqe::scan_flop_pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Write one level's chains for the testbench
# Each line holds twice the chain's length, plus one where scan_out inverts scan_in.
proc write_chains {path traced} {
    set file [open $path w]
    dict for {index entry} $traced {
        lassign $entry flops parity
        puts $file [format %x [expr {2 * $flops + $parity}]]
    }
    close $file
    ::check::say "wrote $path"
}

set per_level [expr {[::mqe::param CORE_CHAINS_PER_LEVEL] + [::mqe::param RING_CHAINS_PER_LEVEL]}]
puts "tracing the slice chains"
set slice [::check::read_block $slice_path]
lassign [trace_level $slice $per_level {}] slice_chains slice_flops
set slice_total [scan_flop_count $slice]
puts "tracing the top chains"
set top [::check::read_block $top_path]
set chains [expr {$per_level * ([::mqe::param SLICES] + 1)}]
lassign [trace_level $top $chains $slice_chains] top_chains top_flops
set top_total [scan_flop_count $top]

# Report the chains
foreach {level traced} [list mqe_slice $slice_chains mqe_top $top_chains] {
    set rows [list [list "$level chain" clock flops "scan_out inverts" through]]
    dict for {index entry} $traced {
        lassign $entry flops parity clock through
        lappend rows [list $index $clock $flops [expr {$parity ? "yes" : "no"}] $through]
    }
    ::check::table $rows
}
::check::expect [expr {$slice_flops == $slice_total}] "the slice chains hold $slice_flops of its $slice_total scan flops"
::check::expect [expr {$top_flops == $top_total}] "the top's own chains hold $top_flops of its $top_total scan flops"
write_chains [file join $output mqe_slice_chains.hex] $slice_chains
write_chains [file join $output mqe_top_chains.hex] $top_chains
::check::finish
