# Cloquet-MQE top level ECO on the routed database

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

# Time the routed top
::mqe::eco_time

# Repair slew on the extracted wires
# The long nets down the south channels came out of routing with up to twice the slew of
# the global route's estimate (454 ps against 230 at a rep port register's D pin). The
# 15% margin covers the new route that follows.
set repaired [::mqe::eco_repair_design 15]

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

# Repair hold on the extracted wires
# Hold is repaired to 10 ps, which covers the slices' views, since they read hold up to 6 ps
# better than flat timing. A delay cell in front of a slice's pin starts at the pin.
set repairs [::mqe::eco_hold_repairs 10.0]

# Legalize and route the top again
# The top's detailed route takes over an hour on 8 threads, so a top that needs no new
# cell keeps its routed wires. The new route runs to the router's 64 iterations: in the
# route stage of commit 7f0b3f9 the last violation, a west-edge pin against an M6 strap
# (which edge_pins.tcl now avoids), was left by the 35th iteration and removed only in the
# 50th, which alone took over an hour.
if {[llength $repairs] || [llength $repaired]} {
    ::mqe::eco_add_delay_cells $repairs 1
    ::mqe::eco_legalize $repaired
    source [file join [file dirname [info script]] route_layers.tcl]
    ::mqe::eco_reroute
}
