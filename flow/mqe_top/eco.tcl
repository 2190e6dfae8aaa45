# Cloquet-MQE top level ECO on the routed database

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

# Time the routed top
::mqe::eco_time

# Repair slew on the extracted wires
# The long nets down the south channels came out of routing with up to twice the slew of
# the global route's estimate (454 ps against 230 at a rep port register's D pin). The
# 15% margin covers the new route that follows.
# The fill stage's session sets no dont-use list, and design repair in the ECO of the
# rebuild at commit 3fcb446 took HB1xp67 delay cells as repeaters on nine channel nets,
# whose new nets it timed without wires: after the new route they drove 0.41 to 0.57 ns
# against the 0.32 ns limit (sign-off, SS). Design repair now runs under the flow's list
# (DONT_USE_CELLS), which bars the HB cells; the delay cell of the hold repairs below is
# named there, and freed again for them.
set_dont_use $::env(DONT_USE_CELLS)
set repaired [::mqe::eco_repair_design 15]
foreach name $repaired {
    set inst [[::mqe::block] findInst $name]
    if {$inst ne "NULL"} {
        ::mqe::log "design repair: $name [[$inst getMaster] getName]"
    }
}
unset_dont_use [get_lib_cells */HB1xp67*]

# Trim the SRAM clocks on the extracted wires
# Routing moves the SRAM clock pins against the flops, which ended 59 to 102 ps ahead of
# them. Each SRAM's chain gets a stage more at its pin while the pin is more than 10 ps
# early, and its last two stages then take the sizes that bring it nearest 45 ps ahead of
# the flops' mean, measured as sign-off measures it.
source [file join [file dirname [info script]] .. mqe_slice clock_arrival.tcl]
set flop_mean [::mqe::flop_mean]
set sram_lead 45.0
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set block [::mqe::block]
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ni [list $::mqe::class_master $::mqe::session_master]} continue
    set prefix [string map {. _} [$sram getName]]_clock
    set stages {}
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> index]} {
            lappend stages [list $index $inst]
        }
    }
    set stages [lmap entry [lsort -integer -index 0 $stages] {lindex $entry 1}]
    if {[llength $stages] < 2} {
        error "no clock chain found for [$sram getName]"
    }
    set pin [get_pins [$sram getName]/clk]
    set before [expr {$flop_mean - [::mqe::latency $pin]}]

    # Add stages at the pin
    set location [lmap value [::mqe::center [lindex $stages end]] {::mqe::microns $value}]
    while {$flop_mean - [::mqe::latency $pin] > $sram_lead + 10.0 && [llength $stages] < 24} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -location $location \
            -buffer_name ${prefix}_[llength $stages] -net_name ${prefix}_net_[llength $stages]
        set stage [[::mqe::driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
        $stage setDoNotTouch 1
        lappend stages $stage
        lappend repaired [$stage getName]
    }

    # Size the last two stages
    lassign [lrange $stages end-1 end] feed driver
    set best [list [expr {abs($flop_mean - [::mqe::latency $pin] - $sram_lead)}] [[$feed getMaster] getName] [[$driver getMaster] getName]]
    $feed setDoNotTouch 0
    $driver setDoNotTouch 0
    foreach feed_size $sizes {
        $feed swapMaster [[ord::get_db] findMaster $feed_size]
        foreach driver_size [lrange $sizes 1 end] {
            $driver swapMaster [[ord::get_db] findMaster $driver_size]
            set error [expr {abs($flop_mean - [::mqe::latency $pin] - $sram_lead)}]
            if {$error < [lindex $best 0]} {
                set best [list $error $feed_size $driver_size]
            }
        }
    }
    lassign $best error feed_size driver_size
    $feed swapMaster [[ord::get_db] findMaster $feed_size]
    $driver swapMaster [[ord::get_db] findMaster $driver_size]
    $feed setDoNotTouch 1
    $driver setDoNotTouch 1
    lappend repaired [$feed getName] [$driver getName]
    ::mqe::log [format "%s was %.1f ps ahead of the flops, %.1f ps through %d stages" [$sram getName] $before \
        [expr {$flop_mean - [::mqe::latency $pin]}] [llength $stages]]
}

