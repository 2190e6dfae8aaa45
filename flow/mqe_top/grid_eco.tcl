# Cloquet-MQE top level grid ECO: wider M9 straps on the routed top
#
# The top's IR-drop share is 2% of the supply. The top built at commit 4d7c62e, with the
# ECO's second round of commit 744244d, read 2.011% on VDD (at the foot of the eastern south
# channel) and 2.067% on VSS (in u_slice3) in its recorded sign-off run, with the slices'
# power counted. No signal uses M8 or M9 at the top, so the M9 straps can grow on the routed
# top without a new route.
#
# pdn.tcl builds each M9 pair as a VSS and a VDD strap of 0.8 um, 0.8 um apart, with 2.84 um
# to the next pair. Each strap grows by 0.095 um on both sides, to 0.99 um about the same
# centre: below 1.0 um, where the technology's spacing grows from 0.5 to 1.0 um, so the pair
# keeps 0.61 um and the pairs keep 2.65 um between them, and the bump sites, which stand on
# the straps' centres, stay where they are. A strap whose new edges would leave the die or
# reach into the outline's obstructions keeps its width. The vias to M8 and the pins stay as
# they are. Each grown strap is drawn as one box over the old one.
#
# Trials on copies of that top's final database, judged by the sign-off command with the
# slices counted: straps grown outward only, away from their partners, read VDD 1.84% and
# VSS 2.003% at 0.9 um, and at 0.99 um VDD 1.72% and VSS 2.012%, where the session SRAM
# u_session_limits rose from 11.2 to 12.7 mV (runs/top_grid.rst). Grown on both sides, the
# SRAM fell instead.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco2.odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. common setup.tcl]
set output $::env(RESULTS_DIR)/5_5_grid.odb
file delete $output

set block [::mqe::block]
set tech [[ord::get_db] getTech]
set m9 [$tech findLayer M9]
set strap_width [::mqe::dbu 0.8]
set growth [::mqe::dbu 0.19]
set die [$block getDieArea]

# Collect the straps
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m9 || [$box isVia]} continue
            if {[$box xMax] - [$box xMin] != $strap_width} continue
            lappend straps [list $net_name $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {![llength $straps]} {
    error "no M9 strap of [::mqe::microns $strap_width] um found"
}

# The outline's obstructions
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc ::mqe::overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Grow each strap about its centre
set grown 0
set kept 0
set half [expr {$growth / 2}]
foreach strap $straps {
    lassign $strap net_name swire x0 y0 x1 y1
    set grow [list [expr {$x0 - $half}] $y0 [expr {$x1 + $half}] $y1]
    set inside [expr {[lindex $grow 0] >= [$die xMin] && [lindex $grow 2] <= [$die xMax]}]
    foreach box $blocked {
        if {[::mqe::overlaps $grow $box]} {
            set inside 0
        }
    }
    if {!$inside} {
        incr kept
        ::mqe::log [format "M9 %s strap at x %.3f um keeps its width" $net_name [::mqe::microns $x0]]
        continue
    }
    odb::dbSBox_create $swire $m9 {*}$grow STRIPE
    incr grown
}
::mqe::log "$grown M9 straps grown to [::mqe::microns [expr {$strap_width + $growth}]] um, $kept kept"
orfs_write_db $output
