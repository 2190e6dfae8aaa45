# Cloquet-MQE top level ECO, second round on the first round's new route
#
# The first round (eco.tcl) repairs slew and hold on the route stage's extracted wires and
# then routes the top afresh, and its global route may lay a long net on other layers than
# the route stage did. On the top of commit 4d7c62e three nets down the channel to
# u_rep3_port came out on M3 where the route stage had M5 for two of them (slew at SS
# 106 to 365 ps at _26130_/B, 141 to 331 ps at port_word[92]), which failed setup by
# 24.3 ps, and the clock net to ring_reset_n$_DFF_P_ went from M7 to M4 and M5 (clock-pin
# slew 41 to 70 ps at SS, 66.7 ps at TT against sign-off's 60).
# This round extracts the first round's wires, repairs slew with repeaters and splits each
# clock net whose sink slew is over the limit, and then routes again on the first round's
# global route: the changed nets are routed globally again, every wire is removed, and
# detailed routing follows the kept guides, so that the other nets keep their layers.
# A top that needs no change keeps the first round's database as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
set output $::env(RESULTS_DIR)/5_4_eco2.odb
file delete $output
remove_fillers

# Time the first round's route
# eco_time writes the extraction to 5_eco.spef, over the first round's.
::mqe::eco_time
report_check_types -max_slew -max_capacitance -violators

# Split the wires in front of pins with too much slew
# Each pin gets a buffer halfway along the wire from its driver, which halves the wire that
# each stage drives: the buffer takes the driver's cell where the driver is a buffer, and
# BUFx4 where it is not. The halfway point is taken on the L from the driver to the pin
# whose middle lies outside the slices and SRAMs, vertical leg first: the nets found on the
# top of commit 4d7c62e run down the vertical channels. Design repair, tried first, timed the
# new nets without wires and put BUFx2 cells 11 um from a BUFx12f driver on a 170 um wire.
# Returns the buffers added.
proc ::mqe::in_macro {x y} {
    foreach inst [[::mqe::block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
proc ::mqe::halfway {source load} {
    lassign [::mqe::center $source] x0 y0
    set box [$load getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2}]
    set dy [expr {$y1 > $y0 ? 1 : -1}]
    set dx [expr {$x1 > $x0 ? 1 : -1}]
    if {$half <= abs($y1 - $y0)} {
        set vertical [list $x0 [expr {$y0 + $dy * $half}]]
    } else {
        set vertical [list [expr {$x0 + $dx * ($half - abs($y1 - $y0))}] $y1]
    }
    if {$half <= abs($x1 - $x0)} {
        set horizontal [list [expr {$x0 + $dx * $half}] $y0]
    } else {
        set horizontal [list $x1 [expr {$y0 + $dy * ($half - abs($x1 - $x0))}]]
    }
    foreach point [list $vertical $horizontal] {
        if {![::mqe::in_macro {*}$point]} {
            return [lmap value $point {::mqe::microns $value}]
        }
    }
    return [lmap value $vertical {::mqe::microns $value}]
}
proc ::mqe::eco_split_wires {pins prefix} {
    set added {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set source [::mqe::driver [$iterm getNet]]
        if {$source eq "NULL" || [::mqe::is_bterm $source]} {
            ::mqe::log "[get_full_name $pin] is driven by a port and is left alone"
            continue
        }
        set cell BUFx4_ASAP7_75t_L
        if {[::mqe::is_repeater [$source getInst]]} {
            set cell [[[$source getInst] getMaster] getName]
        }
        set location [::mqe::halfway [$source getInst] $iterm]
        set buffer $prefix[expr {[llength $added] + 1}]
        set slew [get_property $pin slew_max]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
            -buffer_name $buffer -net_name ${buffer}_net
        set inst [[::mqe::driver [$iterm getNet]] getInst]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            ::mqe::log "[$inst getName] came in [$inst getPlacementStatus], set to PLACED for legalization"
            $inst setPlacementStatus PLACED
        }
        lappend added [$inst getName]
        ::mqe::log [format "%s: slew %.1f ps, %s (%s) at (%.1f, %.1f), driven by %s" [get_full_name $pin] $slew \
            [$inst getName] $cell {*}$location [[$source getInst] getName]]
    }
    return $added
}

# Find the pins
# Data pins are taken within 15% of the slew limit, the first round's margin; the limit is
# the libraries' 320 ps on every cell pin of this top, and the timer gives the worst pin's.
# No clock pin reads that much (the slices' ring_clk pins, the slowest, 194 ps at SS). The
# slices' and SRAMs' views set no slew limit on their pins, and sign-off reads none there:
# the dry run found the slices' scan_in and ring_rx_valid pins at up to 536 ps at SS (scan
# shifts at 100 MHz, and ring_rx_valid is timed with its slew), and they are left alone.
# Sign-off limits the slew at register clock pins to 60 ps at TT, which read 4% under SS on
# this top (66.7 against 69.6 ps at ring_reset_n$_DFF_P_/CLK), so register clock pins over
# 60 ps at the slow corner are taken. Clock gates, SRAMs and slices are left to the tree and
# the first round's SRAM trims: in a dry run on that top two SRAM clock pins read 81 ps and a
# boundary clock gate 103 ps at SS, which sign-off does not limit, and a buffer there would
# move their clock arrival.
set data_limit [expr {0.85 * [sta::max_slew_check_limit]}]
set data_pins {}
set clock_pins {}
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 60.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[::mqe::is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend clock_pins $pin
    } elseif {$slew > $data_limit} {
        lappend data_pins $pin
    }
}
::mqe::log [format "round 2: %d data pins over %.1f ps, %d register clock pins over 60 ps" \
    [llength $data_pins] $data_limit [llength $clock_pins]]

# Plan the changes
global_route -start_incremental
set changed [concat [::mqe::eco_split_wires $data_pins eco_split] [::mqe::eco_split_wires $clock_pins eco_clock_split]]
if {![llength $changed]} {
    ::mqe::log "round 2: nothing to change, the first round's database stands"
    file copy $::env(RESULTS_DIR)/5_3_fillcell.odb $output
    return
}
::mqe::log [format "round 2 planned: worst setup %.1f ps, worst hold %.1f ps, the new nets unrouted" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -digits 1

# Route again on the kept guides
# Incremental detailed routing on the kept wires broke the connectivity of untouched nets in
# the first round, and in a trial of this round on the top of commit 4d7c62e (20 nets
# changed) it stalled at 251 spacing violations on M1 and M2. Every wire is removed after
# the changed nets have been routed globally, so the router starts clean on the first
# round's guides. Long new nets are laid by their resistance.
::mqe::eco_legalize $changed
global_route -end_incremental -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt
foreach net [[::mqe::block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco2_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_eco2_antennas.log
if {![design_is_routed]} {
    error "round 2 left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $output