# Time the slices' outputs at their earliest
# A slice's view gives each output one clock-to-output arc, written from the slowest path
# to it, and the top reads hold against that arc too. On the rebuild (commit 3fcb446),
# u_slice1/rep_valid left the slice 259 ps after its clock pin in the fast view and 190 ps
# after it in flat timing, where hold at u_rep1_port.port_valid read -9.6 ps against +61 ps
# in the top's own timing. slice_outputs.tcl times the routed slice alone at the fast corner
# and gives each output's earliest arrival (210 ps for rep_valid; the top's early derate of
# 0.95 applies to it, 199.4 ps in a dry run), which becomes the slice arcs' early delay at
# the fast corner here.
set slice_results [file dirname $::env(SLICE_GDS)]
set slice_outputs $::env(RESULTS_DIR)/5_eco_slice_outputs.txt
set slice_libs [lsearch -all -inline -not -glob $::env(FAST_LIB_FILES) *mqe_slice*]
lappend slice_libs $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
file delete $slice_outputs
set ::env(MQE_SLICE_DB) $slice_results/6_final.odb
set ::env(MQE_SLICE_SPEF) $slice_results/6_final.spef
set ::env(MQE_SLICE_LIBS) $slice_libs
set ::env(MQE_SLICE_OUTPUTS) $slice_outputs
exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit \
    [file join [file dirname [info script]] slice_outputs.tcl] > $::env(LOG_DIR)/5_eco_slice_outputs.log 2>@1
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

# Repair hold behind the slices' outputs
# The earliest arrivals still read later than flat timing: the views' output load, and a
# route that differs from the one signed off. In a dry run of this ECO on the rebuild's
# routed top, hold behind the slices' outputs read 8 to 16 ps better than flat timing on the
# final route, and 30 ps better at u_slice1/rep_valid, whose trunk arrived 12 ps later here.
# These paths are repaired to 35 ps. The delay cells go between the slice's pin and its
# loads, so that only the paths out of the slice are delayed: a rep port's valid register
# also takes the top's ready input, whose path has no setup to spare.
proc ::mqe::eco_slice_output_holds {hold_margin} {
    set cell_delay 10.0
    set cell_setup_cost 30.0
    set added 0
    foreach slice [::mqe::instances_of $::mqe::slice_master] {
        foreach iterm [::mqe::signal_iterms $slice output] {
            set name [$slice getName]/[[$iterm getMTerm] getName]
            set pin [get_pins $name]
            set hold [get_property $pin slack_min]
            if {$hold eq "" || $hold >= $hold_margin} continue
            set count [expr {int(ceil(($hold_margin - $hold) / $cell_delay))}]
            set setup [get_property $pin slack_max]
            if {$setup < $count * $cell_setup_cost} {
                ::mqe::log [format "%s needs %d delay cells, but has only %.1f ps of setup slack" $name $count $setup]
                continue
            }
            set loads [::mqe::loads [$iterm getNet]]
            if {[llength [lsearch -all -inline -glob $loads *dbBTerm*]]} {
                ::mqe::log "$name drives a port and is left alone"
                continue
            }
            set load_pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
            set box [$iterm getBBox]
            set location [list [::mqe::microns [expr {([$box xMin] + [$box xMax]) / 2}]] [::mqe::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            for {set index 0} {$index < $count} {incr index} {
                incr added
                insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $load_pins -location $location \
                    -buffer_name eco_hold_slice$added -net_name eco_hold_slice_net$added
            }
            ::mqe::log [format "%s: hold %.1f ps, %d delay cells" $name $hold $count]
        }
    }
    ::mqe::log "$added delay cells added behind the slices' outputs"
    return $added
}
set slice_holds [::mqe::eco_slice_output_holds 35.0]

# Take hold buffers off paths that miss setup
# The tree's and global route's hold repairs put eight buffers on rep0_ready in the rebuild,
# and its sign-off missed setup by 15.9 ps there (SS) while hold had 40.4 ps to spare (FF).
# Each hold buffer on a path within 5 ps of setup is removed, from the start of the path,
# while the hold slack through it stays 10 ps above the buffer's own delay at the fast corner
# (15 ps: BUFx2 took 11 to 14 ps there). Paths are gathered before any buffer goes, since a
# removal leaves the timer's paths stale. Scan-enable pins are left out: the flow times
# scan_en free in the functional constraints, where sign-off holds it at 0, and their
# paths belong to the shift mode, whose clock period is 10 ns.
proc ::mqe::endpoint_setup {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports $name]
    }
    return [get_property $pins slack_max]
}
proc ::mqe::eco_unbuffer_setup {setup_margin hold_margin} {
    set buffer_delay 15.0
    set plans {}
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[string match */SE $endpoint]} continue
        set names {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[string first / [get_full_name $pin]] < 0} continue
            set inst [get_full_name [get_cells -of_objects $pin]]
            if {[regexp {^(hold|eco_hold)\d+$} $inst] && $inst ni $names} {
                lappend names $inst
            }
        }
        lappend plans [list $endpoint [get_property $path slack] $names]
    }
    set removed {}
    foreach plan $plans {
        lassign $plan endpoint before names
        foreach name $names {
            if {[::mqe::endpoint_setup $endpoint] >= $setup_margin} break
            set db_inst [[::mqe::block] findInst $name]
            if {$db_inst eq "NULL" || ![::mqe::is_repeater $db_inst]} continue
            set output [lindex [::mqe::signal_iterms $db_inst output] 0]
            set hold [get_property [get_pins $name/[[$output getMTerm] getName]] slack_min]
            if {$hold - $buffer_delay < $hold_margin} continue
            remove_buffers [list $name]
            if {[[::mqe::block] findInst $name] ne "NULL"} {
                error "remove_buffers left $name in place"
            }
            lappend removed $name
        }
        if {[llength $names]} {
            ::mqe::log [format "%s: setup %.1f ps, %.1f ps after removing hold buffers (%d on its path)" $endpoint $before \
                [::mqe::endpoint_setup $endpoint] [llength $names]]
        }
    }
    ::mqe::log "[llength $plans] endpoints within $setup_margin ps of setup, [llength $removed] hold buffers removed: $removed"
    return $removed
}
set unbuffered [::mqe::eco_unbuffer_setup 5.0 10.0]

