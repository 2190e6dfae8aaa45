# Cloquet-MQE flow procedures

namespace eval ::mqe {
    variable flop_pattern {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}
    variable scan_flop_pattern {^SDFH}
}

proc ::mqe::log {message} {
    puts "mqe: $message"
}

# Read a count from the parameter catalogue. Only a plain number is accepted, so that a
# derived value is never guessed.
proc ::mqe::param {name} {
    set file [open [file join $::mqe::root rtl mqe_params.vh]]
    set text [read $file]
    close $file
    if {![regexp "localparam\\s+integer\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
        error "mqe_params.vh has no plain integer $name"
    }
    return $value
}

# Write the session's constraints in a fixed order
# write_sdc lists derates on library cells and instances in the order of the objects in
# memory, which changes from run to run; with two corners loaded, each SRAM master comes
# once a library. Those lines are sorted in their places, so that the same session writes
# the same file. Derates on different objects are independent, so the order has no meaning.
proc ::mqe::write_constraints {path} {
    write_sdc -no_timestamp $path
    set stream [open $path]
    set lines [split [read -nonewline $stream] \n]
    close $stream
    set places [lsearch -all -regexp $lines {^set_timing_derate .*\[get_(lib_cells|cells) }]
    set sorted [lsort [lmap place $places {lindex $lines $place}]]
    foreach place $places line $sorted {
        lset lines $place $line
    }
    set stream [open $path w]
    puts $stream [join $lines \n]
    close $stream
}

proc ::mqe::block {} {
    return [ord::get_db_block]
}

proc ::mqe::dbu {microns} {
    return [expr {round($microns * [[::mqe::block] getDbUnitsPerMicron])}]
}

proc ::mqe::microns {dbu} {
    return [expr {double($dbu) / [[::mqe::block] getDbUnitsPerMicron]}]
}

proc ::mqe::instances_of {master_name} {
    set found {}
    foreach inst [[::mqe::block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command ::mqe::by_name $found]
}

proc ::mqe::by_name {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc ::mqe::is_flop {inst} {
    return [regexp $::mqe::flop_pattern [[$inst getMaster] getName]]
}

proc ::mqe::flops {} {
    set found {}
    foreach inst [[::mqe::block] getInsts] {
        if {[::mqe::is_flop $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc ::mqe::pin {inst name} {
    return [$inst findITerm $name]
}

# List signal pins by direction
proc ::mqe::signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$direction eq "input" && [$iterm isInputSignal]} {
            lappend found $iterm
        } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# Spot buffers and inverters
proc ::mqe::is_repeater {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    return [expr {[llength [::mqe::signal_iterms $inst input]] == 1 && [llength [::mqe::signal_iterms $inst output]] == 1}]
}

proc ::mqe::driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc ::mqe::loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

proc ::mqe::is_bterm {object} {
    return [string match "*dbBTerm*" $object]
}

# Trace a clock pin to its port
proc ::mqe::clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [::mqe::driver $net]
        if {$source eq "NULL"} {
            return ""
        }
        if {[::mqe::is_bterm $source]} {
            return [$source getName]
        }
        set inst [$source getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set net [[::mqe::pin $inst CLK] getNet]
        } elseif {[::mqe::is_repeater $inst]} {
            set net [[lindex [::mqe::signal_iterms $inst input] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc ::mqe::flop_clock {flop} {
    return [::mqe::clock_port [::mqe::pin $flop CLK]]
}

# Find the source of a data pin
proc ::mqe::data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [::mqe::driver $net]
        if {$source eq "NULL" || [::mqe::is_bterm $source]} {
            return $source
        }
        set inst [$source getInst]
        if {![::mqe::is_repeater $inst]} {
            return $inst
        }
        set net [[lindex [::mqe::signal_iterms $inst input] 0] getNet]
    }
    return NULL
}

# Find the loads beyond repeaters
proc ::mqe::data_loads {iterm} {
    return [::mqe::net_loads [$iterm getNet]]
}

proc ::mqe::net_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [::mqe::loads $net] {
            if {![::mqe::is_bterm $load] && [::mqe::is_repeater [$load getInst]]} {
                lappend nets [[lindex [::mqe::signal_iterms [$load getInst] output] 0] getNet]
            } else {
                lappend found $load
            }
        }
    }
    return $found
}

# Find a synchronizer's second stage, or NULL if the flop is no first stage. A first stage
# takes its D straight from a register of another clock and feeds one register of its own.
proc ::mqe::synchronizer_next {flop clock_of} {
    set source [::mqe::data_source [::mqe::pin $flop D]]
    if {$source eq "NULL" || [::mqe::is_bterm $source] || ![dict exists $clock_of [$source getName]]} {
        return NULL
    }
    if {[dict get $clock_of [$source getName]] eq [dict get $clock_of [$flop getName]]} {
        return NULL
    }
    set next {}
    foreach load [::mqe::data_loads [::mqe::pin $flop QN]] {
        if {[::mqe::is_bterm $load]} continue
        set inst [$load getInst]
        if {[::mqe::is_flop $inst] && [[$load getMTerm] getName] eq "D" && $inst ni $next} {
            lappend next $inst
        }
    }
    if {[llength $next] != 1} {
        return NULL
    }
    return [lindex $next 0]
}

# Map flops to clock ports
proc ::mqe::flop_clocks {} {
    set clock_of [dict create]
    foreach flop [::mqe::flops] {
        dict set clock_of [$flop getName] [::mqe::flop_clock $flop]
    }
    return $clock_of
}

proc ::mqe::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
