# Cloquet-MQE slice ECO on the routed database

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

set block [::mqe::block]

# Time the routed slice
::mqe::eco_time

# Repair hold on the extracted wires
# The resizer times its repairs on global-route estimates, which read these port paths up
# to 40 ps better than the extracted wires do (an HB1xp67 took 17 to 28 ps there and 11 to
# 13 ps extracted). So hold is repaired here to 8 ps, which covers flat timing's 4 to 6 ps
# and the new routes.
::mqe::eco_add_delay_cells [::mqe::eco_hold_repairs 8.0]

# Trim the SRAM clocks on the extracted wires
# Routing moves the SRAM clock pins by a few ps against the flops, and two came out more
# than 50 ps ahead. Each pin's feed and driver take the sizes that bring it nearest 45 ps
# ahead of the flops' mean, measured as sign-off measures it.
source [file join [file dirname [info script]] clock_arrival.tcl]
set flop_mean [::mqe::flop_mean]
set sram_lead 45.0
set driver_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set feed_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set trimmed {}
foreach driver [$block getInsts] {
    if {![string match *_clock_driver [$driver getName]]} continue
    set feed [$block findInst [string map {_clock_driver _clock_feed} [$driver getName]]]
    set sram [[lindex [::mqe::loads [[::mqe::pin $driver Y] getNet]] 0] getInst]
    set sram_pin [get_pins [$sram getName]/clk]
    set before [expr {$flop_mean - [::mqe::latency $sram_pin]}]
    set best [list [expr {abs($before - $sram_lead)}] [[$feed getMaster] getName] [[$driver getMaster] getName] $before]
    foreach feed_size $feed_sizes {
        $feed swapMaster [[ord::get_db] findMaster $feed_size]
        foreach driver_size $driver_sizes {
            $driver swapMaster [[ord::get_db] findMaster $driver_size]
            set lead [expr {$flop_mean - [::mqe::latency $sram_pin]}]
            if {abs($lead - $sram_lead) < [lindex $best 0]} {
                set best [list [expr {abs($lead - $sram_lead)}] $feed_size $driver_size $lead]
            }
        }
    }
    lassign $best error feed_size driver_size lead
    $feed swapMaster [[ord::get_db] findMaster $feed_size]
    $driver swapMaster [[ord::get_db] findMaster $driver_size]
    lappend trimmed [$feed getName] [$driver getName]
    ::mqe::log [format "%s was %.1f ps ahead of the flops, %.1f ps through %s and %s" [$sram getName] $before $lead $feed_size $driver_size]
}

# Legalize and route the slice again
::mqe::eco_legalize $trimmed
::mqe::eco_reroute