# Repair hold on the extracted wires
# Paths from the input ports are repaired to 25 ps. Their budgets count from the mean clock
# arrival at the registers, which flat timing takes over both levels and the top's own
# timing over the top's registers alone; the slices' registers lie earlier, and on the
# rebuild 42 input endpoints (in_data, in_valid, ring_rx_data) missed hold by up to 6.0 ps
# in flat timing (func, fast) after a repair to 10 ps here.
# Every other path is repaired to 10 ps: into a slice, flat timing read hold up to 6 ps
# worse than the slice's view. A delay cell in front of a slice's pin starts at the pin.
# The endpoints behind the input ports are found from each endpoint's worst path:
# find_timing_paths -from the input ports crashed the timer in a dry run, once it came to
# read the paths it had returned.
proc ::mqe::eco_input_hold_repairs {hold_margin} {
    set from_inputs {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 20000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
        set start [get_full_name [get_property $path startpoint]]
        if {[string first / $start] >= 0 || [llength [get_ports -quiet $start]] != 1
            || [get_property [get_ports $start] direction] ne "input"} continue
        set pin [::mqe::hold_pin [get_property $path endpoint]]
        if {[llength $pin] == 1} {
            lappend from_inputs [get_full_name $pin]
        }
    }
    set repairs {}
    foreach repair [::mqe::eco_hold_repairs $hold_margin] {
        if {[get_full_name [lindex $repair 0]] in $from_inputs} {
            lappend repairs $repair
        }
    }
    ::mqe::log "[llength $repairs] of them behind the input ports"
    return $repairs
}
set counts [dict create]
foreach repair [concat [::mqe::eco_input_hold_repairs 25.0] [::mqe::eco_hold_repairs 10.0]] {
    lassign $repair pin count
    set name [get_full_name $pin]
    if {![dict exists $counts $name] || [lindex [dict get $counts $name] 1] < $count} {
        dict set counts $name [list $pin $count]
    }
}
set repairs [dict values $counts]

# Legalize and route the top again
# The top's detailed route takes over an hour on 8 threads, so a top that needs no new
# cell keeps its routed wires. The new route runs to the router's 64 iterations: in the
# route stage of commit 7f0b3f9 the last violation, a west-edge pin against an M6 strap
# (which edge_pins.tcl now avoids), was left by the 35th iteration and removed only in the
# 50th, which alone took over an hour.
if {[llength $repairs] || [llength $repaired] || $slice_holds || [llength $unbuffered]} {
    ::mqe::eco_add_delay_cells $repairs 1
    ::mqe::eco_legalize $repaired
    source [file join [file dirname [info script]] route_layers.tcl]
    ::mqe::eco_reroute
}
